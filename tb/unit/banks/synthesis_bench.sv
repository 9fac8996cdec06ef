// Synthesis bank testbench
`timescale 1ns / 1ps

module synthesis_bench #(
    parameter int LANES           = 4,
    parameter int SHIFT_SYNTHESIS = 11
);

    localparam int FRAME = 128 / LANES;
    localparam int BLOCK = 8 * FRAME;

    logic clock = 1'b0;

    always #5 clock = ~clock;

    // sequencer and configuration side
    logic        reset_n   = 1'b1;
    logic        scan_en   = 1'b0;
    logic        frame_run = 1'b0;
    logic        sweep     = 1'b0;
    logic        coefficient_write   = 1'b0;
    logic [6:0]  coefficient_address = '0;
    logic [15:0] coefficient_data    = '0;

    logic [6:0]  analysis_address [2];
    logic [15:0] analysis_data    [2];
    logic [6:0]  synthesis_address[2];
    logic [15:0] synthesis_data   [2];

    logic        u_read;
    logic [1:0]  u_read_region;
    logic [1:0]  u_read_channel;
    logic [3:0]  u_read_index;
    logic [31:0] u_read_data;
    logic        sample_valid;
    logic [1:0]  sample_channel;
    logic [31:0] sample_data;

    assign analysis_address[0] = '0;
    assign analysis_address[1] = '0;

    coefficient_store #(.LANES(LANES)) u_coefficients (
        .clock            (clock),
        .scan_en          (scan_en),
        .sweep            (sweep),
        .frame_run        (frame_run),
        .write_enable     (coefficient_write),
        .write_address    (coefficient_address),
        .write_data       (coefficient_data),
        .analysis_address (analysis_address),
        .analysis_data    (analysis_data),
        .synthesis_address(synthesis_address),
        .synthesis_data   (synthesis_data)
    );

    synthesis_bank #(.LANES(LANES), .SHIFT_SYNTHESIS(SHIFT_SYNTHESIS)) u_synthesis (
        .clock         (clock),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .frame_run     (frame_run),
        .sweep         (sweep),
        .coef_address  (synthesis_address),
        .coef_data     (synthesis_data),
        .u_read        (u_read),
        .u_read_region (u_read_region),
        .u_read_channel(u_read_channel),
        .u_read_index  (u_read_index),
        .u_read_data   (u_read_data),
        .sample_valid  (sample_valid),
        .sample_channel(sample_channel),
        .sample_data   (sample_data)
    );

    // case files
    string       folder;
    int          frames;
    logic [39:0] writes  [$];
    logic [31:0] spectra [$];
    logic [31:0] expected[$];
    logic [31:0] image   [$];

    task automatic read_file(input string name, ref logic [39:0] values[$]);
        int          handle;
        logic [39:0] value;
        handle = $fopen({folder, "/", name}, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s/%s", folder, name);
        end
        while ($fscanf(handle, "%h", value) == 1) begin
            values.push_back(value);
        end
        $fclose(handle);
    endtask

    task automatic load_case();
        logic [39:0] file_values[$];
        writes.delete();
        spectra.delete();
        expected.delete();
        image.delete();
        read_file("coefficient_writes.hex", writes);
        read_file("spectra.hex", file_values);
        foreach (file_values[i]) spectra.push_back(file_values[i][31:0]);
        file_values.delete();
        read_file("outputs.hex", file_values);
        foreach (file_values[i]) expected.push_back(file_values[i][31:0]);
        file_values.delete();
        read_file("banks.hex", file_values);
        foreach (file_values[i]) image.push_back(file_values[i][31:0]);
        if (expected.size() != 4 * frames) begin
            $fatal(1, "case %s holds %0d samples for %0d frames", folder, expected.size(), frames);
        end
    endtask

    int errors    = 0;
    int received  = 0;
    int run_cycle = 0;
    int reads     = 0;
    bit checking  = 1'b1;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("FAIL synthesis: %s", message);
        end
    endtask

    // IFFT buffer: three regions of 4 x 16 words. Data block T - 3 is
    // stored at the start of time block T, as its transform would leave it.
    logic [31:0] region_words[3][4][16];
    logic        buffer_clock;

    clock_gate u_buffer_gate (
        .clock_in   (clock),
        .enable     (frame_run),
        .test_enable(scan_en),
        .clock_out  (buffer_clock)
    );

    task automatic load_region(input int time_block);
        int data_block;
        int region;
        data_block = time_block - 3;
        region     = ((data_block % 3) + 3) % 3;
        for (int c = 0; c < 4; c++) begin
            for (int i = 0; i < 16; i++) begin
                int word;
                word = (data_block * 4 + c) * 16 + i;
                region_words[region][c][i] = (data_block >= 0 && word < spectra.size()) ? spectra[word] : 32'd0;
            end
        end
    endtask

    // Read the buffer as its macro and capture register do, so that a word
    // shows in the second active cycle after its read and junk otherwise.
    logic [31:0] buffer_data;

    always_ff @(posedge buffer_clock) begin
        if (u_read && !sweep) begin
            buffer_data <= region_words[u_read_region][u_read_channel][u_read_index];
        end else begin
            buffer_data <= $urandom;
        end
        u_read_data <= buffer_data;
    end

    // active cycles after the sweep, IFFT reads and block changes
    always @(posedge clock) begin
        if (reset_n && $isunknown({u_read, sample_valid})) begin
            fail("IFFT read or sample valid unknown after reset");
        end
        if (frame_run && sweep) begin
            if (u_read || u_synthesis.u_mem_synthesis_0.read_enable || u_synthesis.u_mem_synthesis_1.read_enable) begin
                fail("read during the sweep");
            end
        end
        if (frame_run && !sweep) begin
            if (u_read) begin
                reads++;
                if (run_cycle % 2 == 0) begin
                    fail($sformatf("IFFT read in even cycle %0d", run_cycle));
                end
                if (int'(u_read_region) != (((run_cycle / BLOCK - 4) % 3) + 3) % 3) begin
                    fail($sformatf("IFFT read of region %0d in cycle %0d", u_read_region, run_cycle));
                end
            end
            run_cycle++;
            if (run_cycle % BLOCK == 0) begin
                load_region(run_cycle / BLOCK);
            end
        end
    end

    // Count samples in the cycle after an active cycle, as the output queue does.
    logic frame_run_q = 1'b0;

    always @(posedge clock) begin
        frame_run_q <= frame_run;
        if (frame_run_q && sample_valid && checking) begin
            if (received >= expected.size()) begin
                fail($sformatf("extra sample %h", sample_data));
            end else begin
                if (int'(sample_channel) != received % 4) begin
                    fail($sformatf("sample %0d on channel %0d", received, sample_channel));
                end
                if (sample_data !== expected[received]) begin
                    fail($sformatf("sample %0d (frame %0d channel %0d): got %h, want %h", received,
                                   received / 4, received % 4, sample_data, expected[received]));
                end
            end
            received++;
        end
    end

    // garbage in both banks before the sweep
    initial begin
        for (int a = 0; a < 256; a++) begin
            u_synthesis.u_mem_synthesis_0.u_macro.mem[a] = $urandom;
            u_synthesis.u_mem_synthesis_1.u_macro.mem[a] = $urandom;
        end
    end

    // Change stimulus shortly after the edge, as a register would.
    task automatic next_cycle();
        @(posedge clock);
        #1;
    endtask

    // Run a case from reset. With stop_frame below frames, assert the reset
    // in a random cycle of that frame and return.
    task automatic run_case(input int stop_frame);
        int next_write;

        load_case();
        $display("synthesis: case %s, %0d frames, shift %0d", folder, frames, SHIFT_SYNTHESIS);

        // reset and sweep, with an edge on reset so that the simulator applies it
        reset_n           = 1'b0;
        frame_run         = 1'b0;
        sweep             = 1'b0;
        coefficient_write = 1'b0;
        checking          = 1'b1;
        received          = 0;
        reads             = 0;
        run_cycle         = 0;
        for (int r = 0; r < 3; r++) begin
            for (int c = 0; c < 4; c++) begin
                for (int i = 0; i < 16; i++) begin
                    region_words[r][c][i] = '0;
                end
            end
        end
        repeat (3) next_cycle();
        reset_n = 1'b1;
        repeat (2) next_cycle();
        frame_run = 1'b1;
        sweep     = 1'b1;
        repeat (BLOCK) next_cycle();
        frame_run = 1'b0;
        sweep     = 1'b0;
        $display("synthesis: sweep done");

        // frames, with configuration writes and idle cycles between them
        next_write = 0;
        for (int n = 0; n < frames; n++) begin
            int idle;
            while (next_write < writes.size() && int'(writes[next_write][39:24]) == n) begin
                next_cycle();
                frame_run           = 1'b0;
                coefficient_write   = 1'b1;
                coefficient_address = writes[next_write][22:16];
                coefficient_data    = writes[next_write][15:0];
                next_write++;
            end
            idle = ($urandom % 4 == 0) ? 0 : $urandom % 4;
            if ($urandom % 16 == 0) begin
                idle = 20 + $urandom % 40;
            end
            repeat (idle) begin
                next_cycle();
                frame_run         = 1'b0;
                coefficient_write = 1'b0;
            end
            next_cycle();
            coefficient_write = 1'b0;
            frame_run         = 1'b1;
            if (n == stop_frame) begin
                repeat ($urandom % FRAME) next_cycle();
                repeat ($urandom % 9) #1;
                $display("synthesis: reset in frame %0d after %0d samples", n, received);
                return;
            end
            repeat (FRAME - 1) next_cycle();
            if (n % 32 == 31) begin
                $display("synthesis: %0d frames, %0d samples checked", n + 1, received);
            end
        end
        next_cycle();
        frame_run = 1'b0;
        repeat (3) next_cycle();
        if (received != 4 * frames) begin
            fail($sformatf("%0d samples, want %0d", received, 4 * frames));
        end
        if (reads != 8 * frames) begin
            fail($sformatf("%0d IFFT reads, want %0d", reads, 8 * frames));
        end

        // Run six more active cycles to drain the last write-backs, then
        // compare every accumulator word.
        checking  = 1'b0;
        frame_run = 1'b1;
        repeat (6) next_cycle();
        frame_run = 1'b0;
        repeat (3) next_cycle();
        for (int a = 0; a < 256; a++) begin
            if (u_synthesis.u_mem_synthesis_0.u_macro.mem[a] !== image[a]) begin
                fail($sformatf("bank 0 word %0d holds %h, want %h", a, u_synthesis.u_mem_synthesis_0.u_macro.mem[a], image[a]));
            end
            if (u_synthesis.u_mem_synthesis_1.u_macro.mem[a] !== image[256 + a]) begin
                fail($sformatf("bank 1 word %0d holds %h, want %h", a, u_synthesis.u_mem_synthesis_1.u_macro.mem[a], image[256 + a]));
            end
        end
    endtask

    // sequencer
    initial begin
        int seed;
        int stop_frame;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        #2;

        // optional first case, cut short by a reset
        if ($value$plusargs("first=%s", folder)) begin
            if (!$value$plusargs("first_frames=%d", frames)) begin
                frames = 40;
            end
            stop_frame = $urandom % frames;
            run_case(stop_frame);
        end

        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "no +case=FOLDER");
        end
        if (!$value$plusargs("frames=%d", frames)) begin
            frames = 160;
        end
        run_case(frames);

        if (errors == 0) begin
            $display("PASS synthesis: %0d samples, %0d IFFT reads and 512 accumulator words match", 4 * frames, 8 * frames);
        end else begin
            $display("FAIL synthesis: %0d errors", errors);
        end
        $finish;
    end

endmodule
