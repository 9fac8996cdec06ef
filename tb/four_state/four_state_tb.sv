// Four-state control output testbench

module four_state_tb;

    localparam real CORE_HALF_NS = 6.6665;
    localparam real FE_HALF_NS = 13.3335;
    localparam real RESET_NS = 40.0;
    localparam int  TIMEOUT_CYCLES = 20000;
    localparam int  ERROR_LIMIT = 10;

    logic        clk_core;
    logic        clk_fe;
    logic        rst_core_n = 1'b1;
    logic        rst_fe_n = 1'b1;
    logic [7:0]  scan_out;
    logic [31:0] s_axis_tdata = '0;
    logic [2:0]  s_axis_tuser = '0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [31:0] m_axis_tdata;
    logic [2:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready;

    // The lane count is the design's own, from the design file's define or built into a netlist
    subband_equalizer dut (
        .clk_core      (clk_core),
        .clk_fe        (clk_fe),
        .rst_core_n    (rst_core_n),
        .rst_fe_n      (rst_fe_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    logic unused_scan_out;
    assign unused_scan_out = ^scan_out;

    // clocks, asynchronous to each other
    initial begin
        clk_core = 1'b0;
        forever #(CORE_HALF_NS) clk_core = ~clk_core;
    end

    initial begin
        clk_fe = 1'b0;
        #3.1;
        forever #(FE_HALF_NS) clk_fe = ~clk_fe;
    end

    // stimulus from the workload case
    string input_path = "tests/cases/workload/input.hex";
    int    sets = 24;
    logic [35:0] beats [$];

    task automatic read_beats();
        int          fd;
        string       line;
        logic [31:0] data;
        logic [3:0]  user;
        logic [3:0]  last;
        int          samples;
        fd = $fopen(input_path, "r");
        if (fd == 0) begin
            $fatal(1, "four-state: cannot open %s", input_path);
        end
        samples = 0;
        while ($fgets(line, fd) != 0 && samples < 4 * sets) begin
            if (line.len() < 2 || line.getc(0) == "#") begin
                continue;
            end
            if ($sscanf(line, "%h %h %h", data, user, last) != 3 || user > 7 || last > 1) begin
                $fatal(1, "four-state: %s: unreadable line %s", input_path, line);
            end
            beats.push_back({user[2:0], last[0], data});
            if (!user[2]) begin
                samples++;
            end
        end
        $fclose(fd);
        if (samples < 4 * sets) begin
            $fatal(1, "four-state: %s holds %0d sample beats, %0d wanted", input_path, samples, 4 * sets);
        end
    endtask

    // Check the control outputs at every falling edge once the resets are asserted
    bit     checking = 1'b0;
    int     unknown_core;
    int     unknown_fe;
    longint core_cycles;
    longint fe_cycles;

    function automatic void report_unknown(string name, logic [2:0] value, int count);
        if (count <= ERROR_LIMIT) begin
            $error("four-state: %s is %b at %0.3f ns", name, value, $realtime);
        end
    endfunction

    always @(negedge clk_core) begin
        int found;
        found = 0;
        if (checking) begin
            if ($isunknown(m_axis_tvalid)) begin
                found++;
                report_unknown("m_axis_tvalid", {2'b00, m_axis_tvalid}, unknown_core + found);
            end
            if ($isunknown(m_axis_tuser)) begin
                found++;
                report_unknown("m_axis_tuser", m_axis_tuser, unknown_core + found);
            end
            if ($isunknown(m_axis_tlast)) begin
                found++;
                report_unknown("m_axis_tlast", {2'b00, m_axis_tlast}, unknown_core + found);
            end
            core_cycles <= core_cycles + 1;
            unknown_core <= unknown_core + found;
        end
    end

    always @(negedge clk_fe) begin
        if (checking) begin
            if ($isunknown(s_axis_tready)) begin
                report_unknown("s_axis_tready", {2'b00, s_axis_tready}, unknown_fe + 1);
                unknown_fe <= unknown_fe + 1;
            end
            fe_cycles <= fe_cycles + 1;
        end
    end

    // count the traffic both ways
    int accepted;
    int sample_beats;
    int readback_beats;
    int unknown_data;

    always @(posedge clk_fe) begin
        if (checking && s_axis_tvalid && s_axis_tready === 1'b1) begin
            accepted <= accepted + 1;
        end
    end

    always @(posedge clk_core) begin
        if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
            if (m_axis_tuser[2] === 1'b1) begin
                readback_beats <= readback_beats + 1;
            end else begin
                sample_beats <= sample_beats + 1;
            end
            if ($isunknown(m_axis_tdata)) begin
                unknown_data <= unknown_data + 1;
            end
        end
    end

    int ready_count;

    // counters start at zero in four states too
    initial begin
        m_axis_tready = 1'b1;
        unknown_core = 0;
        unknown_fe = 0;
        core_cycles = 0;
        fe_cycles = 0;
        accepted = 0;
        sample_beats = 0;
        readback_beats = 0;
        unknown_data = 0;
        ready_count = 0;
    end

    // Hold m_axis_tready low for 5 of every 37 cycles, so the queue also fills and drains
    always @(negedge clk_core) begin
        ready_count <= (ready_count + 1) % 37;
        m_axis_tready <= ready_count >= 5;
    end

    // Offer every beat in order, changing the port at the falling edge
    task automatic send_beats();
        foreach (beats[i]) begin
            @(negedge clk_fe);
            {s_axis_tuser, s_axis_tlast, s_axis_tdata} = beats[i];
            s_axis_tvalid = 1'b1;
            do begin
                @(posedge clk_fe);
            end while (s_axis_tready !== 1'b1);
        end
        @(negedge clk_fe);
        s_axis_tvalid = 1'b0;
    endtask

    initial begin
        bit skip_reset;
        longint waited;
        void'($value$plusargs("input=%s", input_path));
        void'($value$plusargs("sets=%d", sets));
        skip_reset = $test$plusargs("no_reset");
        read_beats();
        $display("four-state: %0d beats from %s, %0d sample sets", beats.size(), input_path, sets);

        // Assert both resets between clock edges and start checking a clock cycle later.
        // Without the reset the registers stay unknown, which the check must catch.
        #2;
        if (skip_reset) begin
            $display("four-state: no reset, the check must fail");
        end else begin
            rst_core_n = 1'b0;
            rst_fe_n = 1'b0;
        end
        #(2.0 * FE_HALF_NS);
        checking = 1'b1;
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_fe_n = 1'b1;
        $display("four-state: resets released at %0.3f ns", $realtime);

        fork
            send_beats();
        join_none

        // Wait for every sample beat of the offered sets to leave
        waited = 0;
        while (sample_beats < 4 * sets && waited < longint'(TIMEOUT_CYCLES) && unknown_core + unknown_fe <= ERROR_LIMIT) begin
            @(posedge clk_core);
            waited++;
            if (waited % 1000 == 0) begin
                $display("four-state: cycle %0d, %0d beats in, %0d sample beats out", waited, accepted, sample_beats);
            end
        end
        repeat (64) @(posedge clk_core);
        checking = 1'b0;

        $display("four-state: %0d clk_core and %0d clk_fe cycles checked, %0d beats in, %0d sample and %0d readback beats out",
                 core_cycles, fe_cycles, accepted, sample_beats, readback_beats);
        if (unknown_data != 0) begin
            $display("four-state: note: %0d output beats carry unknown data bits", unknown_data);
        end
        if (unknown_core + unknown_fe != 0) begin
            $fatal(1, "four-state: FAIL %0d unknown control outputs after reset", unknown_core + unknown_fe);
        end
        if (sample_beats < 4 * sets) begin
            $fatal(1, "four-state: FAIL %0d of %0d sample beats left the block", sample_beats, 4 * sets);
        end
        $display("four-state: 0 unknown control outputs in %0d clk_core cycles after reset", core_cycles);
        $finish;
    end

endmodule
