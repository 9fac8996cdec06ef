// Analysis bank testbench
`timescale 1ns / 1ps

module analysis_bench #(
    parameter int LANES          = 4,
    parameter int SHIFT_ANALYSIS = 15
);

    localparam int FRAME = 128 / LANES;
    localparam int BLOCK = 8 * FRAME;

    // groups whose branch write falls into the next frame
    localparam int LATE_GROUPS = (LANES == 4) ? 2 : 1;

    logic clock = 1'b0;

    always #5 clock = ~clock;

    // sequencer and configuration side
    logic         reset_n     = 1'b1;
    logic         scan_en     = 1'b0;
    logic         frame_run   = 1'b0;
    logic         frame_start = 1'b0;
    logic         sweep       = 1'b0;
    logic [127:0] set_samples = '0;
    logic         coefficient_write   = 1'b0;
    logic [6:0]   coefficient_address = '0;
    logic [15:0]  coefficient_data    = '0;

    logic [6:0]  analysis_address [2];
    logic [15:0] analysis_data    [2];
    logic [6:0]  synthesis_address[2];
    logic [15:0] synthesis_data   [2];

    logic        branch_write;
    logic [1:0]  branch_region;
    logic [1:0]  branch_channel;
    logic [3:0]  branch_index;
    logic [31:0] branch_data;

    assign synthesis_address[0] = '0;
    assign synthesis_address[1] = '0;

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

    analysis_bank #(.LANES(LANES), .SHIFT_ANALYSIS(SHIFT_ANALYSIS)) u_analysis (
        .clock         (clock),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .frame_run     (frame_run),
        .frame_start   (frame_start),
        .sweep         (sweep),
        .set_samples   (set_samples),
        .coef_address  (analysis_address),
        .coef_data     (analysis_data),
        .branch_write  (branch_write),
        .branch_region (branch_region),
        .branch_channel(branch_channel),
        .branch_index  (branch_index),
        .branch_data   (branch_data)
    );

    // case files
    string        folder;
    int           frames;
    logic [39:0]  writes  [$];
    logic [127:0] sets    [$];
    logic [39:0]  expected[$];
    logic [31:0]  image   [$];

    task automatic read_file(input string name, input int width, ref logic [127:0] values[$]);
        int   handle;
        logic [127:0] value;
        handle = $fopen({folder, "/", name}, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s/%s", folder, name);
        end
        while ($fscanf(handle, "%h", value) == 1) begin
            values.push_back(value & ((128'd1 << width) - 1));
        end
        $fclose(handle);
    endtask

    task automatic load_case();
        logic [127:0] file_values[$];
        writes.delete();
        sets.delete();
        expected.delete();
        image.delete();
        read_file("coefficient_writes.hex", 40, file_values);
        foreach (file_values[i]) writes.push_back(file_values[i][39:0]);
        file_values.delete();
        read_file("samples.hex", 128, file_values);
        foreach (file_values[i]) sets.push_back(file_values[i]);
        file_values.delete();
        read_file("branches.hex", 40, file_values);
        foreach (file_values[i]) expected.push_back(file_values[i][39:0]);
        file_values.delete();
        read_file("banks.hex", 32, file_values);
        foreach (file_values[i]) image.push_back(file_values[i][31:0]);
        if (sets.size() < frames || expected.size() != 8 * frames) begin
            $fatal(1, "case %s holds %0d sets and %0d branches for %0d frames", folder, sets.size(),
                   expected.size(), frames);
        end
    endtask

    // checker state
    int errors   = 0;
    int received = 0;
    int run_cycle = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("FAIL analysis: %s", message);
        end
    endtask

    // Count the active cycles after the sweep and check every branch write
    // in the active cycle that raises it.
    always @(posedge clock) begin
        if (reset_n && $isunknown(branch_write)) begin
            fail("branch write unknown after reset");
        end
        if (frame_run && !sweep) begin
            if (branch_write) begin
                int          frame;
                int          block;
                logic [39:0] want;
                logic [39:0] got;
                got = {branch_region, branch_channel, branch_index, branch_data};
                if (received >= expected.size()) begin
                    fail($sformatf("extra branch write %h in cycle %0d", got, run_cycle));
                end else begin
                    want  = expected[received];
                    frame = received / 8;
                    block = frame / 8;
                    if (got !== want) begin
                        fail($sformatf("write %0d (frame %0d): got region %0d channel %0d branch %0d data %h, want region %0d channel %0d branch %0d data %h",
                                       received, frame, got[39:38], got[37:36], got[35:32], got[31:0],
                                       want[39:38], want[37:36], want[35:32], want[31:0]));
                    end
                    if (run_cycle % 2 == 0) begin
                        fail($sformatf("write %0d in even cycle %0d", received, run_cycle));
                    end
                    if (run_cycle >= BLOCK * (block + 1) + 12) begin
                        fail($sformatf("write %0d of block %0d in cycle %0d, after cycle 12 of the next block",
                                       received, block, run_cycle));
                    end
                end
                received++;
            end
            run_cycle++;
        end
        if (frame_run && sweep) begin
            if (branch_write || u_analysis.u_mem_analysis_0.read_enable || u_analysis.u_mem_analysis_1.read_enable) begin
                fail("branch write or delay-line read during the sweep");
            end
        end
    end

    // garbage in both banks before the sweep
    initial begin
        for (int a = 0; a < 256; a++) begin
            u_analysis.u_mem_analysis_0.u_macro.mem[a] = $urandom;
            u_analysis.u_mem_analysis_1.u_macro.mem[a] = $urandom;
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
        $display("analysis: case %s, %0d frames, shift %0d", folder, frames, SHIFT_ANALYSIS);

        // reset and sweep, with an edge on reset so that the simulator applies it
        reset_n           = 1'b0;
        frame_run         = 1'b0;
        frame_start       = 1'b0;
        sweep             = 1'b0;
        coefficient_write = 1'b0;
        received          = 0;
        run_cycle         = 0;
        repeat (3) next_cycle();
        reset_n = 1'b1;
        repeat (2) next_cycle();
        frame_run = 1'b1;
        sweep     = 1'b1;
        repeat (BLOCK) next_cycle();
        frame_run = 1'b0;
        sweep     = 1'b0;
        $display("analysis: sweep done");

        // frames, with configuration writes and idle cycles between them
        next_write = 0;
        for (int n = 0; n < frames; n++) begin
            int idle;
            while (next_write < writes.size() && int'(writes[next_write][39:24]) == n) begin
                next_cycle();
                frame_run           = 1'b0;
                frame_start         = 1'b0;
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
                frame_start       = 1'b0;
                coefficient_write = 1'b0;
            end
            next_cycle();
            coefficient_write = 1'b0;
            frame_run         = 1'b1;
            frame_start       = 1'b1;
            set_samples       = sets[n];
            next_cycle();
            frame_start = 1'b0;
            set_samples = {$urandom, $urandom, $urandom, $urandom};
            if (n == stop_frame) begin
                repeat ($urandom % (FRAME - 1)) next_cycle();
                repeat ($urandom % 9) #1;
                $display("analysis: reset in frame %0d after %0d branch writes", n, received);
                return;
            end
            repeat (FRAME - 2) next_cycle();
            if (n % 32 == 31) begin
                $display("analysis: %0d frames, %0d branch writes checked", n + 1, received);
            end
        end
        next_cycle();
        frame_run = 1'b0;
        repeat (4) next_cycle();

        // The last groups stay in the pipeline until a next frame.
        if (received != 8 * frames - LATE_GROUPS) begin
            fail($sformatf("%0d branch writes, want %0d", received, 8 * frames - LATE_GROUPS));
        end

        // delay lines
        for (int a = 0; a < 256; a++) begin
            if (u_analysis.u_mem_analysis_0.u_macro.mem[a] !== image[a]) begin
                fail($sformatf("bank 0 word %0d holds %h, want %h", a, u_analysis.u_mem_analysis_0.u_macro.mem[a], image[a]));
            end
            if (u_analysis.u_mem_analysis_1.u_macro.mem[a] !== image[256 + a]) begin
                fail($sformatf("bank 1 word %0d holds %h, want %h", a, u_analysis.u_mem_analysis_1.u_macro.mem[a], image[256 + a]));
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
            $display("PASS analysis: %0d branch writes and 512 delay-line words match", received);
        end else begin
            $display("FAIL analysis: %0d errors", errors);
        end
        $finish;
    end

endmodule
