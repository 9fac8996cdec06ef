// Sequencer testbench
`timescale 1ns / 1ps

module sequencer_tb #(
    parameter int LANES = 4
);

    localparam int FRAME = 128 / LANES;
    localparam int BLOCK = 8 * FRAME;

    logic clock = 1'b0;
    logic reset_n = 1'b0;

    always #5 clock = ~clock;

    // device under test
    logic        set_ready;
    logic        frame_credit;
    logic        readback_room;
    logic        frame_start;
    logic        frame_run;
    logic        frame_active;
    logic        sweep;
    logic        core_ready;
    logic [1:0]  config_reference;
    logic        config_hold;
    logic        config_restart;
    logic [15:0] config_lambda;
    logic [17:0] config_delta;
    logic        config_readback;
    logic [1:0]  config_readback_channel;
    logic        config_taken;
    logic [1:0]  eq_reference;
    logic        eq_hold;
    logic        eq_restart;
    logic [15:0] eq_lambda;
    logic [17:0] eq_delta;
    logic        eq_readback;
    logic [1:0]  eq_readback_channel;
    logic [15:0] eq_block;
    logic [$clog2(BLOCK)-1:0] block_cycle;
    logic        readback_queued;
    logic [1:0]  queued_channel;

    // Hold the stall reader's retire strobes low. This bench runs no stall
    // read, which the top-level stall runs cover.
    logic        retire_serving;
    logic        retire_queued;

    assign retire_serving = 1'b0;
    assign retire_queued  = 1'b0;

    sequencer #(.LANES(LANES)) u_sequencer (.*);

    int unsigned errors;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t ns: %s", $time, message);
        end
    endfunction

    // settings of each data block, as sampled at its first frame
    typedef struct packed {
        logic [1:0]  reference_channel;
        logic        hold;
        logic        restart;
        logic [15:0] lambda;
        logic [17:0] delta;
    } settings_t;

    localparam settings_t DEFAULTS = '{reference_channel: 2'd0, hold: 1'b0, restart: 1'b0,
                                       lambda: 16'd64881, delta: 18'd10592};

    settings_t block_settings[int];

    // stimulus like u_config and u_output
    int unsigned set_rate    = 50;
    int unsigned credit_rate = 80;
    int unsigned room_rate   = 70;
    int unsigned change_rate = 10;

    always @(posedge clock) begin
        if (!reset_n) begin
            set_ready               <= 1'b0;
            frame_credit            <= 1'b0;
            readback_room           <= 1'b1;
            config_reference        <= 2'd0;
            config_hold             <= 1'b0;
            config_restart          <= 1'b0;
            config_lambda           <= 16'd64881;
            config_delta            <= 18'd10592;
            config_readback         <= 1'b0;
            config_readback_channel <= 2'd0;
        end else begin
            if (frame_start) begin
                set_ready <= 1'b0;
            end else if (!set_ready && $urandom_range(99) < set_rate) begin
                set_ready <= 1'b1;
            end
            frame_credit  <= $urandom_range(99) < credit_rate;
            readback_room <= $urandom_range(99) < room_rate;
            if (config_taken) begin
                config_restart  <= 1'b0;
                config_readback <= 1'b0;
            end
            // settings change only between frames
            if (!frame_active && $urandom_range(99) < change_rate) begin
                config_reference <= 2'($urandom);
                config_hold      <= 1'($urandom);
                config_lambda    <= 16'($urandom);
                config_delta     <= 18'($urandom);
                if ($urandom_range(3) == 0) begin
                    config_restart <= 1'b1;
                end
                if ($urandom_range(2) == 0 && !config_readback) begin
                    config_readback         <= 1'b1;
                    config_readback_channel <= 2'($urandom);
                end
            end
        end
    end

    // check the schedule cycle by cycle
    int unsigned active_cycles;
    int unsigned sweep_cycles;
    int unsigned frame_cycles;
    int unsigned frames;
    int unsigned frame_gaps;
    int unsigned chained;
    int          block;
    bit          in_frame;
    bit          sweep_done;
    logic        start_ok_previous;
    logic        frame_run_previous;
    logic        frame_last_previous;
    logic        readback_room_previous;
    logic        config_readback_previous;
    logic [1:0]  config_channel_previous;
    settings_t   config_previous;
    int unsigned served;
    int unsigned ignored;
    int unsigned requested;

    // outstanding readback request
    bit          outstanding;
    logic [1:0]  outstanding_channel;
    int          outstanding_block;
    bit          served_last;

    always @(posedge clock) begin
        if (reset_n) begin
            if (frame_run) begin
                active_cycles++;
            end

            // sweep: exactly one block of active cycles, right after reset
            if (sweep) begin
                sweep_cycles++;
                if (!frame_run || core_ready || !frame_active) begin
                    fail("sweep without frame_run and frame_active, or with core_ready");
                end
            end else if (!sweep_done && frame_run) begin
                fail("active cycle before the sweep ends");
            end
            if (!sweep_done && sweep_cycles != 0 && !sweep) begin
                sweep_done = 1'b1;
                if (sweep_cycles != BLOCK) begin
                    fail($sformatf("sweep lasted %0d cycles", sweep_cycles));
                end
            end
            if (core_ready != sweep_done) begin
                fail("core_ready does not follow the sweep");
            end

            // frames: FRAME consecutive active cycles starting with frame_start
            if (frame_start) begin
                if (in_frame && frame_cycles != FRAME) begin
                    fail($sformatf("frame of %0d cycles", frame_cycles));
                end
                if (!start_ok_previous) begin
                    fail("frame started without a set and credit");
                end
                if (!frame_run) begin
                    fail("frame_start without frame_run");
                end
                if (in_frame) begin
                    chained++;
                end else if (!frame_last_previous && frame_run_previous) begin
                    fail("frame started inside another");
                end
                in_frame     = 1'b1;
                frame_cycles = 0;
                if (frames % 8 == 0) begin
                    block_start();
                end
                frames++;
            end
            if (in_frame) begin
                if (frame_run) begin
                    frame_cycles++;
                    if (!frame_active) begin
                        fail("frame_active low inside a frame");
                    end
                end else begin
                    if (frame_cycles != FRAME) begin
                        fail($sformatf("frame of %0d cycles", frame_cycles));
                    end
                    in_frame = 1'b0;
                    frame_gaps++;
                end
            end else if (sweep_done && frame_run) begin
                fail("active cycle outside a frame");
            end
            if (sweep_done && !in_frame && frame_active && !(frame_start || u_sequencer.deciding)) begin
                fail("frame_active high while idle");
            end
            if (frame_cycles > FRAME) begin
                fail($sformatf("frame longer than %0d cycles", FRAME));
            end

            // settings during the block
            if (frame_run && !sweep) begin
                check_settings();
            end

            start_ok_previous        = set_ready && frame_credit;
            frame_run_previous       = frame_run;
            frame_last_previous      = frame_run && in_frame && frame_cycles == FRAME;
            readback_room_previous   = readback_room;
            config_readback_previous = config_readback;
            config_channel_previous  = config_readback_channel;
            config_previous          = '{reference_channel: config_reference, hold: config_hold,
                                         restart: config_restart, lambda: config_lambda, delta: config_delta};
        end
    end

    // the block's settings are those seen when its first frame was decided
    int unsigned resets;

    function automatic void restart_model();
        sweep_done    = 1'b0;
        sweep_cycles  = 0;
        frames        = 0;
        block         = 0;
        in_frame      = 1'b0;
        outstanding   = 1'b0;
        served_last   = 1'b0;
        checked_block = -100;
        block_settings.delete();
    endfunction

    // room as seen in the decision cycle of the block's first frame
    logic readback_room_at_start;

    task automatic block_start();
        block = frames / 8;
        block_settings[block]  = config_previous;
        readback_room_at_start = readback_room_previous;

        // readback: a new request is dropped while one is outstanding
        if (config_readback_previous) begin
            requested++;
            if (outstanding) begin
                ignored++;
            end else begin
                outstanding         = 1'b1;
                outstanding_channel = config_channel_previous;
                outstanding_block   = block;
            end
        end
    endtask

    settings_t expected;
    settings_t earlier;
    int        checked_block = -100;
    bit        expected_readback;
    logic [1:0] expected_channel;

    task automatic check_settings();
        int data_block;
        data_block = block - 2;
        if (checked_block != block) begin
            // first active cycle of a block: decide the readback
            checked_block = block;
            expected_readback = 1'b0;
            if (outstanding && outstanding_block <= data_block && readback_room_at_start) begin
                expected_readback = 1'b1;
                expected_channel  = outstanding_channel;
                outstanding       = 1'b0;
                served++;
            end
            if (served_last && expected_readback) begin
                fail("readback served in two blocks in a row");
            end
            served_last = expected_readback;
            if (!config_taken) begin
                fail("config_taken missing at a block start");
            end
        end
        expected = block_settings.exists(data_block) ? block_settings[data_block] : DEFAULTS;
        earlier  = block_settings.exists(data_block - 1) ? block_settings[data_block - 1] : DEFAULTS;
        if (eq_reference != expected.reference_channel || eq_hold != expected.hold
                || eq_lambda != expected.lambda || eq_delta != expected.delta) begin
            fail($sformatf("block %0d: eq settings %0d %0d %h %h, expected %0d %0d %h %h", block,
                           eq_reference, eq_hold, eq_lambda, eq_delta,
                           expected.reference_channel, expected.hold, expected.lambda, expected.delta));
        end
        if (eq_restart != (expected.restart || expected.reference_channel != earlier.reference_channel)) begin
            fail($sformatf("block %0d: eq_restart %0d", block, eq_restart));
        end
        if (eq_block != 16'(data_block)) begin
            fail($sformatf("block %0d: eq_block %h", block, eq_block));
        end
        if (eq_readback != expected_readback || (eq_readback && eq_readback_channel != expected_channel)) begin
            fail($sformatf("block %0d: eq_readback %0d channel %0d, expected %0d %0d", block,
                           eq_readback, eq_readback_channel, expected_readback, expected_channel));
        end
    endtask


    initial begin
        int unsigned seed;
        int unsigned cycles;

        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        cycles = 200000;
        void'($value$plusargs("cycles=%d", cycles));

        #22;
        reset_n = 1'b1;
        for (int unsigned step = 0; step < cycles / 5000; step++) begin
            set_rate    = $urandom_range(3) == 0 ? 100 : $urandom_range(5, 100);
            credit_rate = $urandom_range(3) == 0 ? 100 : $urandom_range(30, 100);
            room_rate   = $urandom_range(10, 100);
            repeat (5000) @(posedge clock);

            // core reset at a random time, then the sweep again
            if (step % 8 == 3) begin
                #($urandom_range(1, 9));
                reset_n = 1'b0;
                restart_model();
                #($urandom_range(2, 40));
                reset_n = 1'b1;
                resets++;
            end
            if (step % 10 == 9) begin
                $display("sequencer_tb: %0d cycles, %0d frames, %0d chained, %0d blocks, %0d errors",
                         (step + 1) * 5000, frames, chained, block + 1, errors);
            end
        end

        // full rate: frames back to back
        set_rate    = 100;
        credit_rate = 100;
        begin
            int unsigned chained_before;
            chained_before = chained;
            repeat (100 * FRAME) @(posedge clock);
            if (chained - chained_before < 95) begin
                fail($sformatf("only %0d of 100 frames chained at full rate", chained - chained_before));
            end
        end

        $display("sequencer_tb: %0d core resets, last sweep %0d cycles, %0d frames since, %0d chained, %0d idle gaps",
                 resets, sweep_cycles, frames, chained, frame_gaps);
        $display("sequencer_tb: readback requests %0d, served %0d, ignored %0d", requested, served, ignored);
        if (errors == 0) begin
            $display("sequencer_tb: PASS");
        end else begin
            $display("sequencer_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
