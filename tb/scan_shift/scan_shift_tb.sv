// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real SHIFT_PERIOD_NS = 40.0;

    // spare shifts past the longest chain, each one a chance for a wrong length to show
    localparam int MARGIN = 256;

    logic        clk_core;
    logic        clk_fe;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic        s_axis_tready;
    logic [31:0] m_axis_tdata;
    logic [2:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;

    subband_equalizer dut (
        .clk_core      (clk_core),
        .clk_fe        (clk_fe),
        .rst_core_n    (1'b1),
        .rst_fe_n      (1'b1),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tdata  (32'd0),
        .s_axis_tuser  (3'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0)
    );

    logic unused_outputs;
    assign unused_outputs = ^{s_axis_tready, m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid};

    // Run both clocks at the shift period. clk_fe lags by a quarter period so that the two
    // domains never share an edge.
    initial begin
        clk_core = 1'b0;
        forever #(SHIFT_PERIOD_NS / 2.0) clk_core = ~clk_core;
    end

    initial begin
        clk_fe = 1'b0;
        #(SHIFT_PERIOD_NS / 4.0);
        forever #(SHIFT_PERIOD_NS / 2.0) clk_fe = ~clk_fe;
    end

    // expected lengths from the stitching report
    int expected [CHAINS];
    int shifts;

    initial begin
        bit found;
        found = 1'b1;
        found &= $value$plusargs("length0=%d", expected[0]) != 0;
        found &= $value$plusargs("length1=%d", expected[1]) != 0;
        found &= $value$plusargs("length2=%d", expected[2]) != 0;
        found &= $value$plusargs("length3=%d", expected[3]) != 0;
        found &= $value$plusargs("length4=%d", expected[4]) != 0;
        found &= $value$plusargs("length5=%d", expected[5]) != 0;
        found &= $value$plusargs("length6=%d", expected[6]) != 0;
        found &= $value$plusargs("length7=%d", expected[7]) != 0;
        if (!found) begin
            $fatal(1, "scan: give +length0= to +length7=");
        end
        shifts = 0;
        for (int c = 0; c < CHAINS; c++) begin
            shifts = (expected[c] > shifts) ? expected[c] : shifts;
        end
        shifts += MARGIN;
    end

    // Patterns in and responses out, one bit a shift. A response is kept in four states so
    // that an unknown bit never matches.
    bit   sent [CHAINS][$];
    logic seen [CHAINS][$];
    logic [31:0] pattern [CHAINS];

    function automatic bit next_bit(bit [2:0] chain);
        logic [31:0] state;
        state = pattern[chain];
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain] = state;
        return state[0];
    endfunction

    // Sample scan_out and drive scan_in at the falling edge, half a period away from the
    // rising edge at which the flops shift.
    task automatic shift_chain(int first, int last);
        for (int k = 0; k < shifts; k++) begin
            if (first == 0) begin
                @(negedge clk_fe);
            end else begin
                @(negedge clk_core);
            end
            for (int c = first; c <= last; c++) begin
                seen[c].push_back(scan_out[c]);
                sent[c].push_back(next_bit(3'(c)));
                scan_in[c] = sent[c][k];
            end
        end
    endtask

    // Find the fewest shifts after which scan_out repeats scan_in for the rest of the run
    function automatic int measured_length(bit [2:0] chain);
        for (int delay = 1; delay <= shifts - MARGIN / 2; delay++) begin
            bit match;
            match = 1'b1;
            for (int k = delay; k < shifts && match; k++) begin
                match = seen[chain][k] === logic'(sent[chain][k - delay]);
            end
            if (match) begin
                return delay;
            end
        end
        return -1;
    endfunction

    initial begin
        int failures;
        for (int c = 0; c < CHAINS; c++) begin
            pattern[c] = 32'h9e37_79b9 ^ (32'(c + 1) * 32'h0101_0101);
        end

        // settle the clock gates before the first shift
        #1;
        repeat (4) @(posedge clk_core);
        $display("scan: shifting %0d bits through each of %0d chains at %0.1f ns", shifts, CHAINS, SHIFT_PERIOD_NS);
        fork
            shift_chain(0, 0);
            shift_chain(1, CHAINS - 1);
        join

        failures = 0;
        for (int c = 0; c < CHAINS; c++) begin
            int    length;
            string clock;
            length = measured_length(3'(c));
            clock = (c == 0) ? "clk_fe" : "clk_core";
            if (length == expected[c]) begin
                $display("scan: chain %0d on %s: %0d flops, pattern out after %0d shifts", c, clock, expected[c], length);
            end else begin
                failures++;
                if (length < 0) begin
                    $display("scan: chain %0d on %s: %0d flops, pattern never seen at scan_out[%0d]", c, clock,
                             expected[c], c);
                end else begin
                    $display("scan: chain %0d on %s: %0d flops, pattern out after %0d shifts", c, clock,
                             expected[c], length);
                end
            end
        end
        if (failures != 0) begin
            $fatal(1, "scan: %0d of %0d chains missed their length", failures, CHAINS);
        end
        $display("scan: %0d of %0d chains shift in exactly their length", CHAINS, CHAINS);
        $finish;
    end

endmodule
