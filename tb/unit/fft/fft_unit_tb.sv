// FFT unit testbench
module fft_unit_tb #(
    parameter int LANES   = 4,
    parameter bit INVERSE = 1'b0
);

    localparam int FRAME = 128 / LANES;
    localparam int BLOCK = 8 * FRAME;
    localparam int SLOTS = BLOCK / 2;

    // data block d is written in time block d + LAG, transformed one block later
    // and read back two blocks later
    localparam int LAG        = INVERSE ? 2 : 0;
    localparam int MAX_BLOCKS = 64;
    localparam int FIRST      = -(LAG + 2);
    localparam string UNIT    = INVERSE ? "synthesis_fft" : "analysis_fft";

    localparam int HALF_PERIOD = 5;

    logic clock = 1'b0;

    always #HALF_PERIOD clock = ~clock;

    // unit under test
    logic        reset_n;
    logic        frame_run;
    logic        sweep;
    logic        write_request;
    logic [1:0]  write_region;
    logic [1:0]  write_channel;
    logic [3:0]  write_index;
    logic [31:0] write_word;
    logic        read_request;
    logic [1:0]  read_region;
    logic [1:0]  read_channel;
    logic [3:0]  read_index;
    logic [31:0] read_word;

    if (INVERSE) begin : g_unit
        synthesis_fft #(.LANES(LANES)) u_synthesis_fft (
            .clock           (clock),
            .reset_n         (reset_n),
            .scan_en         (1'b0),
            .frame_run       (frame_run),
            .sweep           (sweep),
            .y_write         (write_request),
            .y_write_region  (write_region),
            .y_write_channel (write_channel),
            .y_write_index   (write_index),
            .y_write_data    (write_word),
            .u_read          (read_request),
            .u_read_region   (read_region),
            .u_read_channel  (read_channel),
            .u_read_index    (read_index),
            .u_read_data     (read_word)
        );
    end else begin : g_unit
        analysis_fft #(.LANES(LANES)) u_analysis_fft (
            .clock           (clock),
            .reset_n         (reset_n),
            .scan_en         (1'b0),
            .frame_run       (frame_run),
            .sweep           (sweep),
            .branch_write    (write_request),
            .branch_region   (write_region),
            .branch_channel  (write_channel),
            .branch_index    (write_index),
            .branch_data     (write_word),
            .x_read          (read_request),
            .x_read_region   (read_region),
            .x_read_channel  (read_channel),
            .x_read_index    (read_index),
            .x_read_data     (read_word)
        );
    end

    // vectors
    logic [31:0] input_words    [MAX_BLOCKS * 64];
    logic [31:0] expected_words [MAX_BLOCKS * 64];
    int          blocks;

    // Slot plans. Data block d owns the SLOTS odd write slots from cycle 13
    // of its write block to cycle 11 of the next, and the SLOTS odd read slots
    // of its read block. An entry is a word number (channel * 16 + index) or -1.
    int write_plan [MAX_BLOCKS][SLOTS];
    int read_plan  [MAX_BLOCKS + LAG + 2][SLOTS];

    function automatic void plan_slots();
        int words [SLOTS];
        for (int d = FIRST; d < blocks; d++) begin
            for (int s = 0; s < SLOTS; s++) begin
                words[s] = (s < 64) ? s : -1;
            end
            shuffle(words);
            for (int s = 0; s < SLOTS; s++) begin
                read_plan[d - FIRST][s] = words[s];
            end
            if (d >= 0) begin
                shuffle(words);
                for (int s = 0; s < SLOTS; s++) begin
                    write_plan[d][s] = words[s];
                end
            end
        end
    endfunction

    function automatic void shuffle(ref int words [SLOTS]);
        for (int i = SLOTS - 1; i > 0; i--) begin
            int j;
            int held;
            j        = int'($urandom_range(i, 0));
            held     = words[i];
            words[i] = words[j];
            words[j] = held;
        end
    endfunction

    function automatic logic [1:0] region_of(int d);
        return 2'(((d % 3) + 3) % 3);
    endfunction

    // Drive the unit one time unit after the rising edge and sample its
    // output one time unit before it. Verilator lets a flop on a gated clock
    // see what a testbench process assigns at the same rising edge.
    logic [31:0] read_sample;

    always @(negedge clock) begin
        #(HALF_PERIOD - 1);
        read_sample = read_word;
    end

    // sequencer and neighbouring unit, one active cycle at a time
    int  cycle;
    int  block;
    int  active_count;
    int  hold_left;
    int  hold_percent;
    bit  holds_anywhere;
    int  checked;
    int  mismatches;
    int  block_writes;
    int  block_reads;
    int  flip_expected;
    bit  even_read;
    bit  late_write;
    int  stop_block;
    int  stop_cycle;

    // reads of the last three active cycles, newest first
    bit  pipe_valid [3];
    int  pipe_block [3];
    int  pipe_word  [3];

    // Give reset a falling edge even from a random start. The counters sit on
    // the frame-hold clock, which does not run during reset.
    task automatic reset_session();
        reset_n       = 1'b1;
        #1;
        reset_n       = 1'b0;
        frame_run     = 1'b0;
        sweep         = 1'b0;
        write_request = 1'b0;
        read_request  = 1'b0;
        pipe_valid    = '{1'b0, 1'b0, 1'b0};
        cycle         = 0;
        block         = 0;
        active_count  = 0;
        hold_left     = 0;
        repeat (3) @(posedge clock);
        #1;
        reset_n   = 1'b1;
        @(posedge clock);
        #1;
        frame_run = 1'b1;
        sweep     = 1'b1;
    endtask

    // expected word of a read
    function automatic logic [31:0] expected_word(int d, int word);
        logic [31:0] value;
        if (d < 0) begin
            return 32'd0;
        end
        value = expected_words[d * 64 + word];
        if (flip_expected == d * 64 + word) begin
            value[0] = !value[0];
        end
        return value;
    endfunction

    // A read issued in active cycle t is captured at the end of t + 1 and
    // checked at the end of t + 2.
    task automatic check_read();
        logic [31:0] expected;
        if (!pipe_valid[2]) begin
            return;
        end
        expected = expected_word(pipe_block[2], pipe_word[2]);
        checked++;
        if (read_sample !== expected) begin
            mismatches++;
            if (mismatches <= 10) begin
                $display("MISMATCH %s data block %0d channel %0d index %0d: got %08x expected %08x",
                         UNIT, pipe_block[2], pipe_word[2] / 16, pipe_word[2] % 16, read_sample, expected);
            end
        end
    endtask

    // requests for the next active cycle, which has position next_cycle in block next_block
    task automatic plan_requests(int next_cycle, int next_block, bit next_sweep);
        int d;
        int word;
        write_request = 1'b0;
        read_request  = 1'b0;
        pipe_valid[0]  = 1'b0;
        if (next_sweep) begin
            return;
        end

        if (next_cycle % 2 == 1) begin
            // writes of the current data block, or the previous one before cycle 12
            if (next_cycle >= 13) begin
                d    = next_block - LAG;
                word = (d >= 0 && d < blocks) ? write_plan[d][(next_cycle - 13) / 2] : -1;
            end else begin
                d    = next_block - LAG - 1;
                word = (d >= 0 && d < blocks) ? write_plan[d][(next_cycle + BLOCK - 13) / 2] : -1;
            end
            if (word >= 0) begin
                write_request = 1'b1;
                write_region  = region_of(d);
                write_channel = 2'(word / 16);
                write_index   = 4'(word % 16);
                write_word    = input_words[d * 64 + word];
                block_writes++;
            end

            // reads of the block transformed in the previous time block
            d = next_block - LAG - 2;
            word = (d < blocks) ? read_plan[d - FIRST][next_cycle / 2] : -1;
            if (word >= 0) begin
                read_request   = 1'b1;
                read_region    = region_of(d);
                read_channel   = 2'(word / 16);
                read_index     = 4'(word % 16);
                pipe_valid[0]  = 1'b1;
                pipe_block[0]  = d;
                pipe_word[0]   = word;
                block_reads++;
            end
        end

        // deliberate slot violations for the assertion checks
        if (even_read && next_block == 2 && next_cycle == 100) begin
            read_request = 1'b1;
            read_region  = region_of(next_block - LAG);
            read_channel = 2'd0;
            read_index   = 4'd0;
        end
        if (late_write && next_block == 2 && next_cycle == 41) begin
            write_request = 1'b1;
            write_region  = region_of(next_block - LAG - 1);
            write_channel = 2'd1;
            write_index   = 4'd5;
            write_word    = 32'h1234_5678;
        end
    endtask

    task automatic run_session(int last_block, bit abort);
        bit next_sweep;
        int next_cycle;
        int next_block;
        reset_session();
        block_writes = 0;
        block_reads  = 0;
        forever begin
            @(posedge clock);
            #1;
            if (abort && block == stop_block && cycle == stop_cycle) begin
                // reset in mid-traffic, between clock edges
                reset_n       = 1'b0;
                frame_run     = 1'b0;
                write_request = 1'b0;
                read_request  = 1'b0;
                $display("%s: core reset in time block %0d cycle %0d", UNIT, block, cycle);
                return;
            end
            if (!frame_run) begin
                hold_left--;
                if (hold_left <= 0) begin
                    frame_run = 1'b1;
                end
                continue;
            end

            // end of an active cycle
            check_read();
            for (int i = 2; i > 0; i--) begin
                pipe_valid[i] = pipe_valid[i - 1];
                pipe_block[i] = pipe_block[i - 1];
                pipe_word[i]  = pipe_word[i - 1];
            end
            active_count++;
            next_sweep = active_count < BLOCK;
            next_cycle = (cycle + 1) % BLOCK;
            next_block = block;
            if (cycle == BLOCK - 1 && !sweep) begin
                next_block = block + 1;
                $display("%s: time block %0d done, %0d writes, %0d reads, %0d checked, %0d mismatches",
                         UNIT, block, block_writes, block_reads, checked, mismatches);
                block_writes = 0;
                block_reads  = 0;
            end
            if (next_block > last_block) begin
                frame_run = 1'b0;
                return;
            end
            plan_requests(next_cycle, next_block, next_sweep);
            sweep = next_sweep;
            cycle = next_cycle;
            block = next_block;

            // hold between frames, and anywhere when asked
            if ((next_cycle % FRAME == 0 || holds_anywhere) && int'($urandom_range(99, 0)) < hold_percent) begin
                frame_run = 1'b0;
                hold_left = int'($urandom_range(4, 1));
            end
        end
    endtask

    initial begin
        string directory;
        int seed;
        if (!$value$plusargs("vectors=%s", directory)) begin
            $fatal(1, "%s: no +vectors=DIR", UNIT);
        end
        if (!$value$plusargs("blocks=%d", blocks)) begin
            blocks = 40;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("hold_percent=%d", hold_percent)) begin
            hold_percent = 20;
        end
        if (!$value$plusargs("flip_expected=%d", flip_expected)) begin
            flip_expected = -1;
        end
        holds_anywhere = $test$plusargs("holds_anywhere");
        even_read      = $test$plusargs("even_read");
        late_write     = $test$plusargs("late_write");
        if (blocks > MAX_BLOCKS) begin
            $fatal(1, "%s: at most %0d blocks", UNIT, MAX_BLOCKS);
        end
        void'($urandom(seed));
        $readmemh({directory, "/input.hex"}, input_words, 0, blocks * 64 - 1);
        $readmemh({directory, "/expected.hex"}, expected_words, 0, blocks * 64 - 1);
        plan_slots();
        checked    = 0;
        mismatches = 0;

        // whole run, a run cut by a core reset, then a whole run again
        $display("%s: session 1, %0d data blocks, seed %0d", UNIT, blocks, seed);
        run_session(blocks + LAG + 2, 1'b0);
        stop_block = int'($urandom_range(5, 2));
        stop_cycle = int'($urandom_range(BLOCK - 1, 0));
        $display("%s: session 2, cut at time block %0d", UNIT, stop_block);
        run_session(blocks + LAG + 2, 1'b1);
        $display("%s: session 3", UNIT);
        run_session(blocks + LAG + 2, 1'b0);

        if (mismatches == 0 && checked > 0) begin
            $display("PASS %s: %0d words checked", UNIT, checked);
            $finish;
        end else begin
            $fatal(1, "FAIL %s: %0d of %0d words wrong", UNIT, mismatches, checked);
        end
    end

endmodule
