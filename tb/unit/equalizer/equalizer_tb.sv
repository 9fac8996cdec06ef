// Equalizer unit testbench
module equalizer_tb #(
    parameter int LANES = 4
);

    localparam int FRAME      = 128 / LANES;
    localparam int BLOCK      = 8 * FRAME;
    localparam int MAX_BLOCKS = 1200;
    localparam int FIRST      = -2;

    logic clock   = 1'b0;
    logic reset_n = 1'b1;

    always #5 clock = !clock;

    // sequencer side, registered on the core clock
    logic        frame_run = 1'b0;
    logic        sweep     = 1'b0;
    logic [1:0]  eq_reference = 2'd0;
    logic        eq_hold = 1'b0;
    logic        eq_restart = 1'b0;
    logic [15:0] eq_lambda = 16'd64881;
    logic [17:0] eq_delta = 18'd10592;
    logic        eq_readback = 1'b0;
    logic [1:0]  eq_readback_channel = 2'd0;
    logic [15:0] eq_block = 16'hfffd;

    logic        x_read;
    logic [1:0]  x_read_region;
    logic [1:0]  x_read_channel;
    logic [3:0]  x_read_index;
    logic [31:0] x_read_data;
    logic        y_write;
    logic [1:0]  y_write_region;
    logic [1:0]  y_write_channel;
    logic [3:0]  y_write_index;
    logic [31:0] y_write_data;
    logic        readback_valid;
    logic [5:0]  readback_index;
    logic [31:0] readback_data;
    logic        readback_done;
    logic        stall_read;
    logic        stall_read_clock;
    logic [7:0]  stall_read_address;
    logic [31:0] stall_read_data;
    logic [2:0][15:0] weights_valid;

    equalizer #(.LANES(LANES)) u_dut (
        .clock               (clock),
        .reset_n             (reset_n),
        .scan_en             (1'b0),
        .frame_run           (frame_run),
        .sweep               (sweep),
        .eq_reference        (eq_reference),
        .eq_hold             (eq_hold),
        .eq_restart          (eq_restart),
        .eq_lambda           (eq_lambda),
        .eq_delta            (eq_delta),
        .eq_readback         (eq_readback),
        .eq_readback_channel (eq_readback_channel),
        .eq_block            (eq_block),
        .x_read              (x_read),
        .x_read_region       (x_read_region),
        .x_read_channel      (x_read_channel),
        .x_read_index        (x_read_index),
        .x_read_data         (x_read_data),
        .y_write             (y_write),
        .y_write_region      (y_write_region),
        .y_write_channel     (y_write_channel),
        .y_write_index       (y_write_index),
        .y_write_data        (y_write_data),
        .readback_valid      (readback_valid),
        .readback_index      (readback_index),
        .readback_data       (readback_data),
        .readback_done       (readback_done),
        .stall_read          (stall_read),
        .stall_read_clock    (stall_read_clock),
        .stall_read_address  (stall_read_address),
        .stall_read_data     (stall_read_data),
        .weights_valid       (weights_valid)
    );

    // case data, index m - FIRST
    int          blocks;
    logic [1:0]  set_reference [MAX_BLOCKS];
    logic        set_hold      [MAX_BLOCKS];
    logic        set_restart   [MAX_BLOCKS];
    logic [15:0] set_lambda    [MAX_BLOCKS];
    logic [17:0] set_delta     [MAX_BLOCKS];
    logic        set_readback  [MAX_BLOCKS];
    logic [1:0]  set_channel   [MAX_BLOCKS];
    logic [31:0] x_word        [MAX_BLOCKS][4][16];
    logic [31:0] y_expected    [MAX_BLOCKS][4][16];
    logic [31:0] y_seen        [MAX_BLOCKS][4][16];
    int          y_count       [MAX_BLOCKS][4][16];
    logic [31:0] readback_expected [MAX_BLOCKS][33];
    logic [31:0] state_expected [48][6];

    task automatic read_cases(input string folder);
        int file;
        int fields;
        int total;
        file = $fopen({folder, "/blocks.txt"}, "r");
        fields = $fscanf(file, "%d\n", total);
        $fclose(file);
        blocks = total - FIRST;
        if (blocks > MAX_BLOCKS) begin
            $fatal(1, "too many blocks");
        end
        file = $fopen({folder, "/settings.txt"}, "r");
        for (int b = 0; b < blocks; b++) begin
            fields = $fscanf(file, "%d %d %d %h %h %d %d\n", set_reference[b], set_hold[b], set_restart[b],
                             set_lambda[b], set_delta[b], set_readback[b], set_channel[b]);
            if (fields != 7) begin
                $fatal(1, "bad settings line %0d", b);
            end
        end
        $fclose(file);
        file = $fopen({folder, "/x.hex"}, "r");
        for (int b = 0; b < blocks; b++) begin
            for (int c = 0; c < 4; c++) begin
                for (int k = 0; k < 16; k++) begin
                    fields = $fscanf(file, "%h", x_word[b][c][k]);
                end
            end
        end
        $fclose(file);
        file = $fopen({folder, "/y.hex"}, "r");
        for (int b = 0; b < blocks; b++) begin
            for (int c = 0; c < 4; c++) begin
                for (int k = 0; k < 16; k++) begin
                    fields = $fscanf(file, "%h", y_expected[b][c][k]);
                    y_count[b][c][k] = 0;
                end
            end
        end
        $fclose(file);
        file = $fopen({folder, "/readback.hex"}, "r");
        for (int b = 0; b < blocks; b++) begin
            for (int i = 0; i < 33; i++) begin
                fields = $fscanf(file, "%h", readback_expected[b][i]);
            end
        end
        $fclose(file);
        file = $fopen({folder, "/state.hex"}, "r");
        for (int p = 0; p < 48; p++) begin
            for (int i = 0; i < 6; i++) begin
                fields = $fscanf(file, "%h", state_expected[p][i]);
            end
        end
        $fclose(file);
    endtask

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR: %s", message);
        end
    endtask

    // Frames of FRAME active cycles with random holds between them. Settings
    // change before the first frame of each block, like the sequencer.
    int unsigned seed_value;
    int          hold_percent = 50;
    int          frames_started = 0;
    int          frame_left = 0;
    int          gap_left = 0;
    int          sweep_left = BLOCK;
    int          time_block = -1;
    logic        running = 1'b0;

    task automatic block_settings(input int t);
        int b;
        b = t - 2 - FIRST;
        if (b < blocks) begin
            eq_reference        <= set_reference[b];
            eq_hold             <= set_hold[b];
            eq_restart          <= set_restart[b];
            eq_lambda           <= set_lambda[b];
            eq_delta            <= set_delta[b];
            eq_readback         <= set_readback[b];
            eq_readback_channel <= set_channel[b];
        end else begin
            eq_hold     <= 1'b1;
            eq_restart  <= 1'b0;
            eq_readback <= 1'b0;
        end
        eq_block <= 16'(t - 2);
    endtask

    // Stall reads, as the stall reader makes them between frames: 32 reads
    // of one slot's w0 and w1 in steps 0 to 31, the capture edge in step 32
    // and each word taken two steps after its read.
    localparam int STALL_STEPS = 34;

    int          stall_percent = 0;
    longint      core_cycle = 0;
    longint      stall_start = -1;
    logic        stall_reading = 1'b0;
    logic [5:0]  stall_step = '0;
    logic [1:0]  stall_slot = '0;
    logic [31:0] stall_expected [32];
    int          stall_reads = 0;
    int          stall_words = 0;

    assign stall_read         = stall_reading && !stall_step[5];
    assign stall_read_clock   = stall_reading && stall_step <= 6'd32;
    assign stall_read_address = {stall_slot, stall_step[4:1], 1'b0, stall_step[0]};

    always @(posedge clock) begin
        core_cycle <= core_cycle + 1;
        if (!stall_reading && stall_start >= 0 && core_cycle == stall_start) begin
            stall_reading <= 1'b1;
            stall_step    <= '0;
            stall_slot    <= 2'($urandom_range(3));
            stall_start   <= -1;
            stall_reads++;
        end else if (stall_reading) begin
            if (stall_read) begin
                stall_expected[stall_step[4:0]] = u_dut.u_mem_weights.u_macro.mem[stall_read_address];
            end
            if (stall_step >= 6'd2) begin
                stall_words++;
                if (stall_read_data !== stall_expected[5'(stall_step - 6'd2)]) begin
                    fail($sformatf("stall read %0d of slot %0d, word %0d: %08x, expected %08x", stall_reads,
                                   stall_slot, stall_step - 6'd2, stall_read_data,
                                   stall_expected[5'(stall_step - 6'd2)]));
                end
            end
            stall_step <= stall_step + 6'd1;
            if (stall_step == 6'(STALL_STEPS - 1)) begin
                stall_reading <= 1'b0;
            end
        end
    end

    // Every read of port 1 is captured at the next clock edge. Record each
    // read at the macro and compare the capture register, which the stall
    // read data shows, half a cycle after the capture edge.
    logic        port_tick = 1'b0;
    logic        capture_due = 1'b0;
    logic [7:0]  capture_address;
    logic [31:0] capture_expected;
    int          captures = 0;

    always @(posedge u_dut.u_mem_weights.u_macro.clk1) begin
        port_tick = 1'b1;
    end

    always @(negedge clock) begin
        if (stall_read_clock && frame_run) begin
            fail($sformatf("frame running in step %0d of a stall read", stall_step));
        end
        if (capture_due) begin
            captures++;
            if (stall_read_data !== capture_expected) begin
                fail($sformatf("weights word %0d read at cycle %0d not captured: %08x, expected %08x",
                               capture_address, core_cycle - 1, stall_read_data, capture_expected));
            end
        end
        capture_due = 1'b0;
        if (port_tick && reset_n && !u_dut.u_mem_weights.u_macro.csb1_reg) begin
            capture_due      = 1'b1;
            capture_address  = u_dut.u_mem_weights.u_macro.addr1_reg;
            capture_expected = u_dut.u_mem_weights.u_macro.mem[capture_address];
        end
        port_tick = 1'b0;
    end

    // start no frame while a stall read is due or running
    logic stall_hold;

    assign stall_hold = stall_reading || stall_start >= 0;

    always @(posedge clock) begin
        if (running) begin
            if (sweep_left > 0) begin
                frame_run  <= 1'b1;
                sweep      <= 1'b1;
                sweep_left <= sweep_left - 1;
            end else if (frame_left > 0) begin
                frame_run  <= 1'b1;
                sweep      <= 1'b0;
                frame_left <= frame_left - 1;
            end else if (gap_left > 0 || stall_hold) begin
                frame_run <= 1'b0;
                sweep     <= 1'b0;
                if (gap_left > 0) begin
                    gap_left <= gap_left - 1;
                end
            end else begin
                // start a frame now, then choose the gap after it
                frame_run  <= 1'b1;
                sweep      <= 1'b0;
                frame_left <= FRAME - 1;
                if ($urandom_range(99) < hold_percent) begin
                    gap_left <= ($urandom_range(9) == 0) ? $urandom_range(40) : $urandom_range(3);
                end

                // a stall read in the first four cycles after this frame
                if ($urandom_range(99) < stall_percent) begin
                    stall_start <= core_cycle + longint'(FRAME) + longint'($urandom_range(3));
                end
                if (frames_started % 8 == 0) begin
                    time_block <= frames_started / 8;
                    block_settings(frames_started / 8);
                end
                frames_started <= frames_started + 1;
            end
        end
    end

    // active cycles as the units count them
    int active_cycle = 0;

    always @(posedge u_dut.frame_clock) begin
        active_cycle <= active_cycle + 1;
    end

    // analysis FFT buffer: data in the second active cycle after the read
    logic [31:0] pending;

    always @(posedge u_dut.frame_clock) begin
        x_read_data <= pending;
        pending     <= {$urandom};
        if (x_read) begin
            int m;
            m = time_block - 2;
            if (sweep) begin
                fail("X read during the sweep");
            end else if (int'(x_read_region) != (m + 30) % 3) begin
                fail($sformatf("X read of region %0d for data block %0d", x_read_region, m));
            end else if (m - FIRST < blocks) begin
                pending <= x_word[m - FIRST][x_read_channel][x_read_index];
            end else begin
                pending <= 32'd0;
            end
        end
    end

    // synthesis FFT buffer: Y of data block T - 2, and T - 3 before cycle 12
    int y_writes = 0;

    always @(posedge u_dut.frame_clock) begin
        if (y_write) begin
            int m;
            int position;
            position = (active_cycle - BLOCK) % BLOCK;
            m = time_block - 2;
            if (int'(y_write_region) != (m + 30) % 3) begin
                m = m - 1;
                if (position >= 12 || int'(y_write_region) != (m + 30) % 3) begin
                    fail($sformatf("Y write to region %0d in cycle %0d of time block %0d",
                                   y_write_region, position, time_block));
                end
            end
            if (m >= FIRST && m - FIRST < blocks) begin
                y_seen[m - FIRST][y_write_channel][y_write_index]  = y_write_data;
                y_count[m - FIRST][y_write_channel][y_write_index] += 1;
            end
            y_writes++;
        end
    end

    // readback packets
    logic [31:0] packet [33];
    int          packet_beats = 0;
    logic [32:0] packet_filled = '0;
    int          packets = 0;

    always @(posedge u_dut.frame_clock) begin
        if (readback_valid) begin
            if (readback_index > 6'd32 || packet_filled[readback_index]) begin
                fail($sformatf("readback index %0d out of place", readback_index));
            end else begin
                packet[readback_index]        = readback_data;
                packet_filled[readback_index] = 1'b1;
            end
            packet_beats++;
        end
        if (readback_done) begin
            int m;
            m = int'(packet[0][15:0]);
            if (m >= 16'hfffe) begin
                m = m - 65536;
            end
            if (packet_beats != 33 || packet_filled != '1 || m - FIRST >= blocks) begin
                fail($sformatf("readback packet of %0d beats", packet_beats));
            end else if (!set_readback[m - FIRST]) begin
                fail($sformatf("readback packet for data block %0d without a request", m));
            end else begin
                for (int i = 0; i < 33; i++) begin
                    if (packet[i] != readback_expected[m - FIRST][i]) begin
                        fail($sformatf("readback block %0d word %0d: %08x, expected %08x", m, i, packet[i],
                                       readback_expected[m - FIRST][i]));
                    end
                end
            end
            packets++;
            packet_beats  = 0;
            packet_filled = '0;
        end
    end

    // effective pair state at the end
    task automatic check_state();
        for (int s = 0; s < 3; s++) begin
            for (int k = 0; k < 16; k++) begin
                logic [31:0] have [6];
                logic        stored;
                stored = u_dut.weights_state[s][k];
                have[0] = stored ? u_dut.u_mem_weights.u_macro.mem[{2'(s), 4'(k), 2'd0}] : 32'h0000_4000;
                have[1] = stored ? u_dut.u_mem_weights.u_macro.mem[{2'(s), 4'(k), 2'd1}] : 32'd0;
                for (int part = 0; part < 4; part++) begin
                    have[2 + part] = stored ? u_dut.u_rls.u_mem_covariance.u_macro.mem[{2'(s), 4'(k), 2'(part)}]
                                            : ((part < 2) ? 32'h4000_0000 : 32'd0);
                end
                for (int i = 0; i < 6; i++) begin
                    if (have[i] != state_expected[16 * s + k][i]) begin
                        fail($sformatf("state slot %0d subband %0d word %0d: %08x, expected %08x",
                                       s, k, i, have[i], state_expected[16 * s + k][i]));
                    end
                end
            end
        end
    endtask

    initial begin
        string folder;
        int    checked;
        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "no +case");
        end
        if (!$value$plusargs("holds=%d", hold_percent)) begin
            hold_percent = 50;
        end
        if (!$value$plusargs("stall_reads=%d", stall_percent)) begin
            stall_percent = 0;
        end
        read_cases(folder);
        $display("equalizer: %0d data blocks from %0d, holds in %0d%% of frame gaps, stall reads after %0d%% of frames",
                 blocks, FIRST, hold_percent, stall_percent);
        #1 reset_n = 1'b0;
        repeat (3) @(negedge clock);
        reset_n = 1'b1;
        @(negedge clock);
        running = 1'b1;

        // run to cycle 40 of the block after the last data block's updates
        wait (time_block == blocks + FIRST + 2 && (active_cycle - BLOCK) % BLOCK == 40);
        @(negedge clock);
        check_state();

        checked = 0;
        for (int b = 0; b < blocks; b++) begin
            for (int c = 0; c < 4; c++) begin
                for (int k = 0; k < 16; k++) begin
                    if (y_count[b][c][k] != 1) begin
                        fail($sformatf("Y of block %0d channel %0d subband %0d written %0d times",
                                       b + FIRST, c, k, y_count[b][c][k]));
                    end else if (y_seen[b][c][k] != y_expected[b][c][k]) begin
                        fail($sformatf("Y of block %0d channel %0d subband %0d: %08x, expected %08x",
                                       b + FIRST, c, k, y_seen[b][c][k], y_expected[b][c][k]));
                    end
                    checked++;
                end
            end
        end
        if (stall_percent > 0 && stall_reads == 0) begin
            fail("no stall read was made");
        end
        if (captures == 0) begin
            fail("no weights read was captured");
        end
        if (errors == 0) begin
            $display("PASS equalizer: %0d Y words, %0d readback packets, 48 pair states, %0d weights captures, %0d stall reads of %0d words",
                     checked, packets, captures, stall_reads, stall_words);
        end else begin
            $display("FAIL equalizer: %0d errors", errors);
        end
        $finish;
    end

endmodule
