// Frame stamp testbench
module frame_stamp_tb;

    // beat as {tuser, tlast, tdata}
    typedef logic [35:0] beat_t;

    localparam int STAMPED_SETS = 40;
    localparam int PLAIN_SETS = 16;
    localparam int SETS = STAMPED_SETS + PLAIN_SETS;
    localparam int WATCHDOG_CYCLES = 40000;
    localparam int REPORTED_ERRORS = 8;

    localparam beat_t STAMP_ON = {3'b100, 1'b1, 32'h0A00_0001};
    localparam beat_t STAMP_OFF = {3'b100, 1'b1, 32'h0A00_0000};

    logic        clk_core = 1'b0;
    logic        clk_fe = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        rst_fe_n = 1'b1;
    logic [31:0] s_axis_tdata = 32'h0;
    logic [2:0]  s_axis_tuser = 3'h0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [31:0] m_axis_tdata;
    logic [2:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;

    subband_equalizer dut (
        .clk_core      (clk_core),
        .clk_fe        (clk_fe),
        .rst_core_n    (rst_core_n),
        .rst_fe_n      (rst_fe_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1)
    );

    // clocks, 75 MHz and 37.5 MHz with an offset
    initial forever begin
        #6.667 clk_core = 1'b1;
        #6.666 clk_core = 1'b0;
    end

    initial begin
        #3.1;
        forever begin
            #13.334 clk_fe = 1'b1;
            #13.333 clk_fe = 1'b0;
        end
    end

    // count core cycles for the watchdog
    longint core_cycle = 0;

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
    end

    // stop a run that hangs
    always @(posedge clk_core) begin
        if (core_cycle == WATCHDOG_CYCLES) begin
            $display("STAMP FAIL");
            $fatal(1, "frame_stamp_tb: no verdict after %0d core cycles", WATCHDOG_CYCLES);
        end
    end

    // record every output beat after the reset
    beat_t samples[$];
    beat_t readbacks[$];
    bit    recording = 1'b0;

    always @(posedge clk_core) begin
        if (recording && m_axis_tvalid) begin
            if (m_axis_tuser[2]) begin
                readbacks.push_back({m_axis_tuser, m_axis_tlast, m_axis_tdata});
            end else begin
                samples.push_back({m_axis_tuser, m_axis_tlast, m_axis_tdata});
            end
        end
    end

    // Offer a beat from a falling edge of clk_fe. The ready output changes only on rising edges,
    // so a beat offered while it is high is taken at the next rising edge.
    task automatic send(beat_t beat);
        s_axis_tdata = beat[31:0];
        s_axis_tlast = beat[32];
        s_axis_tuser = beat[35:33];
        s_axis_tvalid = 1'b1;
        while (!s_axis_tready) begin
            @(negedge clk_fe);
        end
        @(posedge clk_fe);
        @(negedge clk_fe);
        s_axis_tvalid = 1'b0;
    endtask

    // Build the stream: stamp on before set 0, a two-beat stamp packet inside set 10 that must be
    // discarded whole, and stamp off between channels 1 and 2 of the first plain set.
    beat_t stream[$];
    int    random_state = 7;

    function automatic logic [31:0] next_word();
        random_state = random_state * 1103515245 + 12345;
        return 32'(random_state);
    endfunction

    task automatic build_stream();
        stream.push_back(STAMP_ON);
        for (int n = 0; n < SETS; n++) begin
            for (int c = 0; c < 4; c++) begin
                if (n == 10 && c == 1) begin
                    stream.push_back({3'b100, 1'b0, 32'h0A00_0000});
                    stream.push_back({3'b100, 1'b1, 32'h0000_0000});
                end
                if (n == STAMPED_SETS && c == 2) begin
                    stream.push_back(STAMP_OFF);
                end
                stream.push_back({1'b0, 2'(c), 1'b0, next_word()});
            end
        end
    endtask

    // Output set n of the stamped part carries its data block, (n - 16) / 8 rounded down, in the
    // low byte of channel 0. The coefficients stay zero after the sweep, so every other sample
    // word is zero.
    function automatic beat_t expected(int n, int c);
        logic [31:0] data = 32'h0;
        if (c == 0 && n < STAMPED_SETS) begin
            data[7:0] = 8'((n - 16) >>> 3);
        end
        return {1'b0, 2'(c), c == 3, data};
    endfunction

    int errors = 0;

    task automatic error(string message);
        errors++;
        if (errors <= REPORTED_ERRORS) begin
            $display("frame_stamp_tb: %s", message);
        end
    endtask

    // run
    initial begin
        build_stream();
        $display("frame_stamp_tb: %0d beats, %0d sets, stamp on for sets 0 to %0d",
                 stream.size(), SETS, STAMPED_SETS - 1);

        // assert both resets before the first clock edge, then release them
        #1;
        rst_core_n = 1'b0;
        rst_fe_n = 1'b0;
        #60;
        rst_core_n = 1'b1;
        rst_fe_n = 1'b1;
        recording = 1'b1;
        @(negedge clk_fe);

        foreach (stream[i]) begin
            send(stream[i]);
        end
        $display("frame_stamp_tb: stream taken by core cycle %0d", core_cycle);

        // wait for the last set
        while (samples.size() < 4 * SETS) begin
            @(posedge clk_core);
        end
        repeat (200) @(posedge clk_core);

        // check every beat
        if (samples.size() != 4 * SETS) begin
            error($sformatf("%0d sample beats, expected %0d", samples.size(), 4 * SETS));
        end
        if (readbacks.size() != 0) begin
            error($sformatf("%0d readback beats, expected none", readbacks.size()));
        end
        for (int i = 0; i < samples.size() && i < 4 * SETS; i++) begin
            if (samples[i] !== expected(i / 4, i % 4)) begin
                error($sformatf("set %0d channel %0d: beat %09h, expected %09h",
                                i / 4, i % 4, samples[i], expected(i / 4, i % 4)));
            end
        end
        $display("frame_stamp_tb: %0d output sets checked, %0d errors", samples.size() / 4, errors);

        if (errors == 0) begin
            $display("STAMP PASS");
            $finish;
        end else begin
            $display("STAMP FAIL");
            $fatal(1, "frame_stamp_tb: %0d errors", errors);
        end
    end

endmodule
