// Channel hold testbench
module channel_hold_tb #(
`ifdef EQUALIZER_LANES
    parameter int LANES = `EQUALIZER_LANES
`else
    parameter int LANES = 2
`endif
);

    // beat as {tuser, tlast, tdata}
    typedef logic [35:0] beat_t;

    localparam int FRAME_CYCLES = 128 / LANES;
    localparam int BLOCK_CYCLES = 8 * FRAME_CYCLES;
    localparam int WATCHDOG_CYCLES = 200 * FRAME_CYCLES;
    localparam int READBACK_BEATS = 33;
    localparam int PROGRESS_SETS = 128;
    localparam int REPORTED_ERRORS = 8;
    localparam logic [31:0] UNITY_W0 = 32'h0000_4000;
    localparam logic [31:0] STALL_FLAG = 32'h0080_0000;

    // the setting opcodes that the hold timeline follows
    localparam logic [7:0] OPCODE_REFERENCE = 8'h03;
    localparam logic [7:0] OPCODE_HOLD = 8'h04;
    localparam logic [7:0] OPCODE_RESTART = 8'h05;
    localparam logic [7:0] OPCODE_CHANNEL_HOLD = 8'h08;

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
    real core_high_ns = 6.667;
    real core_low_ns = 6.666;
    bit  clocks_run = 1'b0;

    initial begin
        wait (clocks_run);
        forever begin
            #(core_low_ns) clk_core = 1'b1;
            #(core_high_ns) clk_core = 1'b0;
        end
    end

    // clk_fe runs at half the rate, 3.1 ns off the core edges
    initial begin
        wait (clocks_run);
        #3.1;
        forever begin
            #(core_low_ns + core_high_ns) clk_fe = 1'b1;
            #(core_low_ns + core_high_ns) clk_fe = 1'b0;
        end
    end

    longint core_cycle = 0;

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
    end

    // verdict
    int    compare_errors = 0;
    int    check_errors = 0;
    int    reported = 0;
    bit    stopped = 1'b0;
    string first_failure = "";

    function automatic void report(string kind, string message);
        if (first_failure == "") begin
            first_failure = {kind, ": ", message};
        end
        reported++;
        if (reported <= REPORTED_ERRORS) begin
            $display("channel_hold_tb: %s error at %0.0f ns: %s", kind, $realtime, message);
        end
    endfunction

    // With +spec_only a mismatch against the vectors is counted but judges nothing, so that
    // the checks from the specification are seen to act alone.
    bit spec_only = 1'b0;
    int compare_ignored = 0;

    function automatic void compare_error(string message);
        if (spec_only) begin
            compare_ignored++;
            return;
        end
        compare_errors++;
        report("compare", message);
    endfunction

    function automatic void check_error(string message);
        check_errors++;
        report("check", message);
    endfunction

    // Print the verdict once. A fail prints BENCH FAIL as well, which sign-off reads.
    function automatic void finish_fail(string reason);
        if (!stopped) begin
            stopped = 1'b1;
            $display("CHANNEL_HOLD FAIL %s", reason);
            $display("BENCH FAIL");
            $fatal(1, "channel_hold_tb: %s", reason);
        end
    endfunction

    // case files
    string cases_root = "eco/channel_hold/cases";
    string case_folder = "";
    string case_values[string];
    beat_t case_input[$];
    beat_t case_output[$];
    beat_t case_readback[$];

    function automatic string trim(string text);
        int first = 0;
        int last = text.len() - 1;
        while (first <= last && (text.getc(first) == " " || text.getc(first) == "\t")) begin
            first++;
        end
        while (last >= first && (text.getc(last) == " " || text.getc(last) == "\t" ||
                                 text.getc(last) == "\n" || text.getc(last) == "\r")) begin
            last--;
        end
        return (last < first) ? "" : text.substr(first, last);
    endfunction

    function automatic bit is_comment(string text);
        string line = trim(text);
        return line.len() == 0 || line.getc(0) == "#";
    endfunction

    function automatic void read_beats(string file, ref beat_t beats[$]);
        int          fd;
        string       line;
        logic [31:0] data;
        logic [3:0]  user;
        logic [3:0]  last;
        string       path = {case_folder, "/", file};
        beats.delete();
        fd = $fopen(path, "r");
        if (fd == 0) begin
            finish_fail($sformatf("setup: %s cannot be read", path));
            return;
        end
        while ($fgets(line, fd) != 0) begin
            if (is_comment(line)) begin
                continue;
            end
            if ($sscanf(line, "%h %h %h", data, user, last) != 3 || user > 7 || last > 1) begin
                finish_fail($sformatf("setup: %s: unreadable line '%s'", path, trim(line)));
                break;
            end
            beats.push_back({user[2:0], last[0], data});
        end
        $fclose(fd);
    endfunction

    function automatic void read_case_values();
        int    fd;
        int    split;
        string line;
        string path = {case_folder, "/case.txt"};
        case_values.delete();
        fd = $fopen(path, "r");
        if (fd == 0) begin
            finish_fail($sformatf("setup: %s cannot be read", path));
            return;
        end
        while ($fgets(line, fd) != 0) begin
            if (is_comment(line)) begin
                continue;
            end
            split = -1;
            for (int i = 0; i < line.len() && split < 0; i++) begin
                if (line.getc(i) == "=") begin
                    split = i;
                end
            end
            if (split <= 0) begin
                finish_fail($sformatf("setup: %s: unreadable line '%s'", path, trim(line)));
                break;
            end
            case_values[trim(line.substr(0, split - 1))] = trim(line.substr(split + 1, line.len() - 1));
        end
        $fclose(fd);
    endfunction

    function automatic int case_int(string key, int fallback);
        return case_values.exists(key) ? case_values[key].atoi() : fallback;
    endfunction

    function automatic string describe(beat_t beat);
        return $sformatf("%08h user %0d last %0d", beat[31:0], beat[35:33], beat[32]);
    endfunction

    // Hold timeline of the case, decoded from its input by the rules of the interface
    // specification: a packet acts on the first set whose channel 3 beat follows its last beat,
    // and a setting applies from data block ceil(n / 8).
    int         blocks = 0;
    int         stream_sets = 0;
    int         set_end_beat[$];
    int         reference_of[];
    bit         hold_of[];
    logic [3:0] bits_of[];
    bit         restart_of[];
    int         channel_hold_packets = 0;
    int         discarded_packets = 0;
    int         applied_blocks[$];

    function automatic void decode_timeline();
        int          expected_channel = -1;
        bit          packet_open = 1'b0;
        int          packet_beats = 0;
        logic [31:0] first_word = '0;
        int          event_block[$];
        logic [7:0]  event_opcode[$];
        logic [3:0]  event_value[$];
        int          reference = 0;
        bit          hold = 1'b0;
        logic [3:0]  bits = 4'h0;
        int          next_event = 0;

        stream_sets = 0;
        set_end_beat.delete();
        applied_blocks.delete();
        channel_hold_packets = 0;
        discarded_packets = 0;
        foreach (case_input[i]) begin
            beat_t beat = case_input[i];
            if (!beat[35]) begin
                int channel = int'(beat[34:33]);
                if (channel == 0) begin
                    expected_channel = 1;
                end else if (channel == expected_channel) begin
                    expected_channel = channel == 3 ? -1 : channel + 1;
                    if (channel == 3) begin
                        set_end_beat.push_back(i);
                        stream_sets++;
                    end
                end else begin
                    expected_channel = -1;
                end
                continue;
            end
            if (!packet_open) begin
                first_word = beat[31:0];
                packet_beats = 0;
            end
            packet_beats++;
            packet_open = !beat[32];
            if (packet_open) begin
                continue;
            end
            if (first_word[31:24] inside {OPCODE_REFERENCE, OPCODE_HOLD, OPCODE_RESTART, OPCODE_CHANNEL_HOLD}) begin
                if (packet_beats != 1) begin
                    discarded_packets++;
                    continue;
                end
                event_block.push_back((stream_sets + 7) / 8);
                event_opcode.push_back(first_word[31:24]);
                event_value.push_back(first_word[3:0]);
                if (first_word[31:24] == OPCODE_CHANNEL_HOLD) begin
                    channel_hold_packets++;
                    applied_blocks.push_back((stream_sets + 7) / 8);
                end
            end
        end

        // settings of every data block
        blocks = (stream_sets + 7) / 8;
        reference_of = new[blocks];
        hold_of = new[blocks];
        bits_of = new[blocks];
        restart_of = new[blocks];
        for (int t = 0; t < blocks; t++) begin
            restart_of[t] = t == 0;
            while (next_event < event_block.size() && event_block[next_event] <= t) begin
                case (event_opcode[next_event])
                    OPCODE_REFERENCE: reference = int'(event_value[next_event][1:0]);
                    OPCODE_HOLD: hold = event_value[next_event][0];
                    OPCODE_RESTART: restart_of[t] = 1'b1;
                    default: bits = event_value[next_event];
                endcase
                next_event++;
            end
            reference_of[t] = reference;
            hold_of[t] = hold;
            bits_of[t] = bits;
            if (t > 0 && reference_of[t] != reference_of[t - 1]) begin
                restart_of[t] = 1'b1;
            end
        end
    endfunction

    // pair of adapted channel k held in data block t
    function automatic bit held(int t, int k);
        int r = reference_of[t];
        return k != r && (hold_of[t] || bits_of[t][r] || bits_of[t][k]);
    endfunction

    // settings of the data blocks, one line for each run of equal settings
    function automatic string timeline_text();
        string text = "";
        int    from = 0;
        for (int t = 1; t <= blocks; t++) begin
            if (t == blocks || restart_of[t] || reference_of[t] != reference_of[from] ||
                hold_of[t] != hold_of[from] || bits_of[t] != bits_of[from]) begin
                text = {text, $sformatf("\n  data blocks %0d to %0d: reference %0d, hold %0d, channel hold %04b",
                                        from, t - 1, reference_of[from], hold_of[from], bits_of[from])};
                if (restart_of[from]) begin
                    text = {text, ", restart"};
                end
                from = t;
            end
        end
        return text;
    endfunction

    // Held blocks of each channel as case.txt gives them ("none", or spans "A to B, C to D"),
    // held against the blocks that the decoded stream holds
    function automatic void check_held_blocks(string name);
        for (int k = 0; k < 4; k++) begin
            string key = $sformatf("held_blocks_%0d", k);
            string text;
            string part;
            bit    listed[];
            int    start = 0;
            int    first;
            int    last;
            int    fields;
            if (!case_values.exists(key)) begin
                continue;
            end
            text = case_values[key];
            listed = new[blocks];
            for (int i = 0; i <= text.len() && text != "none"; i++) begin
                if (i < text.len() && text.getc(i) != ",") begin
                    continue;
                end
                part = trim(text.substr(start, i - 1));
                start = i + 1;
                fields = $sscanf(part, "%d to %d", first, last);
                if (fields == 1) begin
                    last = first;
                end else if (fields != 2) begin
                    finish_fail($sformatf("setup: case %s: unreadable %s = %s", name, key, text));
                end
                for (int t = first; t <= last && t < blocks; t++) begin
                    listed[t] = 1'b1;
                end
            end
            for (int t = 0; t < blocks; t++) begin
                if (listed[t] && !held(t, k)) begin
                    check_error($sformatf("case %s: case.txt gives %s = %s, the stream does not hold the pair of channel %0d in data block %0d",
                                          name, key, text, k, t));
                    break;
                end
                if (!listed[t] && held(t, k)) begin
                    check_error($sformatf("case %s: case.txt gives %s = %s, the stream holds the pair of channel %0d in data block %0d",
                                          name, key, text, k, t));
                    break;
                end
            end
        end
    endfunction

    // input driver
    beat_t source[$];
    int    source_taken = 0;
    int    total_accepted = 0;
    bit    driving = 1'b0;

    // Offer each beat from a falling edge of clk_fe. The ready output changes only on rising
    // edges, so a beat offered while it is high is taken at the next rising edge.
    initial forever begin
        @(negedge clk_fe);
        if (driving && source.size() > 0) begin
            s_axis_tdata = source[0][31:0];
            s_axis_tlast = source[0][32];
            s_axis_tuser = source[0][35:33];
            s_axis_tvalid = 1'b1;
            if (s_axis_tready === 1'b1) begin
                @(posedge clk_fe);
                void'(source.pop_front());
                source_taken++;
                total_accepted++;
            end
        end else begin
            s_axis_tvalid = 1'b0;
        end
    end

    task automatic wait_input_sent();
        while (source.size() > 0) begin
            @(posedge clk_core);
        end
        driving = 1'b0;
        @(negedge clk_fe);
        @(negedge clk_fe);
    endtask

    // expected output
    beat_t expect_samples[$];
    beat_t expect_readbacks[$];
    int    sample_index = 0;
    int    readback_index = 0;
    int    samples_checked = 0;
    int    readback_beats_checked = 0;
    bit    monitoring = 1'b0;

    // received readback packets, 33 words each
    logic [31:0] packet_words[$];
    logic [31:0] building[$];
    int          packets_received = 0;
    int          sample_position = 0;
    longint      last_activity = 0;

    task automatic take_sample(beat_t beat);
        beat_t expected;
        if (sample_position != int'(beat[34:33])) begin
            compare_error($sformatf("sample beat %s where channel %0d was due", describe(beat), sample_position));
        end
        sample_position = (sample_position + 1) % 4;
        if (expect_samples.size() == 0) begin
            compare_error($sformatf("surplus sample beat %s after %0d beats", describe(beat), sample_index));
            return;
        end
        expected = expect_samples.pop_front();
        if (beat !== expected) begin
            compare_error($sformatf("output.hex beat %0d (set %0d, channel %0d): expected %s, got %s", sample_index,
                                    sample_index / 4, sample_index % 4, describe(expected), describe(beat)));
        end
        sample_index++;
        samples_checked++;
        if (sample_index % (4 * PROGRESS_SETS) == 0) begin
            $display("channel_hold_tb: %0.0f ns: %0d input beats taken, %0d output sets checked, %0d readback packets",
                     $realtime, source_taken, sample_index / 4, packets_received);
        end
    endtask

    task automatic take_readback(beat_t beat);
        beat_t expected;
        if (sample_position != 0) begin
            compare_error($sformatf("readback beat %s inside a sample set", describe(beat)));
        end
        building.push_back(beat[31:0]);
        if (expect_readbacks.size() == 0) begin
            compare_error($sformatf("surplus readback beat %s", describe(beat)));
        end else begin
            expected = expect_readbacks.pop_front();
            if (beat !== expected) begin
                compare_error($sformatf("readback.hex beat %0d (packet %0d, beat %0d): expected %s, got %s",
                                        readback_index, readback_index / READBACK_BEATS,
                                        readback_index % READBACK_BEATS, describe(expected), describe(beat)));
            end
            readback_index++;
            readback_beats_checked++;
        end
        if (beat[32] || building.size() == READBACK_BEATS) begin
            if (building.size() != READBACK_BEATS || !beat[32]) begin
                compare_error($sformatf("readback packet of %0d beats with tlast %0d", building.size(), beat[32]));
            end else begin
                foreach (building[i]) begin
                    packet_words.push_back(building[i]);
                end
                packets_received++;
                $display("channel_hold_tb: %0.0f ns: readback packet %0d, channel %0d, data block %0d",
                         $realtime, packets_received, building[0][17:16], building[0][15:0]);
            end
            building.delete();
        end
    endtask

    beat_t output_beat;

    always @(posedge clk_core) begin
        output_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
        if (rst_core_n !== 1'b1) begin
            sample_position = 0;
            building.delete();
        end else if (monitoring && m_axis_tvalid !== 1'b0) begin
            last_activity = core_cycle;
            if ($isunknown(m_axis_tvalid) || $isunknown(output_beat)) begin
                compare_error($sformatf("output with unknown bits, tvalid %b, %s", m_axis_tvalid, describe(output_beat)));
            end else if (output_beat[35]) begin
                take_readback(output_beat);
            end else begin
                take_sample(output_beat);
            end
        end
        if (compare_errors + check_errors >= REPORTED_ERRORS) begin
            finish_fail({first_failure, $sformatf(", %0d errors", compare_errors + check_errors)});
        end
    end

    // Stop a run in which no beat moves for many frames, or that outruns its time
    int watched_taken = 0;

    always @(posedge clk_core) begin
        if (total_accepted != watched_taken) begin
            watched_taken = total_accepted;
            last_activity = core_cycle;
        end
        if (monitoring && core_cycle - last_activity > longint'(WATCHDOG_CYCLES)) begin
            finish_fail($sformatf("watchdog: no beat in or out for %0d clk_core cycles, %0d beats to send, %0d sample beats and %0d readback beats outstanding",
                                  WATCHDOG_CYCLES, source.size(), expect_samples.size(), expect_readbacks.size()));
        end
    end

    // resets
    // Both pins go low together for 20 ns, 1.7 ns after a clk_core edge, off every clock edge.
    task automatic reset_both();
        monitoring = 1'b0;
        driving = 1'b0;
        @(negedge clk_core);
        #1.7;
        rst_core_n = 1'b0;
        rst_fe_n = 1'b0;
        #20.0;
        rst_core_n = 1'b1;
        rst_fe_n = 1'b1;
        sample_position = 0;
        building.delete();

        // wait out the sweep
        repeat (BLOCK_CYCLES + 8) @(posedge clk_core);
        while (s_axis_tready !== 1'b1) begin
            @(posedge clk_core);
        end
        last_activity = core_cycle;
        monitoring = 1'b1;
    endtask

    // play beats and expect output
    task automatic play(ref beat_t beats[$], input int sample_beats, input int readback_beats, input bit whole);
        expect_samples = case_output[0:sample_beats - 1];
        expect_readbacks.delete();
        for (int i = 0; i < readback_beats; i++) begin
            expect_readbacks.push_back(case_readback[i]);
        end
        sample_index = 0;
        readback_index = 0;
        source = beats;
        source_taken = 0;
        driving = 1'b1;
        wait_input_sent();
        while (expect_samples.size() > 0 || (whole && expect_readbacks.size() > 0)) begin
            @(posedge clk_core);
        end

        // catch surplus beats
        repeat (6 * FRAME_CYCLES + 8) @(posedge clk_core);
    endtask

    // Model-free checks on the readback packets of one pass, from the specification alone. A
    // packet returns the weights used for its data block: after the updates from earlier blocks.
    int checks_reference = 0;
    int checks_initial = 0;
    int checks_held = 0;
    int checks_adapting = 0;
    int checks_released = 0;
    int held_pairs = 0;

    function automatic bit unity(int p);
        for (int k = 0; k < 16; k++) begin
            if (packet_words[33 * p + 1 + 2 * k] !== UNITY_W0 || packet_words[33 * p + 2 + 2 * k] !== 32'h0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic bit same_weights(int p, int q);
        for (int i = 1; i < READBACK_BEATS; i++) begin
            if (packet_words[33 * p + i] !== packet_words[33 * q + i]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic void check_packets();
        int packets = packet_words.size() / READBACK_BEATS;
        int previous[4] = '{-1, -1, -1, -1};

        // pairs held in the case at all
        held_pairs = 0;
        for (int t = 0; t < blocks; t++) begin
            for (int k = 0; k < 4; k++) begin
                held_pairs += int'(held(t, k));
            end
        end

        for (int p = 0; p < packets; p++) begin
            logic [31:0] header = packet_words[33 * p];
            int          k = int'(header[17:16]);
            int          b = int'(header[15:0]);
            int          last_restart = b;
            bit          held_since = 1'b1;
            if (header[31:24] != 8'h06 || (header & STALL_FLAG) != 0 || b >= blocks) begin
                check_error($sformatf("readback packet %0d: header %08h is not a normal packet of a block of the case", p, header));
                continue;
            end

            // the reference returns unity taps
            if (k == reference_of[b]) begin
                checks_reference++;
                if (!unity(p)) begin
                    check_error($sformatf("readback of channel %0d, the reference of data block %0d, is not w0 = 1, w1 = 0", k, b));
                end
                previous[k] = -1;
                continue;
            end

            // held from the last restart on: still the initial weights
            while (!restart_of[last_restart]) begin
                last_restart--;
            end
            for (int t = last_restart; t < b; t++) begin
                held_since &= held(t, k);
            end
            if (held_since) begin
                checks_initial++;
                if (!unity(p)) begin
                    check_error($sformatf("channel %0d, held since the restart at data block %0d, reads back other weights than w0 = 1, w1 = 0 at data block %0d",
                                          k, last_restart, b));
                end
            end

            // against the channel's previous packet, with no restart between
            if (previous[k] >= 0) begin
                int q = previous[k];
                int a = int'(packet_words[33 * q][15:0]);
                bit restarted = 1'b0;
                int held_blocks = 0;
                for (int t = a + 1; t <= b; t++) begin
                    restarted |= restart_of[t];
                end
                for (int t = a; t < b; t++) begin
                    held_blocks += int'(held(t, k));
                end
                if (!restarted && a < b && held_blocks == b - a) begin
                    checks_held++;
                    if (!same_weights(p, q)) begin
                        check_error($sformatf("channel %0d held in data blocks %0d to %0d, but its weights changed between the readbacks of blocks %0d and %0d",
                                              k, a, b - 1, a, b));
                    end
                end else if (!restarted && a < b) begin
                    if (held_blocks > 0) begin
                        checks_released++;
                    end else begin
                        checks_adapting++;
                    end
                    if (same_weights(p, q)) begin
                        check_error($sformatf("channel %0d adapts in %0d of data blocks %0d to %0d, but its weights read back at blocks %0d and %0d are equal",
                                              k, b - a - held_blocks, a, b - 1, a, b));
                    end
                end
            end
            previous[k] = p;
        end
    endfunction

    // one case
    int     passes = 0;
    string  summaries[$];

    task automatic run_case(string name, bit reset_in_hold);
        int     reset_set = -1;
        int     first_held = -1;
        int     last_held = -1;
        int     samples_before = samples_checked;
        int     beats_before = readback_beats_checked;
        int     errors_before = compare_errors + check_errors;
        int     held_checks_before = checks_held + checks_initial;
        int     sets_expected;
        string  applied = "";
        string  note = "";
        beat_t  prefix[$];

        case_folder = {cases_root, "/", name};
        read_beats("input.hex", case_input);
        read_beats("output.hex", case_output);
        read_beats("readback.hex", case_readback);
        read_case_values();
        decode_timeline();
        sets_expected = case_int("sets", -1);
        foreach (applied_blocks[i]) begin
            applied = {applied, $sformatf(" %0d", applied_blocks[i])};
        end
        $display("channel_hold_tb: case %s: %0d input beats, %0d sets, %0d data blocks, %0d output beats, %0d readback packets",
                 name, case_input.size(), stream_sets, blocks, case_output.size(), case_readback.size() / READBACK_BEATS);
        $display("channel_hold_tb: case %s: %0d channel hold packets, applied at data blocks%s; %0d one-beat setting packets of other length discarded; timeline:%s",
                 name, channel_hold_packets, applied, discarded_packets, timeline_text());

        // the case's own figures against the decoded stream
        if (sets_expected != stream_sets || case_output.size() != 4 * stream_sets) begin
            finish_fail($sformatf("setup: case %s gives %0d sets and %0d output beats, its input holds %0d sets",
                                  name, sets_expected, case_output.size(), stream_sets));
        end
        if (case_readback.size() % READBACK_BEATS != 0 ||
            case_int("readback_packets", -1) != case_readback.size() / READBACK_BEATS) begin
            finish_fail($sformatf("setup: case %s: %0d readback beats for %0d packets", name, case_readback.size(),
                                  case_int("readback_packets", -1)));
        end
        if (case_values.exists("applied_block") && applied_blocks.size() > 0 &&
            case_int("applied_block", -1) != applied_blocks[0] && case_int("applied_block", -1) != applied_blocks[$]) begin
            check_error($sformatf("case %s: case.txt gives applied_block %0d, the stream applies its channel hold packets at data blocks%s",
                                  name, case_int("applied_block", -1), applied));
        end

        check_held_blocks(name);

        // Reset both domains while channel hold bits stand in every stage, then play the whole
        // case again: a stage register without its reset carries the bits past the reset.
        if (reset_in_hold) begin
            for (int t = 0; t < blocks && first_held < 0; t++) begin
                if (bits_of[t] != 4'h0) begin
                    first_held = t;
                end
            end
            if (first_held < 0) begin
                finish_fail($sformatf("setup: case %s sets no channel hold bit, so a reset in a hold cannot be placed", name));
            end
            last_held = first_held;
            while (last_held + 1 < blocks && bits_of[last_held + 1] != 4'h0) begin
                last_held++;
            end
            reset_set = 8 * (first_held + 3 < last_held ? first_held + 3 : last_held) + 4;
            void'($value$plusargs("reset_set=%d", reset_set));
            if (reset_set >= stream_sets) begin
                reset_set = stream_sets - 1;
            end
            prefix = case_input[0:set_end_beat[reset_set]];
            $display("channel_hold_tb: case %s: playing sets 0 to %0d, bits %04b set since data block %0d, then a reset of both domains",
                     name, reset_set, bits_of[reset_set / 8], first_held);
            play(prefix, 4 * (reset_set + 1), case_readback.size(), 1'b0);
            $display("channel_hold_tb: case %s: %0d sample beats and %0d readback packets checked before the reset",
                     name, sample_index, readback_index / READBACK_BEATS);
            expect_readbacks.delete();
            reset_both();
        end

        // the whole case
        packet_words.delete();
        play(case_input, case_output.size(), case_readback.size(), 1'b1);
        if (sample_index != case_output.size() || readback_index != case_readback.size()) begin
            compare_error($sformatf("case %s: %0d of %0d sample beats and %0d of %0d readback beats received",
                                    name, sample_index, case_output.size(), readback_index, case_readback.size()));
        end
        check_packets();
        if (held_pairs > 0 && checks_held + checks_initial == held_checks_before) begin
            check_error($sformatf("case %s holds pairs in %0d pair-blocks, but no readback shows a held channel", name, held_pairs));
        end
        if (reset_in_hold) begin
            note = $sformatf(", with a reset after set %0d", reset_set);
        end
        summaries.push_back($sformatf("case %s: %0d sets, %0d sample beats and %0d readback packets compared%s, %0d errors",
                                      name, stream_sets, samples_checked - samples_before,
                                      (readback_beats_checked - beats_before) / READBACK_BEATS, note,
                                      compare_errors + check_errors - errors_before));
        passes++;
    endtask

    // main
    initial begin : main
        real   period;
        string names;
        string list[$];
        int    start = 0;
        real   limit_ms;

        if (!$value$plusargs("period_ns=%f", period)) begin
            period = 13.333;
        end
        core_high_ns = $rtoi(period * 500.0) / 1000.0;
        core_low_ns = period - core_high_ns;
        void'($value$plusargs("cases=%s", cases_root));
        spec_only = $test$plusargs("spec_only");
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
            limit_ms = 10.0 * (128 / LANES / 32) * list.size();
        end
        fork
            begin
                #(limit_ms * 1.0e6);
                finish_fail($sformatf("watchdog: time limit of %0.1f ms simulated reached", limit_ms));
            end
        join_none
        $display("channel_hold_tb: LANES = %0d, clk_core %0.3f ns, cases %s from %s", LANES, period, names, cases_root);

        // power-on with both resets
        #1.0;
        rst_core_n = 1'b0;
        rst_fe_n = 1'b0;
        clocks_run = 1'b1;
        #60.0;
        reset_both();

        foreach (list[i]) begin
            if (i > 0) begin
                reset_both();
            end
            run_case(list[i], $test$plusargs("reset_in_hold"));
        end

        $display("channel_hold_tb: spec checks: %0d reference readbacks at unity, %0d held since a restart at unity, %0d held spans unchanged, %0d spans with a release changed, %0d adapting spans changed",
                 checks_reference, checks_initial, checks_held, checks_released, checks_adapting);
        foreach (summaries[i]) begin
            $display("channel_hold_tb: %s", summaries[i]);
        end
        if (spec_only) begin
            $display("channel_hold_tb: vectors not judged (+spec_only), %0d beats differed from them", compare_ignored);
        end
        if (passes != list.size()) begin
            finish_fail($sformatf("setup: %0d of %0d cases played", passes, list.size()));
        end else if (compare_errors > 0) begin
            finish_fail({first_failure, $sformatf(", %0d compare and %0d check errors", compare_errors, check_errors)});
        end else if (check_errors > 0) begin
            finish_fail({first_failure, $sformatf(", %0d check errors", check_errors)});
        end
        $display("CHANNEL_HOLD PASS");
        $display("BENCH PASS");
        $finish;
    end

endmodule
