// Stall readback testbench
module stall_readback_tb #(
`ifdef EQUALIZER_LANES
    parameter int LANES = `EQUALIZER_LANES
`else
    parameter int LANES = 2
`endif
);

    localparam int FRAME_CYCLES = 128 / LANES;
    localparam int STALL_CYCLES = 1024;
    localparam int READBACK_BEATS = 33;
    localparam int REPORTED_ERRORS = 8;
    localparam int STOP_ERRORS = 1000;
    localparam logic [7:0] OPCODE_COEFFICIENTS = 8'h01;
    localparam logic [7:0] OPCODE_READBACK = 8'h06;
    localparam logic [31:0] UNITY_W0 = 32'h0000_4000;

    // A stall packet leaves at most N + FRAME + 80 cycles after its request. A request decoded
    // while the stall lasts has no wait of N, so FRAME + 80 bounds it. A second request decoded
    // before the first stall packet's last beat gets its packet within 69 cycles of that beat.
    localparam int STALL_BOUND = STALL_CYCLES + FRAME_CYCLES + 80;
    localparam int ANSWER_BOUND = FRAME_CYCLES + 80;
    localparam int SECOND_BOUND = 69;

    // Send a set every frame plus eight clk_core cycles, so that at most one whole set waits
    localparam int SET_GAP_FE = FRAME_CYCLES / 2 + 4;

    // wait for surplus packets well beyond one stall bound
    localparam int QUIET_CYCLES = 2 * STALL_CYCLES + 200;
    localparam int PACKET_TIMEOUT = 3 * STALL_CYCLES;

    // ports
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

    // The design takes its lane count from the build's define, as a netlist has no parameters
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

    // clocks
    bit clocks_run = 1'b0;

    initial begin
        wait (clocks_run);
        forever begin
            #6.666 clk_core = 1'b1;
            #6.667 clk_core = 1'b0;
        end
    end

    // clk_fe runs at half the rate, 3.1 ns off the core edges
    initial begin
        wait (clocks_run);
        #3.1;
        forever begin
            #13.333 clk_fe = 1'b1;
            #13.333 clk_fe = 1'b0;
        end
    end

    longint core_cycle = 0;

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
    end

    // verdict
    int    check_errors = 0;
    bit    stopped = 1'b0;
    string first_failure = "";

    // errors by kind, so that a run with several faults shows each
    string error_kinds[9] = '{"count", "header", "bound", "early", "length", "contiguous", "channel", "weights", "stream"};
    int    errors_of[string];

    function automatic void show_errors();
        string text = "";
        foreach (error_kinds[i]) begin
            if (i > 0) begin
                text = {text, ", "};
            end
            text = {text, $sformatf("%s %0d", error_kinds[i], errors_of.exists(error_kinds[i]) ? errors_of[error_kinds[i]] : 0)};
        end
        $display("stall_readback_tb: check errors: %s", text);
    endfunction

    function automatic void finish_fail(string reason);
        if (!stopped) begin
            stopped = 1'b1;
            show_errors();
            $display("STALL_READBACK FAIL %s", reason);
            $display("BENCH FAIL");
            $fatal(1, "stall_readback_tb: %s", reason);
        end
    endfunction

    function automatic void check_error(string kind, string message);
        check_errors++;
        errors_of[kind] = errors_of.exists(kind) ? errors_of[kind] + 1 : 1;
        if (first_failure == "") begin
            first_failure = {"check: ", message};
        end
        if (check_errors <= REPORTED_ERRORS) begin
            $display("stall_readback_tb: check error at %0.0f ns: %s", $realtime, message);
        end
        if (check_errors >= STOP_ERRORS) begin
            finish_fail({first_failure, $sformatf(", %0d check errors", check_errors)});
        end
    endfunction

    // input beats
    longint taken_cycle = 0;
    longint last_sample_cycle = 0;
    int     total_sets = 0;

    // Offer a beat from a falling edge of clk_fe and hold it until a rising edge takes it
    task automatic put_beat(logic [31:0] data, logic [2:0] user, logic last);
        @(negedge clk_fe);
        s_axis_tdata = data;
        s_axis_tuser = user;
        s_axis_tlast = last;
        s_axis_tvalid = 1'b1;
        while (s_axis_tready !== 1'b1) begin
            @(negedge clk_fe);
        end
        @(posedge clk_fe);
        taken_cycle = core_cycle;
        #1.0;
        s_axis_tvalid = 1'b0;
    endtask

    // any valid samples do, so a fixed pattern of each set's number and channel
    function automatic logic [31:0] sample(int set, int channel);
        logic [15:0] i_part = 16'((((set * 37 + channel * 101) % 256) - 128) * 64);
        logic [15:0] q_part = 16'((((set * 53 + channel * 29) % 256) - 128) * 64);
        return {q_part, i_part};
    endfunction

    task automatic send_sets(int count);
        for (int s = 0; s < count; s++) begin
            for (int c = 0; c < 4; c++) begin
                put_beat(sample(total_sets, c), {1'b0, 2'(c)}, 1'b0);
            end
            total_sets++;
            last_sample_cycle = taken_cycle;
            repeat (SET_GAP_FE - 4) @(negedge clk_fe);
        end
    endtask

    task automatic send_request(int channel, output longint request_cycle);
        put_beat({OPCODE_READBACK, 22'd0, 2'(channel)}, 3'b100, 1'b1);
        request_cycle = taken_cycle;
    endtask

    // load a triangle prototype, h[i] = 64 min(i + 1, 128 - i)
    task automatic load_prototype();
        put_beat({OPCODE_COEFFICIENTS, 24'd0}, 3'b100, 1'b0);
        for (int i = 0; i < 128; i++) begin
            put_beat(32'(64 * ((i + 1 < 128 - i) ? i + 1 : 128 - i)), 3'b100, 1'(i == 127));
        end
    endtask

    // output stream
    logic [31:0] packet_headers[$];
    logic [31:0] packet_words[$];
    longint      packet_ends[$];
    int          packets_taken = 0;
    logic [31:0] building[$];
    longint      building_cycle = 0;
    bit          channel_reported = 1'b0;
    int          sample_position = 0;
    int          sample_beats = 0;
    int          headers_seen = 0;
    longint      last_header_cycle = 0;

    task automatic take_readback();
        if (building.size() == 0) begin
            if (sample_position != 0) begin
                check_error("contiguous", $sformatf("readback header %08h inside a sample set, after channel %0d",
                                                    m_axis_tdata, sample_position - 1));
            end
        end else if (core_cycle != building_cycle + 1) begin
            check_error("contiguous", $sformatf("readback beat %0d of packet %08h %0d cycles after the beat before it, not contiguous",
                                                building.size(), building[0], core_cycle - building_cycle));
        end
        if (building.size() == 0) begin
            channel_reported = 1'b0;
            headers_seen++;
            last_header_cycle = core_cycle;
        end
        building.push_back(m_axis_tdata);
        building_cycle = core_cycle;
        if (m_axis_tuser[1:0] != building[0][17:16] && !channel_reported) begin
            channel_reported = 1'b1;
            check_error("channel", $sformatf("readback beat %0d of packet %08h has channel %0d in tuser",
                                             building.size() - 1, building[0], m_axis_tuser[1:0]));
        end
        if (m_axis_tlast || building.size() == READBACK_BEATS) begin
            if (building.size() != READBACK_BEATS || !m_axis_tlast) begin
                check_error("length", $sformatf("readback packet %08h of %0d beats with tlast %0d on its last",
                                                building[0], building.size(), m_axis_tlast));
            end
            packet_headers.push_back(building[0]);
            foreach (building[i]) begin
                packet_words.push_back(building[i]);
            end
            for (int i = building.size(); i < READBACK_BEATS; i++) begin
                packet_words.push_back('x);
            end
            packet_ends.push_back(core_cycle);
            $display("stall_readback_tb: %0.0f ns: packet %08h, last beat in cycle %0d", $realtime, building[0], core_cycle);
            building.delete();
        end
    endtask

    task automatic take_sample();
        if (building.size() != 0) begin
            check_error("contiguous", $sformatf("sample beat of channel %0d after beat %0d of readback packet %08h",
                                                m_axis_tuser[1:0], building.size() - 1, building[0]));
            building.delete();
        end
        if (m_axis_tuser[1:0] != 2'(sample_position) || m_axis_tlast != (sample_position == 3)) begin
            check_error("stream", $sformatf("sample beat of channel %0d with tlast %0d where channel %0d was due",
                                            m_axis_tuser[1:0], m_axis_tlast, sample_position));
        end
        sample_position = (sample_position + 1) % 4;
        sample_beats++;
    endtask

    always @(posedge clk_core) begin
        if (rst_core_n !== 1'b1) begin
            sample_position = 0;
            building.delete();
        end else if (m_axis_tvalid !== 1'b0) begin
            if ($isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata})) begin
                check_error("stream", $sformatf("output with unknown bits, tvalid %b tuser %b tlast %b tdata %h",
                                                m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata));
            end else if (m_axis_tuser[2]) begin
                take_readback();
            end else begin
                take_sample();
            end
        end
    end

    // resets
    // Pull both pins low together for 20 ns, clear of the clock edges
    task automatic reset_both();
        @(negedge clk_core);
        #1.7;
        rst_core_n = 1'b0;
        rst_fe_n = 1'b0;
        #20.0;
        rst_core_n = 1'b1;
        rst_fe_n = 1'b1;
        total_sets = 0;
        packet_headers.delete();
        packet_words.delete();
        packet_ends.delete();
        packets_taken = 0;

        // wait out the sweep
        repeat (8 * FRAME_CYCLES + 8) @(posedge clk_core);
        while (s_axis_tready !== 1'b1) begin
            @(posedge clk_core);
        end
    endtask

    // Pulse rst_fe_n alone, offset_ns after a clk_core edge
    task automatic pulse_front_end(real width_ns, real offset_ns);
        @(posedge clk_core);
        #(offset_ns);
        rst_fe_n = 1'b0;
        #(width_ns);
        rst_fe_n = 1'b1;
    endtask

    task automatic wait_cycle(longint cycle);
        while (core_cycle < cycle) begin
            @(posedge clk_core);
        end
    endtask

    // expected headers
    function automatic logic [31:0] normal_header(int channel, int block);
        return {OPCODE_READBACK, 1'b0, 2'b00, 3'd0, 2'(channel), 16'(block)};
    endfunction

    // Every set sent has had its frame. The last, frame S - 1, equalizes data block
    // (S - 1) div 8 - 2, and S mod 8 frames of its block have run.
    function automatic logic [31:0] stall_header(int channel);
        return {OPCODE_READBACK, 1'b1, 2'b00, 3'(total_sets % 8), 2'(channel), 16'((total_sets - 1) / 8 - 2)};
    endfunction

    // figures of the case
    int     points = 0;
    int     packets_checked = 0;
    int     timed = 0;
    int     shortest = 0;
    int     longest = 0;
    int     packet_cycles = 0;
    string  figures[$];

    function automatic void time_packet(int cycles);
        if (timed == 0 || cycles < shortest) begin
            shortest = cycles;
        end
        if (timed == 0 || cycles > longest) begin
            longest = cycles;
        end
        timed++;
    endfunction

    // Take the next packet and hold it to the header, the bounds and, on the reference channel
    // (channel 0, as no reference packet is sent), unity weights. A stall begins no earlier than
    // N cycles after the last sample beat, so earliest_cycle is that or 0 where it does not apply.
    task automatic expect_packet(string label, logic [31:0] header, longint from_cycle, int bound, string from_what,
                                 longint earliest_cycle);
        longint deadline = from_cycle + PACKET_TIMEOUT;
        int     cycles;
        int     p;
        while (packets_taken == packet_headers.size() && core_cycle < deadline) begin
            @(posedge clk_core);
        end
        if (packets_taken == packet_headers.size()) begin
            check_error("count", $sformatf("%s: no packet within %0d cycles of %s, %08h expected", label, PACKET_TIMEOUT,
                                           from_what, header));
            return;
        end
        p = packets_taken++;
        packets_checked++;
        cycles = int'(packet_ends[p] - from_cycle);
        packet_cycles = cycles;
        $display("stall_readback_tb: %s: packet %08h, last beat %0d cycles after %s (bound %0d)",
                 label, packet_headers[p], cycles, from_what, bound);
        if (packet_headers[p] !== header) begin
            check_error("header", $sformatf("%s: packet header %08h, %08h expected", label, packet_headers[p], header));
        end
        time_packet(cycles);
        if (packet_ends[p] < earliest_cycle) begin
            check_error("early", $sformatf("%s: packet %08h leaves %0d cycles after the last sample beat, before the stall time of %0d",
                                           label, packet_headers[p], packet_ends[p] - last_sample_cycle, STALL_CYCLES));
        end
        if (bound > 0) begin
            if (cycles > bound) begin
                check_error("bound", $sformatf("%s: packet %08h leaves %0d cycles after %s, over the bound of %0d",
                                               label, packet_headers[p], cycles, from_what, bound));
            end
        end
        if (header[17:16] == 2'd0) begin
            for (int k = 0; k < 16; k++) begin
                if (packet_words[READBACK_BEATS * p + 1 + 2 * k] !== UNITY_W0 ||
                    packet_words[READBACK_BEATS * p + 2 + 2 * k] !== 32'h0) begin
                    check_error("weights", $sformatf("%s: reference channel 0 reads back %08h, %08h in subband %0d, not w0 = 1, w1 = 0",
                                                     label, packet_words[READBACK_BEATS * p + 1 + 2 * k],
                                                     packet_words[READBACK_BEATS * p + 2 + 2 * k], k));
                    break;
                end
            end
        end
    endtask

    // no packet for some cycles
    task automatic expect_quiet(string label, int cycles);
        longint end_cycle = core_cycle + cycles;
        wait_cycle(end_cycle);
        while (packets_taken < packet_headers.size()) begin
            check_error("count", $sformatf("%s: surplus packet %08h, last beat in cycle %0d", label,
                                           packet_headers[packets_taken], packet_ends[packets_taken]));
            packets_taken++;
        end
    endtask

    // cases

    // A second request while the first is pending, then the input stops: one stall packet
    task automatic case_ignored_in_stall();
        longint request_cycle;
        send_sets(164);
        send_request(1, request_cycle);
        send_sets(7);
        send_request(2, request_cycle);
        send_sets(5);
        $display("stall_readback_tb: requests for channel 1 after set 163 and channel 2 after set 170, input stopped after set %0d",
                 total_sets - 1);
        points++;
        expect_packet("ignored_in_stall", stall_header(1), last_sample_cycle, STALL_BOUND, "the last input beat",
                      last_sample_cycle + STALL_CYCLES);
        expect_quiet("ignored_in_stall", QUIET_CYCLES);
    endtask

    // The same requests with sets going on: the normal packet of channel 1 alone
    task automatic case_ignored_flowing();
        longint request_cycle;
        longint second_cycle;
        int     block;
        send_sets(164);
        send_request(1, request_cycle);
        block = (total_sets + 7) / 8;
        send_sets(7);
        send_request(2, second_cycle);
        send_sets(8 * block + 23 + 8 - total_sets + 1);
        $display("stall_readback_tb: requests for channel 1 after set 163 and channel 2 after set 170, sets to %0d",
                 total_sets - 1);
        points++;
        expect_packet("ignored_flowing", normal_header(1, block), request_cycle, 0, "the request", 0);
        expect_quiet("ignored_flowing", QUIET_CYCLES);
    endtask

    // Requests that meet a pending one after the input has stopped: one sent while the
    // starved count runs, and one sent during the first of two stall packets
    task automatic case_ignored_in_wait();
        longint request_cycle;
        longint first_end;
        int     block;
        int     headers_before;
        int     wait_figure;
        int     first_figure;

        // A taken at a block start, B in the wait
        send_sets(20);
        send_request(3, request_cycle);
        send_sets(5);
        wait_cycle(last_sample_cycle + 400);
        send_request(0, request_cycle);
        $display("stall_readback_tb: request for channel 3 after set 19, input stopped after set %0d, channel 0 requested 400 cycles later",
                 total_sets - 1);
        points++;
        expect_packet("ignored_in_wait, request in the wait", stall_header(3), last_sample_cycle, STALL_BOUND,
                      "the last input beat", last_sample_cycle + STALL_CYCLES);
        wait_figure = packet_cycles;
        expect_quiet("ignored_in_wait, request in the wait", STALL_BOUND);

        // A built in block T + 2 and B decoded after its first frame, so both are unanswered
        // when the stall begins inside that block
        send_sets(3);
        send_request(1, request_cycle);
        block = (total_sets + 7) / 8;
        send_sets(8 * block + 17 - total_sets);
        send_request(2, request_cycle);
        send_sets(2);
        $display("stall_readback_tb: request for channel 1 served in data block %0d, channel 2 after set %0d, input stopped after set %0d",
                 block, total_sets - 3, total_sets - 1);

        // C during the first stall packet, while B is pending
        headers_before = headers_seen;
        while (headers_seen == headers_before && core_cycle < last_sample_cycle + PACKET_TIMEOUT) begin
            @(posedge clk_core);
        end
        send_request(0, request_cycle);
        $display("stall_readback_tb: channel 0 requested %0d cycles after the first stall packet's header",
                 request_cycle - last_header_cycle);
        points += 2;
        expect_packet("ignored_in_wait, first of two", stall_header(1), last_sample_cycle, STALL_BOUND,
                      "the last input beat", last_sample_cycle + STALL_CYCLES);
        first_figure = packet_cycles;
        first_end = packets_taken > 0 ? packet_ends[packets_taken - 1] : core_cycle;
        expect_packet("ignored_in_wait, second of two", stall_header(2), first_end, SECOND_BOUND,
                      "the first packet's last beat", 0);
        expect_quiet("ignored_in_wait", QUIET_CYCLES);
        figures.push_back($sformatf("figure ignored_in_wait: last input beat to the stall packet's last beat %0d and %0d cycles, bound %0d; second packet %0d cycles after the first, bound %0d",
                                    wait_figure, first_figure, STALL_BOUND, packet_cycles, SECOND_BOUND));
    endtask

    // A front-end reset while the request waits for the stall. Reset times (cycles after the
    // request) and widths span 100 to 900 and 5 to 45 ns.
    task automatic case_marker_wait();
        int     delays[3] = '{100, 500, 900};
        real    widths[3] = '{5.0, 25.0, 45.0};
        longint request_cycle;
        int     channel;
        string  label;
        send_sets(24);
        for (int d = 0; d < 3; d++) begin
            for (int w = 0; w < 3; w++) begin
                channel = points % 4;
                send_sets(5 + points);
                send_request(channel, request_cycle);
                label = $sformatf("marker_wait point %0d (channel %0d, reset %0d cycles after the request for %0.1f ns)",
                                  points, channel, delays[d], widths[w]);
                wait_cycle(request_cycle + delays[d]);
                pulse_front_end(widths[w], 0.9 + 1.3 * points);
                points++;
                expect_packet(label, stall_header(channel), request_cycle, STALL_BOUND, "the request",
                              last_sample_cycle + STALL_CYCLES);
                expect_quiet(label, 200);
            end
        end
        expect_quiet("marker_wait", QUIET_CYCLES);
        figures.push_back($sformatf("figure marker_wait: request to the stall packet's last beat %0d to %0d cycles over %0d points, bound %0d",
                                    shortest, longest, timed, STALL_BOUND));
    endtask

    // Front-end resets while a stall lasts, each followed by a request: no new wait
    task automatic case_marker_stall();
        int     gaps[6] = '{20, 300, 700, 60, 1500, 150};
        real    widths[6] = '{5.0, 45.0, 25.0, 15.0, 35.0, 5.0};
        int     delays[6] = '{0, 40, 0, 300, 10, 100};
        longint request_cycle;
        longint packet_cycle;
        int     channel;
        string  label;
        send_sets(29);
        send_request(1, request_cycle);
        points++;
        expect_packet("marker_stall first", stall_header(1), request_cycle, STALL_BOUND, "the request",
                      last_sample_cycle + STALL_CYCLES);
        timed = 0;
        packet_cycle = packet_ends[packets_taken - 1];
        for (int p = 0; p < 6; p++) begin
            channel = (p + 2) % 4;
            wait_cycle(packet_cycle + gaps[p]);
            pulse_front_end(widths[p], 2.3 + 1.7 * p);
            repeat (delays[p]) @(posedge clk_core);
            send_request(channel, request_cycle);
            label = $sformatf("marker_stall point %0d (reset %0d cycles after the last packet for %0.1f ns, request %0d cycles later, channel %0d)",
                              p, gaps[p], widths[p], delays[p], channel);
            points++;
            expect_packet(label, stall_header(channel), request_cycle, ANSWER_BOUND, "the request", 0);
            if (packets_taken > 0) begin
                packet_cycle = packet_ends[packets_taken - 1];
            end
        end
        expect_quiet("marker_stall", QUIET_CYCLES);
        figures.push_back($sformatf("figure marker_stall: request to the stall packet's last beat %0d to %0d cycles over %0d points, bound %0d",
                                    shortest, longest, timed, ANSWER_BOUND));
    endtask

    // one case from a core reset and a prototype
    int    passes = 0;
    string summaries[$];

    task automatic run_case(string name);
        int errors_before = check_errors;
        points = 0;
        packets_checked = 0;
        sample_beats = 0;
        timed = 0;
        load_prototype();
        $display("stall_readback_tb: case %s", name);
        case (name)
            "ignored_in_stall": case_ignored_in_stall();
            "ignored_flowing": case_ignored_flowing();
            "ignored_in_wait": case_ignored_in_wait();
            "marker_wait": case_marker_wait();
            "marker_stall": case_marker_stall();
            default: finish_fail($sformatf("setup: no case %s", name));
        endcase
        if (name == "ignored_in_stall") begin
            figures.push_back($sformatf("figure %s: last input beat to the stall packet's last beat %0d cycles, bound %0d",
                                        name, longest, STALL_BOUND));
        end else if (name == "ignored_flowing") begin
            figures.push_back($sformatf("figure %s: first request to the packet's last beat %0d cycles, no bound",
                                        name, longest));
        end
        if (packets_checked != points || packets_taken != packet_headers.size()) begin
            check_error("count", $sformatf("case %s: %0d packets received, %0d checked, %0d expected", name,
                                           packet_headers.size(), packets_checked, points));
        end
        summaries.push_back($sformatf("case %s: %0d sets, %0d packets checked, %0d sample beats, %0d errors",
                                      name, total_sets, packets_checked, sample_beats, check_errors - errors_before));
        passes++;
    endtask

    // main
    initial begin : main
        string names;
        string list[$];
        int    start = 0;
        real   limit_ms;

        if (!$value$plusargs("case=%s", names)) begin
            finish_fail("setup: no +case=NAME given");
        end
        for (int i = 0; i <= names.len(); i++) begin
            if (i == names.len() || names.getc(i) == ",") begin
                if (i > start) begin
                    list.push_back(names.substr(start, i - 1));
                end
                start = i + 1;
            end
        end
        if (!$value$plusargs("limit_ms=%f", limit_ms)) begin
            limit_ms = 2.0 * list.size();
        end
        fork
            begin
                #(limit_ms * 1.0e6);
                finish_fail($sformatf("watchdog: time limit of %0.1f ms simulated reached", limit_ms));
            end
        join_none
        $display("stall_readback_tb: LANES = %0d, frame %0d cycles, N = %0d, stall bound %0d, answer bound %0d, cases %s",
                 LANES, FRAME_CYCLES, STALL_CYCLES, STALL_BOUND, ANSWER_BOUND, names);

        // power-on with both resets
        #1.0;
        rst_core_n = 1'b0;
        rst_fe_n = 1'b0;
        clocks_run = 1'b1;
        #60.0;

        foreach (list[i]) begin
            reset_both();
            run_case(list[i]);
        end

        foreach (figures[i]) begin
            $display("stall_readback_tb: %s", figures[i]);
        end
        foreach (summaries[i]) begin
            $display("stall_readback_tb: %s", summaries[i]);
        end
        if (passes != list.size()) begin
            finish_fail($sformatf("setup: %0d of %0d cases played", passes, list.size()));
        end else if (check_errors > 0) begin
            finish_fail({first_failure, $sformatf(", %0d check errors", check_errors)});
        end
        show_errors();
        $display("STALL_READBACK PASS");
        $display("BENCH PASS");
        $finish;
    end

endmodule
