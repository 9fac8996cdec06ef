// RLS engine testbench
module rls_engine_tb #(
    parameter int LANES = 4
);

    localparam int BLOCK        = 8 * 128 / LANES;
    localparam int CYCLE_BITS   = $clog2(BLOCK);
    localparam int FIRST_START  = (LANES == 4) ? 9 : 15;
    localparam int START_GAP    = BLOCK / 12;
    localparam int BOUNDARY_GAP = BLOCK - 11 * START_GAP;
    localparam int UPDATES      = 12;
    localparam int MAX_BLOCKS  = 2000;

    logic clock = 1'b0;
    logic reset_n = 1'b1;

    always #5 clock = !clock;

    // engine inputs, driven like registers
    logic        sweep = 1'b1;
    logic [CYCLE_BITS-1:0] cycle = '0;
    logic [1:0]  group = 2'd0;
    logic        hold = 1'b0;
    logic        restart = 1'b0;
    logic [15:0] lambda = 16'd0;
    logic [17:0] delta = 18'd0;
    logic [2:0]  queue_write = 3'b000;
    logic [31:0] queue_u1;
    logic [31:0] queue_u2;
    logic [31:0] queue_w0;
    logic [31:0] queue_w1;
    logic [31:0] queue_error;
    logic        lookup_valid = 1'b0;

    logic [1:0]  lookup_slot;
    logic [3:0]  lookup_subband;
    logic        commit;
    logic [1:0]  commit_slot;
    logic [3:0]  commit_subband;
    logic        weight_write;
    logic [7:0]  weight_write_address;
    logic [31:0] weight_write_data;

    rls_engine #(.LANES(LANES)) u_dut (
        .clock                (clock),
        .core_clock           (clock),
        .frame_enable         (1'b1),
        .scan_en              (1'b0),
        .reset_n              (reset_n),
        .sweep                (sweep),
        .cycle                (cycle),
        .group                (group),
        .hold                 (hold),
        .restart              (restart),
        .lambda               (lambda),
        .delta                (delta),
        .queue_write_u1       (queue_write),
        .queue_write_u2       (queue_write),
        .queue_write_w0       (queue_write),
        .queue_write_w1       (queue_write),
        .queue_write_error    (queue_write),
        .queue_u1             (queue_u1),
        .queue_u2             (queue_u2),
        .queue_w0             (queue_w0),
        .queue_w1             (queue_w1),
        .queue_error          (queue_error),
        .lookup_slot          (lookup_slot),
        .lookup_subband       (lookup_subband),
        .lookup_valid         (lookup_valid),
        .commit               (commit),
        .commit_slot          (commit_slot),
        .commit_subband       (commit_subband),
        .weight_write         (weight_write),
        .weight_write_address (weight_write_address),
        .weight_write_data    (weight_write_data)
    );

    // cases
    int          blocks;
    logic        block_restart [MAX_BLOCKS];
    logic        block_hold    [MAX_BLOCKS];
    logic [15:0] block_lambda  [MAX_BLOCKS];
    logic [17:0] block_delta   [MAX_BLOCKS];

    logic        valid   [MAX_BLOCKS * UPDATES];
    logic [31:0] u1      [MAX_BLOCKS * UPDATES];
    logic [31:0] u2      [MAX_BLOCKS * UPDATES];
    logic [31:0] error   [MAX_BLOCKS * UPDATES];
    logic [31:0] w0      [MAX_BLOCKS * UPDATES];
    logic [31:0] w1      [MAX_BLOCKS * UPDATES];
    logic [31:0] p_in    [MAX_BLOCKS * UPDATES][4];
    logic        written [MAX_BLOCKS * UPDATES];
    logic [31:0] w0_out  [MAX_BLOCKS * UPDATES];
    logic [31:0] w1_out  [MAX_BLOCKS * UPDATES];
    logic [31:0] p_out   [MAX_BLOCKS * UPDATES][4];

    task automatic read_cases(input string folder);
        int file;
        int fields;
        file = $fopen({folder, "/blocks.hex"}, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s/blocks.hex", folder);
        end
        blocks = 0;
        while (!$feof(file) && blocks < MAX_BLOCKS) begin
            logic        r;
            logic        h;
            logic [15:0] l;
            logic [17:0] d;
            fields = $fscanf(file, "%h %h %h %h\n", r, h, l, d);
            if (fields == 4) begin
                block_restart[blocks] = r;
                block_hold[blocks]    = h;
                block_lambda[blocks]  = l;
                block_delta[blocks]   = d;
                blocks++;
            end
        end
        $fclose(file);
        file = $fopen({folder, "/updates.hex"}, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s/updates.hex", folder);
        end
        for (int n = 0; n < blocks * UPDATES; n++) begin
            fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                             valid[n], u1[n], u2[n], error[n], w0[n], w1[n],
                             p_in[n][0], p_in[n][1], p_in[n][2], p_in[n][3],
                             written[n], w0_out[n], w1_out[n],
                             p_out[n][0], p_out[n][1], p_out[n][2], p_out[n][3]);
            if (fields != 17) begin
                $fatal(1, "bad update line %0d", n);
            end
        end
        $fclose(file);
    endtask

    function automatic int start_time(input int n);
        return BLOCK + BLOCK * (n / UPDATES) + FIRST_START + START_GAP * (n % UPDATES);
    endfunction

    function automatic logic [7:0] pair_address(input int n, input int word);
        return {2'(n % UPDATES % 3), 2'(n % UPDATES / 3), 2'(n / UPDATES), 2'(word)};
    endfunction

    // stimulus, one cycle ahead like the sequencer and the equalizer
    int time_now = 0;

    always @(posedge clock) begin
        if (reset_n) begin
            int next;
            int block;
            int position;
            next      = time_now + 1;
            time_now <= next;
            block     = (next - BLOCK) / BLOCK;
            position  = (next - BLOCK) % BLOCK;
            cycle    <= CYCLE_BITS'(next);
            sweep    <= next < BLOCK;
            restart  <= 1'b0;
            queue_write  <= 3'b000;
            lookup_valid <= 1'b0;
            if (next >= BLOCK && block >= blocks) begin
                hold <= 1'b1;
            end
            if (next >= BLOCK && block < blocks) begin
                group   <= 2'(block);
                hold    <= block_hold[block];
                lambda  <= block_lambda[block];
                delta   <= block_delta[block];
                restart <= position == 0 && block_restart[block];
                for (int i = 0; i < UPDATES; i++) begin
                    int n;
                    n = block * UPDATES + i;
                    if (position == FIRST_START + START_GAP * i - 1) begin
                        queue_write[i % 3] <= 1'b1;
                        queue_u1    <= u1[n];
                        queue_u2    <= u2[n];
                        queue_w0    <= w0[n];
                        queue_w1    <= w1[n];
                        queue_error <= error[n];
                    end
                    if (position == FIRST_START + START_GAP * i - 1) begin
                        lookup_valid <= valid[n];
                    end
                end
            end
        end
    end

    // update that starts at a time, or -1
    function automatic int update_at(input int when);
        int position;
        if (when < BLOCK + FIRST_START) begin
            return -1;
        end
        position = (when - BLOCK) % BLOCK - FIRST_START;
        if (position < 0 || position % START_GAP != 0 || position / START_GAP >= UPDATES) begin
            return -1;
        end
        return (when - BLOCK) / BLOCK * UPDATES + position / START_GAP;
    endfunction

    // Put P of each update into the covariance memory before its read.
    always @(negedge clock) begin
        int n;
        n = update_at(time_now + 1);
        if (reset_n && n >= 0 && n < blocks * UPDATES) begin
            for (int part = 0; part < 4; part++) begin
                u_dut.u_mem_covariance.u_macro.mem[pair_address(n, part)] = p_in[n][part];
            end
        end
    end

    // start separations seen by the conflict assertions
    int last_start = -1000;
    int separation_gap = 0;
    int separation_boundary = 0;
    int separation_other = 0;

    always @(negedge clock) begin
        if (reset_n && u_dut.start) begin
            if (time_now - last_start == START_GAP) begin
                separation_gap++;
            end else if (time_now - last_start == BOUNDARY_GAP) begin
                separation_boundary++;
            end else if (last_start >= 0) begin
                separation_other++;
            end
            last_start = time_now;
        end
    end

    // Check every write-back in the cycle it is issued.
    int checked_updates = 0;
    int errors = 0;
    int writes_seen = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at time %0d: %s", time_now, message);
        end
    endtask

    always @(negedge clock) begin
        if (reset_n && !sweep) begin
            logic        expect_weight;
            logic [7:0]  expect_weight_address;
            logic [31:0] expect_weight_data;
            logic        expect_covariance;
            logic [7:0]  expect_covariance_address;
            logic [31:0] expect_covariance_data;
            logic        expect_commit;
            logic [5:0]  expect_commit_pair;
            int          block;
            expect_weight     = 1'b0;
            expect_covariance = 1'b0;
            expect_commit     = 1'b0;
            expect_commit_pair = 6'd0;
            expect_weight_address = 8'd0;
            expect_weight_data    = 32'd0;
            expect_covariance_address = 8'd0;
            expect_covariance_data    = 32'd0;
            block = (time_now - BLOCK) / BLOCK;
            for (int n = block * UPDATES - 2; n < block * UPDATES + UPDATES; n++) begin
                if (n >= 0 && n < blocks * UPDATES && written[n]) begin
                    int offset;
                    offset = time_now - start_time(n);
                    if (offset == 25 || offset == 30) begin
                        expect_weight         = 1'b1;
                        expect_weight_address = pair_address(n, offset == 25 ? 0 : 1);
                        expect_weight_data    = offset == 25 ? w0_out[n] : w1_out[n];
                    end
                    if (offset >= 27 && offset <= 30) begin
                        expect_covariance         = 1'b1;
                        expect_covariance_address = pair_address(n, offset - 27);
                        expect_covariance_data    = p_out[n][offset - 27];
                    end
                    if (offset == 25) begin
                        expect_commit      = 1'b1;
                        expect_commit_pair = pair_address(n, 0)[7:2];
                    end
                end
            end
            if (weight_write != expect_weight) begin
                fail($sformatf("weight write %0d, expected %0d", weight_write, expect_weight));
            end else if (weight_write && (weight_write_address != expect_weight_address
                                          || weight_write_data != expect_weight_data)) begin
                fail($sformatf("weight write %02x %08x, expected %02x %08x", weight_write_address,
                               weight_write_data, expect_weight_address, expect_weight_data));
            end
            if (u_dut.covariance_write != expect_covariance) begin
                fail($sformatf("covariance write %0d, expected %0d", u_dut.covariance_write, expect_covariance));
            end else if (expect_covariance && (u_dut.covariance_write_address != expect_covariance_address
                                               || u_dut.covariance_write_data != expect_covariance_data)) begin
                fail($sformatf("covariance write %02x %08x, expected %02x %08x",
                               u_dut.covariance_write_address, u_dut.covariance_write_data,
                               expect_covariance_address, expect_covariance_data));
            end
            if (commit != expect_commit) begin
                fail($sformatf("commit %0d, expected %0d", commit, expect_commit));
            end else if (commit && {commit_slot, commit_subband} != expect_commit_pair) begin
                fail("commit of the wrong pair");
            end
            writes_seen += int'(weight_write) + int'(u_dut.covariance_write);
        end
    end

    initial begin
        string folder;
        int    final_time;
        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "no +case");
        end
        read_cases(folder);
        $display("rls_engine: %0d blocks, %0d updates", blocks, blocks * UPDATES);
        #1 reset_n = 1'b0;
        repeat (3) @(negedge clock);
        reset_n = 1'b1;
        final_time = BLOCK + BLOCK * blocks + 64;
        while (time_now < final_time) begin
            @(negedge clock);
            if (time_now % (BLOCK * 100) == 0 && time_now > BLOCK) begin
                $display("rls_engine: block %0d, %0d errors", (time_now - BLOCK) / BLOCK, errors);
            end
        end
        for (int n = 0; n < blocks * UPDATES; n++) begin
            checked_updates += int'(written[n]);
        end
        $display("rls_engine: start separations %0d x %0d, %0d x %0d, other x %0d",
                 START_GAP, separation_gap, BOUNDARY_GAP, separation_boundary, separation_other);
        if (separation_gap == 0 || separation_boundary == 0 || separation_other != 0) begin
            fail($sformatf("start separations other than %0d and %0d, or one of them missing",
                           START_GAP, BOUNDARY_GAP));
        end
        if (errors == 0) begin
            $display("PASS rls_engine: %0d updates, %0d written, %0d writes checked",
                     blocks * UPDATES, checked_updates, writes_seen);
        end else begin
            $display("FAIL rls_engine: %0d errors", errors);
        end
        $finish;
    end

endmodule
