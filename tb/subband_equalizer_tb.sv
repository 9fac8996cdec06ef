// Subband equalizer testbench
module subband_equalizer_tb #(
    parameter int LANES = 2
);

    // beat as {tuser, tlast, tdata}
    typedef logic [35:0] beat_t;

    // frame and block lengths of the lane count
    localparam int FRAME_CYCLES = 128 / LANES;
    localparam int FRAME_FE_CYCLES = FRAME_CYCLES / 2;
    localparam int FRAME_SCALE = FRAME_CYCLES / 32;
    localparam int BLOCK_CYCLES = 8 * FRAME_CYCLES;
    localparam int SWEEP_CYCLES = BLOCK_CYCLES;
    localparam int WATCHDOG_CYCLES = 1000 * FRAME_CYCLES;
    localparam int READBACK_BEATS = 33;
    localparam int PROGRESS_SETS = 2048;

    localparam int PACE_FAST = 0;
    localparam int PACE_FRAME = 1;
    localparam int PACE_RANDOM = 2;

    localparam int READY_ALWAYS = 0;
    localparam int READY_PATTERN = 1;
    localparam int READY_STALL = 2;

    // Readback during an input stall. A stall begins after STALL_CYCLES
    // starved cycles with a request pending. A pause of the input clears that
    // time by QUIET_MARGIN either way, which covers the crossing of a beat to
    // the core, the frame decision and the driver's alignment to clk_fe. A
    // request sent just before a pause is decoded only after the frame in
    // flight, so a long pause adds a frame. A resume pause does not, and
    // suits only a request pending before the last set of the pause.
    localparam int STALL_CYCLES = 1024;
    localparam int QUIET_MARGIN = 16;
    localparam int PAUSE_SHORT = 0;
    localparam int PAUSE_LONG = 1;
    localparam int PAUSE_RESUME = 2;
    localparam logic [31:0] STALL_FLAG = 32'h0080_0000;

    localparam int RESET_FE = 0;
    localparam int RESET_CORE = 1;
    localparam int RESET_BOTH = 2;

    // ports
    logic        clk_core = 1'b0;
    logic        clk_fe = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        rst_fe_n = 1'b1;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = 8'h00;
    logic [31:0] s_axis_tdata = 32'h0;
    logic [2:0]  s_axis_tuser = 3'h0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [31:0] m_axis_tdata;
    logic [2:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;

    // The gate-level and mutant runs of sign-off build the design as a
    // netlist without parameters, at the lane count of record. The lane count
    // is therefore handed to the design only where the build defines
    // SET_DESIGN_LANES, as scripts/run_bench.py does.
`ifdef SET_DESIGN_LANES
    subband_equalizer #(
        .LANES (LANES)
    ) dut (
`else
    subband_equalizer dut (
`endif
        .clk_core      (clk_core),
        .clk_fe        (clk_fe),
        .rst_core_n    (rst_core_n),
        .rst_fe_n      (rst_fe_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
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
        .m_axis_tready (m_axis_tready)
    );

    // run settings
    string test_name = "workload";
    string case_name = "";
    int    pacing = PACE_FAST;
    int    ready_mode = READY_ALWAYS;
    bit    stretch_fe = 1'b0;
    int    seed = 1;

    // clocks
    real     core_period_ns = 13.333;
    int      core_high_ps = 6666;
    int      core_low_ps = 6667;
    int      fe_high_ps = 13333;
    int      fe_low_ps = 13334;
    int      fe_phase_ps = 3100;
    int      fe_stretch_ps = 0;
    realtime core_next_edge = 0.0;
    realtime fe_next_edge = 0.0;

    task automatic run_core_clock();
        forever begin
            core_next_edge = $realtime + core_low_ps / 1000.0;
            #(core_low_ps / 1000.0);
            clk_core = 1'b1;
            core_next_edge = $realtime + core_high_ps / 1000.0;
            #(core_high_ps / 1000.0);
            clk_core = 1'b0;
        end
    endtask

    // A stretch lengthens one low phase of clk_fe, which moves its phase
    // against clk_core for the rest of the run.
    task automatic run_fe_clock();
        int low_ps;
        fe_next_edge = $realtime + fe_phase_ps / 1000.0;
        #(fe_phase_ps / 1000.0);
        forever begin
            clk_fe = 1'b1;
            fe_next_edge = $realtime + fe_high_ps / 1000.0;
            #(fe_high_ps / 1000.0);
            clk_fe = 1'b0;
            low_ps = fe_low_ps + fe_stretch_ps;
            fe_stretch_ps = 0;
            fe_next_edge = $realtime + low_ps / 1000.0;
            #(low_ps / 1000.0);
        end
    endtask

    // pseudo-random numbers independent of the simulator's seed
    int unsigned driver_random = 32'h2545_f491;
    int unsigned ready_random = 32'h9e37_79b9;

    function automatic int unsigned next_random(inout int unsigned state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    // case files
    beat_t case_input[$];
    beat_t case_output[$];
    beat_t case_readback[$];
    beat_t case_input_after[$];
    beat_t case_output_after[$];
    beat_t case_readback_after[$];
    int    case_pause_beat[$];
    int    case_pause_kind[$];
    int    case_pause_extra[$];
    string case_readback_name = "readback.hex";
    string case_values[string];
    string case_folder = "";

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
        if (line.len() == 0) begin
            return 1'b1;
        end
        if (line.getc(0) == "#") begin
            return 1'b1;
        end
        return line.len() >= 2 && line.substr(0, 1) == "//";
    endfunction

    function automatic int read_beats(string path, ref beat_t beats[$]);
        int          fd;
        int          fields;
        string       line;
        logic [31:0] data;
        logic [3:0]  user;
        logic [3:0]  last;
        beats.delete();
        fd = $fopen(path, "r");
        if (fd == 0) begin
            return -1;
        end
        while ($fgets(line, fd) != 0) begin
            if (is_comment(line)) begin
                continue;
            end
            fields = $sscanf(line, "%h %h %h", data, user, last);
            if (fields != 3 || user > 7 || last > 1) begin
                finish_fail($sformatf("%s: unreadable line '%s'", path, trim(line)));
                break;
            end
            beats.push_back({user[2:0], last[0], data});
        end
        $fclose(fd);
        return beats.size();
    endfunction

    function automatic void read_case_values(string path);
        int    fd;
        int    split;
        string line;
        case_values.delete();
        fd = $fopen(path, "r");
        if (fd == 0) begin
            return;
        end
        while ($fgets(line, fd) != 0) begin
            if (is_comment(line)) begin
                continue;
            end
            split = -1;
            for (int i = 0; i < line.len(); i++) begin
                if (split < 0 && line.getc(i) == "=") begin
                    split = i;
                end
            end
            if (split > 0) begin
                case_values[trim(line.substr(0, split - 1))] = trim(line.substr(split + 1, line.len() - 1));
            end
        end
        $fclose(fd);
    endfunction

    function automatic int case_int(string key, int fallback);
        return case_values.exists(key) ? case_values[key].atoi() : fallback;
    endfunction

    function automatic real case_real(string key, real fallback);
        return case_values.exists(key) ? case_values[key].atoreal() : fallback;
    endfunction

    function automatic void require_beats(string file, ref beat_t beats[$]);
        if (read_beats({case_folder, "/", file}, beats) < 0) begin
            finish_fail($sformatf("%s/%s cannot be read", case_folder, file));
        end
    endfunction

    // pauses of the input, one line each: beat index, short, long or resume, extra cycles
    function automatic void read_pauses(string path);
        int    fd;
        int    beat;
        int    extra;
        string quiet;
        string line;
        case_pause_beat.delete();
        case_pause_kind.delete();
        case_pause_extra.delete();
        fd = $fopen(path, "r");
        if (fd == 0) begin
            return;
        end
        while ($fgets(line, fd) != 0) begin
            if (is_comment(line)) begin
                continue;
            end
            if ($sscanf(line, "%d %s %d", beat, quiet, extra) != 3 ||
                (quiet != "short" && quiet != "long" && quiet != "resume")) begin
                finish_fail($sformatf("%s: unreadable line '%s'", path, trim(line)));
                break;
            end
            case_pause_beat.push_back(beat);
            case_pause_kind.push_back(quiet == "short" ? PAUSE_SHORT : quiet == "long" ? PAUSE_LONG : PAUSE_RESUME);
            case_pause_extra.push_back(extra);
        end
        $fclose(fd);
    endfunction

    task automatic load_case(string name);
        case_folder = {"tests/cases/", name};
        require_beats("input.hex", case_input);
        require_beats("output.hex", case_output);

        // the packets after a stall depend on the lane count
        case_readback_name = $sformatf("readback_lanes%0d.hex", LANES);
        if (read_beats({case_folder, "/", case_readback_name}, case_readback) < 0) begin
            case_readback_name = "readback.hex";
            if (read_beats({case_folder, "/readback.hex"}, case_readback) < 0) begin
                case_readback.delete();
            end
        end
        read_pauses({case_folder, "/pauses.txt"});
        if (read_beats({case_folder, "/input_after.hex"}, case_input_after) < 0) begin
            case_input_after.delete();
        end
        if (read_beats({case_folder, "/output_after.hex"}, case_output_after) < 0) begin
            case_output_after.delete();
        end
        if (read_beats({case_folder, "/readback_after.hex"}, case_readback_after) < 0) begin
            case_readback_after.delete();
        end
        read_case_values({case_folder, "/case.txt"});
        $display("case %s: %0d input beats, %0d output beats, %0d readback beats",
                 name, case_input.size(), case_output.size(), case_readback.size());
    endtask

    // index of one sample beat of one set in a beat list, or -1
    function automatic int sample_beat_index(ref beat_t beats[$], input int set, input int channel);
        int samples = 0;
        for (int i = 0; i < beats.size(); i++) begin
            if (!beats[i][35]) begin
                if (samples == 4 * set + channel) begin
                    return i;
                end
                samples++;
            end
        end
        return -1;
    endfunction

    // keep the beats up to the last sample beat of set count - 1
    function automatic void keep_sets(ref beat_t beats[$], input int count);
        int last;
        if (count < 0) begin
            return;
        end
        last = sample_beat_index(beats, count - 1, 3);
        if (last >= 0) begin
            beats = beats[0:last];
        end
    endfunction

    function automatic string describe(beat_t beat);
        return $sformatf("%08h user %0d last %0d", beat[31:0], beat[35:33], beat[32]);
    endfunction

    // failure reporting
    int errors = 0;
    int error_limit = 8;
    int error_tail = 64;
    int checked_at_first_error = 0;
    bit stopped = 1'b0;

    // The simulation ends only after the time step of $finish, so nothing may print
    // a verdict after the first one.
    function automatic void finish_fail(string reason);
        if (!stopped) begin
            stopped = 1'b1;
            $display("%s", reason);
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    function automatic void bench_error(string message);
        errors++;
        if (errors <= error_limit) begin
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        end
    endfunction

    // input driver
    beat_t   source[$];
    beat_t   offered = '0;
    bit      offering = 1'b0;
    bit      driver_hold = 1'b1;
    bit      checks_on = 1'b0;
    int      stream_accepted = 0;
    int      stream_sets = 0;
    int      total_accepted = 0;
    int      trigger_index = -1;
    int      fe_since_set = 0;
    int      set_period = FRAME_FE_CYCLES;
    int      gap_left = 0;
    realtime core_release_time = -1.0e9;
    longint  core_cycle = 0;
    realtime accepted_at = 0.0;
    longint  accepted_cycle = 0;
    int      samples_accepted = 0;
    event    trigger_accepted;
    realtime trigger_time = 0.0;

    // Pauses of the stream. The input stops after the beat before a pause for
    // a quiet time in clk_core cycles, counted from that beat's acceptance,
    // short of the stall time or beyond it.
    int      pause_beat[$];
    int      pause_kind[$];
    int      pause_extra[$];
    bit      pause_open = 1'b0;
    realtime pause_until = 0.0;
    longint  stall_from_cycle = -1;
    int      stall_from_samples = -1;
    longint  ready_hold_from = -1;
    longint  ready_hold_to = -1;

    function automatic int quiet_cycles(int kind, int extra);
        case (kind)
            PAUSE_SHORT: return STALL_CYCLES - QUIET_MARGIN;
            PAUSE_LONG: return STALL_CYCLES + FRAME_CYCLES + QUIET_MARGIN + extra;
            default: return STALL_CYCLES + QUIET_MARGIN + extra;
        endcase
    endfunction

    function automatic bit pause_allows();
        if (pause_beat.size() == 0 || stream_accepted != pause_beat[0]) begin
            return 1'b1;
        end
        if (!pause_open) begin
            int    quiet = quiet_cycles(pause_kind[0], pause_extra[0]);
            string against = pause_kind[0] == PAUSE_SHORT ? "short of" : "beyond";
            pause_open = 1'b1;
            pause_until = accepted_at + quiet * core_period_ns;
            $display("%0.0f ns: input stopped before beat %0d for %0d clk_core cycles, %s the stall time",
                     accepted_at, pause_beat[0], quiet, against);
            // a pause with no sample beat since the last long one goes on with its stall
            if (pause_kind[0] != PAUSE_SHORT && samples_accepted != stall_from_samples) begin
                stall_from_cycle = accepted_cycle;
                stall_from_samples = samples_accepted;
                ready_hold_from = accepted_cycle + STALL_CYCLES / 2;
                ready_hold_to = accepted_cycle + STALL_CYCLES + 300;
            end
        end
        if ($realtime < pause_until) begin
            return 1'b0;
        end
        void'(pause_beat.pop_front());
        void'(pause_kind.pop_front());
        void'(pause_extra.pop_front());
        pause_open = 1'b0;
        return 1'b1;
    endfunction

    // Sets come one frame apart, or one or two clk_fe cycles later. In the
    // paced run a stretch of clk_fe by half or a whole clk_core cycle makes
    // the holds of odd length too.
    function automatic int next_set_period();
        int unsigned draw = next_random(driver_random) % 10;
        if (stretch_fe) begin
            fe_stretch_ps = int'(next_random(driver_random) % 3) * (core_high_ps + core_low_ps) / 2;
        end
        if (draw < 1) begin
            return FRAME_FE_CYCLES;
        end
        if (draw < 8) begin
            return FRAME_FE_CYCLES + 1;
        end
        return FRAME_FE_CYCLES + 2;
    endfunction

    function automatic bit may_offer(logic [2:0] user);
        bit set_start = user == 3'd0;
        if (!pause_allows()) begin
            return 1'b0;
        end
        case (pacing)
            PACE_FRAME: begin
                return !set_start || fe_since_set >= set_period;
            end
            PACE_RANDOM: begin
                if (gap_left > 0) begin
                    gap_left--;
                    return 1'b0;
                end
                return 1'b1;
            end
            default: begin
                return 1'b1;
            end
        endcase
    endfunction

    function automatic void start_offer(beat_t beat);
        offered = beat;
        offering = 1'b1;
        if (!beat[35] && beat[34:33] == 2'd0) begin
            fe_since_set = 0;
            set_period = next_set_period();
        end
        if (pacing == PACE_RANDOM) begin
            gap_left = (next_random(driver_random) % 4 == 0) ? int'(next_random(driver_random) % 7) : 0;
        end
    endfunction

    // Inputs change at the falling edge, half a cycle clear of the edge
    // that samples them.
    initial forever begin
        @(posedge clk_fe);
        fe_since_set++;

        // ready rules around resets and the sweep
        if (checks_on) begin
            if ((rst_fe_n !== 1'b1 || rst_core_n !== 1'b1) && s_axis_tready !== 1'b0) begin
                bench_error("s_axis_tready is not low during a reset");
            end else if ($isunknown(s_axis_tready)) begin
                bench_error("s_axis_tready is unknown after reset");
            end else if (s_axis_tready && $realtime < core_release_time + SWEEP_CYCLES * core_period_ns) begin
                bench_error("s_axis_tready is high before the initialization sweep can have ended");
            end
        end

        // handshake
        if (offering && s_axis_tvalid && s_axis_tready === 1'b1) begin
            if (rst_fe_n !== 1'b1 || rst_core_n !== 1'b1) begin
                bench_error("input beat accepted during a reset");
            end
            if (stream_accepted == trigger_index) begin
                trigger_time = $realtime;
                -> trigger_accepted;
            end
            stream_accepted++;
            total_accepted++;
            accepted_at = $realtime;
            accepted_cycle = core_cycle;
            samples_accepted += int'(!offered[35]);
            if (!offered[35] && offered[34:33] == 2'd3) begin
                stream_sets++;
            end
            offering = 1'b0;
        end

        // next beat
        @(negedge clk_fe);
        if (!offering) begin
            s_axis_tvalid = 1'b0;
            if (!driver_hold && source.size() > 0 && may_offer(source[0][35:33])) begin
                offer_now();
            end
        end
    end

    // offer the next beat
    task automatic offer_now();
        if (source.size() > 0) begin
            start_offer(source.pop_front());
            s_axis_tdata = offered[31:0];
            s_axis_tuser = offered[35:33];
            s_axis_tlast = offered[32];
            s_axis_tvalid = 1'b1;
        end
    endtask

    task automatic withdraw_offer();
        offering = 1'b0;
        s_axis_tvalid = 1'b0;
    endtask

    task automatic start_stream(ref beat_t beats[$]);
        source = beats;
        pause_beat.delete();
        pause_kind.delete();
        pause_extra.delete();
        pause_open = 1'b0;
        stream_accepted = 0;
        stream_sets = 0;
        trigger_index = -1;
        driver_hold = 1'b0;
    endtask

    task automatic start_paused_stream();
        start_stream(case_input);
        pause_beat = case_pause_beat;
        pause_kind = case_pause_kind;
        pause_extra = case_pause_extra;
    endtask

    // output ready patterns
    int ready_low_left = 0;
    int ready_period_count = 0;
    int ready_drops = 0;

    initial forever begin
        @(negedge clk_core);
        if (ready_mode == READY_ALWAYS) begin
            m_axis_tready = 1'b1;
        end else if (ready_mode == READY_STALL && core_cycle >= ready_hold_from && core_cycle < ready_hold_to) begin
            // hold the output from halfway through a long pause until well after the stall packet
            m_axis_tready = 1'b0;
        end else if (ready_low_left > 0) begin
            ready_low_left--;
            m_axis_tready = 1'b0;
        end else if (ready_period_count == FRAME_CYCLES) begin
            // Drops of 1 to 9 cycles after every frame's length high fall on
            // every offset of a frame over the run.
            ready_period_count = 0;
            ready_drops++;
            if (ready_drops % 40 == 0 && ready_mode == READY_PATTERN) begin
                ready_low_left = FRAME_SCALE * (300 + int'(next_random(ready_random) % 1500));
            end else begin
                ready_low_left = int'(next_random(ready_random) % 9);
            end
            m_axis_tready = 1'b0;
        end else begin
            ready_period_count++;
            m_axis_tready = 1'b1;
        end
    end

    // expected output
    beat_t       expect_samples[$];
    beat_t       expect_readbacks[$];
    string       expect_name = "output.hex";
    string       readback_name = "readback.hex";
    int          expect_index = 0;
    int          readback_index = 0;
    bit          recording = 1'b0;
    beat_t       recorded[$];
    beat_t       recorded_readbacks[$];
    logic [31:0] received[$];
    longint      set_cycle[$];
    realtime     set_time[$];
    int          samples_required = 0;
    int          samples_verified = 0;
    int          readbacks_required = 0;
    int          readback_packets = 0;

    task automatic expect_stream(ref beat_t samples[$], ref beat_t readbacks[$], input string name,
                                 input string readbacks_name);
        expect_samples = samples;
        expect_readbacks = readbacks;
        expect_name = name;
        readback_name = readbacks_name;
        expect_index = 0;
        readback_index = 0;
        received.delete();
        set_cycle.delete();
        set_time.delete();
        samples_required += samples.size();
        readbacks_required += readbacks.size();
    endtask

    // output monitor
    longint last_activity = 0;
    int     sample_position = 0;
    int     readback_position = 0;
    bit     output_stalled = 1'b0;
    beat_t  stalled_beat = '0;
    beat_t  output_beat;

    task automatic take_sample(beat_t beat);
        beat_t expected;
        sample_position = (sample_position + 1) % 4;
        received.push_back(beat[31:0]);
        if (beat[34:33] == 2'd0) begin
            set_cycle.push_back(core_cycle);
            set_time.push_back($realtime);
        end
        if (recording) begin
            recorded.push_back(beat);
            return;
        end
        if (expect_samples.size() == 0) begin
            bench_error($sformatf("unexpected sample beat %s after the %0d beats of %s",
                                  describe(beat), expect_index, expect_name));
            return;
        end
        expected = expect_samples.pop_front();
        if (beat !== expected) begin
            if (errors == 0) begin
                checked_at_first_error = samples_verified;
            end
            bench_error($sformatf("%s beat %0d (set %0d, channel %0d): expected %s, got %s",
                                  expect_name, expect_index, expect_index / 4, expect_index % 4,
                                  describe(expected), describe(beat)));
        end
        expect_index++;
        samples_verified++;
        if (samples_verified % (4 * PROGRESS_SETS) == 0) begin
            $display("%0.0f ns: %0d input beats sent, %0d output sample beats checked, %0d readback packets",
                     $realtime, total_accepted, samples_verified, readback_packets);
        end
    endtask

    // Time each stall packet from the input beat before the pause, or from
    // the packet before it where no sample beat came in between. The bounds
    // hold with the output ready and no sample beat arriving, so only such
    // packets count.
    int     stall_packets = 0;
    int     stall_first_longest = 0;
    int     stall_next_longest = 0;
    bit     stall_timed = 1'b0;
    longint stall_last_tlast = -1;
    int     stall_last_samples = -1;

    function automatic void time_stall_packet();
        int  cycles;
        bit  next = stall_last_tlast >= 0 && samples_accepted == stall_last_samples;
        bit  timed = stall_timed && (next || samples_accepted == stall_from_samples);
        string from = next ? "the stall packet before it" : "the last input beat before the pause";
        string note = timed ? "" : ", not timed";
        cycles = int'(core_cycle - (next ? stall_last_tlast : stall_from_cycle));
        stall_packets++;
        $display("%0.0f ns: stall packet %0d, tlast %0d clk_core cycles after %s%s", $realtime, stall_packets, cycles,
                 from, note);
        if (timed && next && cycles > stall_next_longest) begin
            stall_next_longest = cycles;
        end else if (timed && !next && cycles > stall_first_longest) begin
            stall_first_longest = cycles;
        end
        stall_last_tlast = core_cycle;
        stall_last_samples = samples_accepted;
    endfunction

    logic [31:0] readback_header = '0;
    int          readback_stall_cycles = 0;
    int          header_stalls = 0;
    int          stalled_packets = 0;
    bit          packet_stalled = 1'b0;

    task automatic take_readback(beat_t beat);
        beat_t expected;
        if (readback_position == 0) begin
            readback_header = beat[31:0];
        end
        if (recording) begin
            recorded_readbacks.push_back(beat);
        end else if (expect_readbacks.size() == 0) begin
            bench_error($sformatf("unexpected readback beat %s", describe(beat)));
        end else begin
            expected = expect_readbacks.pop_front();
            if (beat !== expected) begin
                if (errors == 0) begin
                    checked_at_first_error = samples_verified;
                end
                bench_error($sformatf("%s beat %0d (packet %0d, beat %0d): expected %s, got %s",
                                      readback_name, readback_index, readback_index / READBACK_BEATS,
                                      readback_index % READBACK_BEATS, describe(expected), describe(beat)));
            end
            readback_index++;
        end
        readback_position++;
        if (beat[32]) begin
            if (readback_position != READBACK_BEATS) begin
                bench_error($sformatf("readback packet of %0d beats", readback_position));
            end
            readback_position = 0;
            readback_packets++;
            if (readback_header & STALL_FLAG) begin
                time_stall_packet();
            end
            stalled_packets += int'(packet_stalled);
            packet_stalled = 1'b0;
            $display("%0.0f ns: readback packet %0d, header %08h", $realtime, readback_packets,
                     readback_header);
        end else if (readback_position >= READBACK_BEATS) begin
            bench_error("readback packet without tlast on beat 32");
            readback_position = 0;
        end
    endtask

    initial forever begin
        @(posedge clk_core);
        core_cycle++;
        output_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
        if (!checks_on) begin
            output_stalled = 1'b0;
        end else if (rst_core_n !== 1'b1) begin
            if (m_axis_tvalid !== 1'b0) begin
                bench_error("m_axis_tvalid is not low during the core reset");
            end
            output_stalled = 1'b0;
            sample_position = 0;
            readback_position = 0;
        end else begin
            if ($isunknown(m_axis_tvalid)) begin
                bench_error("m_axis_tvalid is unknown after reset");
            end
            // A packet is contiguous on the port and starts only between
            // sample sets. Each beat is judged once, when it appears.
            if (m_axis_tvalid === 1'b1 && !output_stalled && !$isunknown(output_beat)) begin
                if (readback_position != 0 && !output_beat[35]) begin
                    bench_error($sformatf("sample beat %s on m_axis after beat %0d of a readback packet",
                                          describe(output_beat), readback_position - 1));
                end else if (sample_position != 0 && output_beat[35]) begin
                    bench_error($sformatf("readback beat %s on m_axis after channel %0d of a sample set",
                                          describe(output_beat), sample_position - 1));
                end
            end

            // count readback beats held by a low m_axis_tready
            if (m_axis_tvalid === 1'b1 && output_beat[35] === 1'b1 && !m_axis_tready) begin
                readback_stall_cycles++;
                packet_stalled = 1'b1;
                if (readback_position == 0 && !output_stalled) begin
                    header_stalls++;
                end
            end

            if (output_stalled) begin
                if (m_axis_tvalid !== 1'b1) begin
                    bench_error($sformatf("m_axis_tvalid dropped without a handshake, beat %s", describe(stalled_beat)));
                end else if (output_beat !== stalled_beat) begin
                    bench_error($sformatf("output beat changed while stalled, from %s to %s",
                                          describe(stalled_beat), describe(output_beat)));
                end
            end
            if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
                last_activity = core_cycle;
                if ($isunknown(output_beat)) begin
                    bench_error($sformatf("output beat with unknown bits, %s", describe(output_beat)));
                end else if (output_beat[35]) begin
                    take_readback(output_beat);
                end else begin
                    take_sample(output_beat);
                end
            end
            output_stalled = m_axis_tvalid === 1'b1 && !m_axis_tready;
            stalled_beat = output_beat;
        end

        // stop soon after the first mismatch
        if (errors >= error_limit || (errors > 0 && samples_verified >= checked_at_first_error + error_tail)) begin
            finish_fail($sformatf("%0d errors", errors));
        end
    end

    // watchdog
    int watched_accepted = 0;

    initial forever begin
        @(posedge clk_core);
        if (total_accepted != watched_accepted) begin
            watched_accepted = total_accepted;
            last_activity = core_cycle;
        end
        if (checks_on && core_cycle - last_activity > longint'(WATCHDOG_CYCLES)) begin
            finish_fail($sformatf("watchdog: no beat in or out for %0d clk_core cycles; %0d beats still to send, %0d sample beats of %s and %0d readback beats outstanding",
                                  WATCHDOG_CYCLES, source.size() + int'(offering), expect_samples.size(),
                                  expect_name, expect_readbacks.size()));
        end
    end

    // RLS start monitor
    // The probe of tb/rls_start_probe.sv reports every active cycle of the
    // RLS engine's covariance SRAM from the macro's pins. It reaches inside
    // the design, which the sign-off bench must not do, so only the
    // project's own bench build binds it, and the monitor stays idle without
    // it. The engine reads P11, P22, Re P12 and Im P12 of its pair in four
    // cycles from the start of each update and writes them back 27 to 30
    // cycles after the read of P11.
    localparam int RLS_UPDATES = 12;

    // The first read at two lanes follows the RTL's two-lane schedule, which
    // moves it from cycle 9 to 15.
    localparam int RLS_FIRST_READ = (LANES == 4) ? 9 : 15;
    localparam int RLS_START_GAP = BLOCK_CYCLES / RLS_UPDATES;
    localparam int RLS_FIRST_WRITE = 27;

    typedef struct {
        longint     read_at;
        logic [5:0] pair;
    } rls_update_t;

    int          covariance_probes = 0;
    bit          rls_armed = 1'b0;
    bit          rls_running = 1'b0;
    int          sweep_writes = 0;
    longint      rls_cycle = 0;
    int          rls_starts = 0;
    int          rls_blocks = 0;
    int          rls_writes = 0;
    int          rls_longest = 0;
    rls_update_t rls_in_flight[$];

    function automatic string describe_pair(logic [7:0] address);
        return $sformatf("slot %0d subband %0d part %0d", address[7:6], address[5:2], address[1:0]);
    endfunction

    function automatic void covariance_found(string path);
        covariance_probes++;
        $display("RLS start monitor on %s", path);
    endfunction

    // restart at every core reset, which the sweep follows
    function automatic void restart_rls_monitor();
        rls_armed = 1'b1;
        rls_running = 1'b0;
        sweep_writes = 0;
        rls_cycle = 0;
        rls_starts = 0;
        rls_in_flight.delete();
    endfunction

    initial forever begin
        @(negedge rst_core_n);
        restart_rls_monitor();
    end

    // Update i of block T reads pair (i mod 3, 4 (i div 3) + (T - 2) mod 4)
    // from cycle RLS_FIRST_READ + i RLS_START_GAP, counting T from the end
    // of the sweep.
    function automatic void check_rls_read(bit read, logic [7:0] address);
        int         block = int'(rls_cycle / BLOCK_CYCLES);
        int         cycle = int'(rls_cycle % BLOCK_CYCLES);
        int         offset = cycle - RLS_FIRST_READ;
        int         update = offset < 0 ? RLS_UPDATES : offset / RLS_START_GAP;
        int         part = offset < 0 ? 0 : offset % RLS_START_GAP;
        bit         due = update < RLS_UPDATES && part < 4;
        logic [7:0] expected = {2'(update % 3), 2'(update / 3), 2'((block + 2) % 4), 2'(part)};

        if (read && address[1:0] == 2'd0) begin
            rls_starts++;
        end
        if (due && !read) begin
            bench_error($sformatf("RLS block %0d cycle %0d: no covariance read for update %0d, expected %s",
                                  block, cycle, update, describe_pair(expected)));
        end else if (read && !due) begin
            bench_error($sformatf("RLS block %0d cycle %0d: covariance read of %s, where no update reads",
                                  block, cycle, describe_pair(address)));
        end else if (read && address !== expected) begin
            bench_error($sformatf("RLS block %0d cycle %0d: update %0d reads %s, expected %s",
                                  block, cycle, update, describe_pair(address), describe_pair(expected)));
        end else if (read && part == 0) begin
            rls_in_flight.push_back('{read_at: rls_cycle, pair: address[7:2]});
        end

        // count the starts of each block
        if (cycle == BLOCK_CYCLES - 1) begin
            if (rls_starts != RLS_UPDATES) begin
                bench_error($sformatf("RLS block %0d: %0d starts, the specification gives %0d",
                                      block, rls_starts, RLS_UPDATES));
            end
            rls_blocks++;
            rls_starts = 0;
        end
    endfunction

    // A write-back belongs to the latest update of its pair.
    function automatic void check_rls_write(bit write, logic [7:0] address);
        int found = -1;
        int elapsed;
        while (rls_in_flight.size() > 0 && rls_cycle - rls_in_flight[0].read_at > longint'(2 * RLS_START_GAP + 4)) begin
            void'(rls_in_flight.pop_front());
        end
        if (!write) begin
            return;
        end
        rls_writes++;
        foreach (rls_in_flight[i]) begin
            if (rls_in_flight[i].pair == address[7:2]) begin
                found = i;
            end
        end
        if (found < 0) begin
            bench_error($sformatf("RLS cycle %0d after the sweep: covariance write of %s, with no update of that pair in flight",
                                  rls_cycle, describe_pair(address)));
            return;
        end
        elapsed = int'(rls_cycle - rls_in_flight[found].read_at);
        if (elapsed + 1 > rls_longest) begin
            rls_longest = elapsed + 1;
        end
        if (elapsed != RLS_FIRST_WRITE + int'(address[1:0])) begin
            bench_error($sformatf("RLS cycle %0d after the sweep: %s written %0d cycles after its read of P11, the reservation table gives %0d",
                                  rls_cycle, describe_pair(address), elapsed, RLS_FIRST_WRITE + int'(address[1:0])));
        end
    endfunction

    // One active cycle of the covariance SRAM. The sweep writes every cycle
    // and reads nothing, and block 0 starts in the first cycle after it.
    // Cycles before the sweep starts, at the third clk_core edge after
    // rst_core_n rises, are skipped: the frame clock runs in reset, and from
    // a random start the SRAM's select may still be set then.
    int core_edges_released = 0;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (rst_core_n !== 1'b1) begin
            core_edges_released <= 0;
        end else if (core_edges_released < 3) begin
            core_edges_released <= core_edges_released + 1;
        end
    end

    function automatic void covariance_cycle(bit write, logic [7:0] write_address, bit read, logic [7:0] read_address);
        if (!rls_armed || rst_core_n !== 1'b1 || core_edges_released < 2) begin
            return;
        end
        if (!rls_running) begin
            if (read) begin
                bench_error($sformatf("covariance read of %s before the end of the sweep", describe_pair(read_address)));
            end
            if (write) begin
                sweep_writes++;
                return;
            end
            if (sweep_writes == 0) begin
                return;
            end
            if (sweep_writes != SWEEP_CYCLES) begin
                bench_error($sformatf("sweep of %0d covariance writes, %0d expected", sweep_writes, SWEEP_CYCLES));
            end
            rls_running = 1'b1;
        end
        check_rls_read(read, read_address);
        check_rls_write(write, write_address);
        rls_cycle++;
    endfunction

    function automatic void report_rls_starts();
        if (covariance_probes == 0) begin
            $display("RLS starts: no probe in this build, not checked");
            return;
        end
        $display("RLS starts: %0d whole blocks of %0d starts checked, %0d covariance write-backs, longest read to write-back %0d cycles",
                 rls_blocks, RLS_UPDATES, rls_writes, rls_longest);
        if (rls_writes > 0) begin
            $display("FIGURE rls_update_cycles %0d", rls_longest);
        end
        if (rls_blocks == 0) begin
            bench_error("the RLS start monitor checked no whole block");
        end
    endfunction

    initial begin
        #1;
        if (covariance_probes > 1) begin
            finish_fail($sformatf("the RLS start monitor found %0d covariance SRAMs, expected 1", covariance_probes));
        end
    end

    // resets
    // The interface specification gives every reset pin a minimum low time
    // of 5 ns, alone and together, and the earliest recovery of s_axis_tready
    // in edges of each clock after the pin rises.
    localparam real RESET_LOW_NS = 5.0;
    localparam real RESET_STAGGER_NS = 2.0;
    localparam int  FE_RECOVERY_EDGES = 5;
    localparam int  CORE_RECOVERY_EDGES = SWEEP_CYCLES + 3;
    localparam int  CORE_RECOVERY_FE_EDGES = 3;

    localparam int OVERLAP_TOGETHER = 0;
    localparam int OVERLAP_CORE_FIRST = 1;
    localparam int OVERLAP_FE_FIRST = 2;

    int      reset_generation = 0;
    string   recovery_figures = "";

    function automatic string reset_label(int kind);
        case (kind)
            RESET_FE: return "clk_fe reset";
            RESET_CORE: return "core reset";
            default: return "both resets";
        endcase
    endfunction

    function automatic string overlap_label(int kind, int overlap);
        if (kind != RESET_BOTH || overlap == OVERLAP_TOGETHER) begin
            return "";
        end
        return overlap == OVERLAP_CORE_FIRST ? ", rst_core_n 2 ns first" : ", rst_fe_n 2 ns first";
    endfunction

    // pin changes of one pulse, in time order
    real change_ns[$];
    bit  change_core[$];
    bit  change_level[$];

    function automatic void plan_pulse(int kind, int overlap);
        real core_at = 0.0;
        real fe_at = 0.0;
        change_ns.delete();
        change_core.delete();
        change_level.delete();
        if (kind == RESET_BOTH && overlap == OVERLAP_CORE_FIRST) begin
            fe_at = RESET_STAGGER_NS;
        end else if (kind == RESET_BOTH && overlap == OVERLAP_FE_FIRST) begin
            core_at = RESET_STAGGER_NS;
        end
        for (int level = 0; level < 2; level++) begin
            for (int order = 0; order < 2; order++) begin
                bit  core = (order == 0) == (core_at <= fe_at);
                real at = (core ? core_at : fe_at) + level * RESET_LOW_NS;
                if ((core && kind != RESET_FE) || (!core && kind != RESET_CORE)) begin
                    int position = change_ns.size();
                    while (position > 0 && change_ns[position - 1] > at) begin
                        position--;
                    end
                    change_ns.insert(position, at);
                    change_core.insert(position, core);
                    change_level.insert(position, 1'(level));
                end
            end
        end
    endfunction

    // true when no planned change lies within 0.2 ns of a clock edge
    function automatic bit pulse_clear_now();
        real core_half_ns = (core_high_ps + core_low_ps) / 2000.0;
        foreach (change_ns[i]) begin
            realtime at = $realtime + change_ns[i];
            for (int n = 0; n < 4; n++) begin
                realtime edge_at = core_next_edge + n * core_half_ns;
                if (edge_at - at < 0.2 && at - edge_at < 0.2) begin
                    return 1'b0;
                end
            end
            for (int n = 0; n < 2; n++) begin
                realtime edge_at = fe_next_edge + n * fe_high_ps / 1000.0;
                if (edge_at - at < 0.2 && at - edge_at < 0.2) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    // Move the pulse off both clock edges, so that the bench itself never
    // races the design and every pin stays low for exactly the minimum.
    task automatic wait_pulse_clear(int kind, int overlap);
        plan_pulse(kind, overlap);
        while (!pulse_clear_now()) begin
            #0.1;
        end
    endtask

    // Apply the planned pulse from now on, with a watcher on the recovery of
    // s_axis_tready. It returns at the last release. Both ready outputs must
    // fall at once with their pin, before any clock edge.
    realtime core_release_stamp = 0.0;
    realtime fe_release_stamp = 0.0;

    task automatic pulse_reset(int kind);
        realtime started = $realtime;
        reset_generation++;
        core_release_stamp = 1.0e18;
        fe_release_stamp = 1.0e18;
        fork
            watch_recovery(reset_generation, kind);
        join_none
        foreach (change_ns[i]) begin
            if (started + change_ns[i] > $realtime) begin
                #(started + change_ns[i] - $realtime);
            end
            if (change_core[i]) begin
                rst_core_n = change_level[i];
                if (change_level[i]) begin
                    core_release_time = $realtime;
                    core_release_stamp = $realtime;
                end else begin
                    // the monitor may see no clk_core edge in a short reset
                    output_stalled = 1'b0;
                    sample_position = 0;
                    readback_position = 0;
                    packet_stalled = 1'b0;
                end
            end else begin
                rst_fe_n = change_level[i];
                if (change_level[i]) begin
                    fe_release_stamp = $realtime;
                end
            end
            if (!change_level[i] && checks_on) begin
                #0.1;
                if (s_axis_tready !== 1'b0) begin
                    bench_error($sformatf("s_axis_tready did not fall with %s", change_core[i] ? "rst_core_n" : "rst_fe_n"));
                end
                if (change_core[i] && m_axis_tvalid !== 1'b0) begin
                    bench_error("m_axis_tvalid did not fall with rst_core_n");
                end
            end
        end
    endtask

    // Check s_axis_tready against the recovery that the interface
    // specification gives, counting the edges of each clock after its own
    // pin rose. The value read at an edge was set at an earlier one, so it
    // may be high only once the required edges lie behind. Each domain may
    // take one edge more when its pin rose close to an edge. The latest
    // recovery holds only while the FIFO has room for the reset marker, so
    // after a clk_fe reset alone it is checked only where the input leaves
    // room.
    task automatic watch_recovery(int generation, int kind);
        bit      core_part = kind != RESET_FE;
        bit      fe_part = kind != RESET_CORE;
        bit      bounded = core_part || pacing == PACE_FRAME;
        int      fe_edges = 0;
        int      after_core = 0;
        int      after_core_late = 0;
        int      core_edges = 0;
        realtime core_threshold = 1.0e18;
        realtime core_threshold_late = 1.0e18;

        fork
            while (core_part && core_edges < CORE_RECOVERY_EDGES + 1 && generation == reset_generation) begin
                @(posedge clk_core);
                if ($realtime > core_release_stamp) begin
                    core_edges++;
                    if (core_edges == CORE_RECOVERY_EDGES) begin
                        core_threshold = $realtime;
                    end else if (core_edges == CORE_RECOVERY_EDGES + 1) begin
                        core_threshold_late = $realtime;
                    end
                end
            end
        join_none

        forever begin
            bit released;
            bit early;
            bit late;
            @(posedge clk_fe);
            if (generation != reset_generation) begin
                break;
            end
            released = (!core_part || $realtime > core_release_stamp) && (!fe_part || $realtime > fe_release_stamp);
            early = (fe_part && fe_edges < FE_RECOVERY_EDGES) || (core_part && after_core < CORE_RECOVERY_FE_EDGES);
            late = (!fe_part || fe_edges >= FE_RECOVERY_EDGES + 1) &&
                   (!core_part || after_core_late >= CORE_RECOVERY_FE_EDGES + 1);
            if (released && checks_on && s_axis_tready === 1'b1) begin
                if (early) begin
                    bench_error($sformatf("s_axis_tready high after %0d clk_fe edges, or %0d clk_core edges and then %0d clk_fe edges, since the release of the %s",
                                          fe_edges, core_edges, after_core, reset_label(kind)));
                end
                if (core_part) begin
                    recovery_figures = $sformatf("%0d clk_core edges and then %0d clk_fe edges", CORE_RECOVERY_EDGES, after_core);
                end else begin
                    recovery_figures = $sformatf("%0d clk_fe edges", fe_edges);
                end
                break;
            end
            if (released && checks_on && bounded && late) begin
                bench_error($sformatf("s_axis_tready still low %0d clk_fe edges, or %0d clk_core edges and then %0d clk_fe edges, after the release of the %s",
                                      fe_edges, core_edges, after_core, reset_label(kind)));
                break;
            end
            if ($realtime > fe_release_stamp) begin
                fe_edges++;
            end
            if ($realtime > core_threshold) begin
                after_core++;
            end
            if ($realtime > core_threshold_late) begin
                after_core_late++;
            end
        end
    endtask

    // Reset with no traffic, then wait out the sweep. At power-on a register
    // whose reset input starts low is cleared only at its first clock edge in
    // reset, which the synchronizers give after the release, so the port
    // checks start two clk_fe edges after the first release.
    task automatic quiet_reset(int kind = RESET_BOTH);
        driver_hold = 1'b1;
        withdraw_offer();
        source.delete();
        wait_pulse_clear(kind, OVERLAP_TOGETHER);
        pulse_reset(kind);
        if (!checks_on) begin
            repeat (2) @(posedge clk_fe);
            checks_on = 1'b1;
        end
        repeat (SWEEP_CYCLES + 8) @(posedge clk_core);
        while (s_axis_tready !== 1'b1) begin
            @(posedge clk_core);
        end
    endtask

    // waiting for the end of a stream
    task automatic wait_input_sent();
        while (source.size() > 0 || offering) begin
            @(posedge clk_core);
        end
    endtask

    task automatic wait_output_done();
        wait_input_sent();
        while (expect_samples.size() > 0 || expect_readbacks.size() > 0) begin
            @(posedge clk_core);
        end
        // catch surplus beats
        repeat (6 * FRAME_CYCLES + 8) @(posedge clk_core);
    endtask

    task automatic wait_output_idle(int cycles);
        wait_input_sent();
        last_activity = core_cycle;
        while (core_cycle - last_activity < longint'(cycles)) begin
            @(posedge clk_core);
        end
    endtask

    // One reset in mid-traffic. The stream of the case runs from the zero
    // state until the trigger beat is accepted, the reset is asserted a set
    // time later, and the stream after the reset is offered in the first
    // cycle after the release.
    beat_t after_input[$];
    beat_t after_output[$];
    beat_t after_readbacks[$];
    beat_t held_readbacks[$];
    beat_t candidate[$];
    beat_t candidate_readbacks[$];

    // Build the expected output after a clk_fe reset for K sets received,
    // and return how many recorded sample beats agree with it.
    function automatic int agreement(int k, int base);
        int agree = 0;
        if (read_beats($sformatf("%s/output_after_K%0d.hex", case_folder, k), after_output) < 0) begin
            return -1;
        end
        if (read_beats($sformatf("%s/readback_after_K%0d.hex", case_folder, k), after_readbacks) < 0) begin
            after_readbacks.delete();
        end
        candidate.delete();
        for (int i = 0; i < 4 * k && i < case_output.size(); i++) begin
            candidate.push_back(case_output[i]);
        end
        foreach (after_output[i]) begin
            candidate.push_back(after_output[i]);
        end
        candidate_readbacks = {held_readbacks, after_readbacks};
        while (base + agree < candidate.size() && agree < recorded.size() &&
               recorded[agree] === candidate[base + agree]) begin
            agree++;
        end
        return agree;
    endfunction

    task automatic reset_in_traffic(int kind, int trigger_set, int trigger_channel, real offset_ns,
                                    int overlap = OVERLAP_TOGETHER);
        int    sets_at_assert;
        int    base;
        int    lowest;
        int    highest;
        int    matched;
        int    best;
        int    best_length;
        int    agree;
        string agreeing;

        start_stream(case_input);
        expect_stream(case_output, case_readback, "output.hex", "readback.hex");
        trigger_index = sample_beat_index(case_input, trigger_set, trigger_channel);
        if (trigger_index < 0) begin
            finish_fail($sformatf("set %0d is beyond the input of the case", trigger_set));
        end
        @(trigger_accepted);
        #(offset_ns);
        wait_pulse_clear(kind, overlap);
        sets_at_assert = stream_sets;
        $display("%0.3f ns: %s%s %0.3f ns after set %0d channel %0d was accepted, %0d whole sets accepted",
                 $realtime, reset_label(kind), overlap_label(kind, overlap), $realtime - trigger_time,
                 trigger_set, trigger_channel, sets_at_assert);

        after_input = case_input_after;
        samples_required -= expect_samples.size();
        readbacks_required -= expect_readbacks.size();
        if (kind == RESET_FE) begin
            // the core keeps its state, so the output continues from a set count K
            base = expect_index;
            held_readbacks = expect_readbacks;
            expect_samples.delete();
            expect_readbacks.delete();
            recorded.delete();
            recorded_readbacks.delete();
            recording = 1'b1;
            driver_hold = 1'b1;
            withdraw_offer();
            source = after_input;
        end else begin
            // the core starts again from the zero state
            expect_stream(case_output_after, case_readback_after, "output_after.hex", "readback_after.hex");
            source = after_input;
            if (kind == RESET_CORE) begin
                // the clk_fe side keeps offering through the core reset
                offer_now();
                driver_hold = 1'b0;
            end else begin
                driver_hold = 1'b1;
                withdraw_offer();
            end
        end

        pulse_reset(kind);
        if (kind != RESET_CORE) begin
            offer_now();
            driver_hold = 1'b0;
        end

        if (kind != RESET_FE) begin
            wait_output_done();
            return;
        end

        // The sets that reached the core before the reset are a prefix of
        // length K. Only the beat accepted in the last clk_fe cycle before
        // the reset may be lost, and with it the last whole set.
        wait_output_idle(2000);
        recording = 1'b0;
        lowest = sets_at_assert - 1;
        highest = sets_at_assert;
        if (case_values.exists("k_min") && lowest < case_int("k_min", 0)) begin
            lowest = case_int("k_min", 0);
        end
        if (case_values.exists("k_max") && highest > case_int("k_max", 0)) begin
            highest = case_int("k_max", 0);
        end
        matched = -1;
        best = -1;
        best_length = -1;
        agreeing = "";
        for (int k = lowest; k <= highest; k++) begin
            agree = agreement(k, base);
            if (agree == recorded.size() && base + agree == candidate.size() &&
                recorded_readbacks == candidate_readbacks) begin
                if (matched < 0) begin
                    matched = k;
                end
                agreeing = {agreeing, $sformatf(" %0d", k)};
            end
            if (agree > best_length) begin
                best_length = agree;
                best = k;
            end
        end
        if (matched >= 0) begin
            void'(agreement(matched, base));
            $display("%0.3f ns: %0d sample beats and %0d readback beats after the clk_fe reset match K =%s, %0d sets lost",
                     $realtime, recorded.size(), recorded_readbacks.size(), agreeing, sets_at_assert - matched);
            samples_verified += recorded.size();
            samples_required += recorded.size();
            readbacks_required += candidate_readbacks.size();
            return;
        end
        if (best < 0) begin
            bench_error($sformatf("no output_after_K file for K = %0d to %0d", lowest, highest));
            return;
        end

        // report the first difference from the closest K
        agree = agreement(best, base);
        if (agree < recorded.size() && base + agree < candidate.size()) begin
            bench_error($sformatf("after the clk_fe reset, closest K = %0d: output_after_K%0d.hex beat %0d (output set %0d, channel %0d): expected %s, got %s",
                                  best, best, base + agree - 4 * best, (base + agree) / 4, (base + agree) % 4,
                                  describe(candidate[base + agree]), describe(recorded[agree])));
        end else if (base + recorded.size() != candidate.size()) begin
            bench_error($sformatf("after the clk_fe reset, closest K = %0d: %0d output sample beats, expected %0d",
                                  best, base + recorded.size(), candidate.size()));
        end else begin
            for (int i = 0; i < recorded_readbacks.size() || i < candidate_readbacks.size(); i++) begin
                if (i >= recorded_readbacks.size() || i >= candidate_readbacks.size() ||
                    recorded_readbacks[i] !== candidate_readbacks[i]) begin
                    bench_error($sformatf("after the clk_fe reset, K = %0d: readback beat %0d: expected %s, got %s", best, i,
                                          i < candidate_readbacks.size() ? describe(candidate_readbacks[i]) : "none",
                                          i < recorded_readbacks.size() ? describe(recorded_readbacks[i]) : "none"));
                    break;
                end
            end
        end
    endtask

    // analyses
    // real value of one signed 16-bit part of a sample
    function automatic real part(logic signed [15:0] half);
        return real'(half);
    endfunction

    task automatic measure_throughput();
        int     first;
        int     last;
        longint shortest;
        longint longest;
        real    average;
        if (set_cycle.size() < 64) begin
            bench_error("too few output sets to measure the throughput");
            return;
        end
        first = set_cycle.size() / 4;
        last = set_cycle.size() - 4;
        shortest = set_cycle[first + 1] - set_cycle[first];
        longest = shortest;
        for (int i = first + 1; i <= last; i++) begin
            longint step = set_cycle[i] - set_cycle[i - 1];
            if (step < shortest) begin
                shortest = step;
            end
            if (step > longest) begin
                longest = step;
            end
        end
        average = real'(set_cycle[last] - set_cycle[first]) / real'(last - first);
        $display("steady state over output sets %0d to %0d: %0.2f clk_core cycles per sample, %0d to %0d",
                 first, last, average, shortest, longest);
        $display("FIGURE sample_cycles %0d", $rtoi(average + 0.5));
        $display("FIGURE lanes %0d", LANES);
        $display("FIGURE steady_from_ns %0.0f", set_time[first]);
        $display("FIGURE steady_to_ns %0.0f", set_time[last]);

        // check one set per frame in steady state
        if (shortest != FRAME_CYCLES || longest != FRAME_CYCLES) begin
            bench_error($sformatf("output sets %0d to %0d clk_core cycles apart, one frame is %0d at LANES = %0d",
                                  shortest, longest, FRAME_CYCLES, LANES));
        end
    endtask

    // Count the frame boundaries at which the output shows a hold, as a
    // check that the paced input keeps the core waiting.
    task automatic count_holds();
        int    held = 0;
        int    steps = 0;
        int    spacing[int];
        string histogram = "";
        for (int i = 1; i < set_cycle.size(); i++) begin
            int step = int'(set_cycle[i] - set_cycle[i - 1]);
            if (step > FRAME_CYCLES) begin
                held++;
            end
            spacing[step] = spacing.exists(step) ? spacing[step] + 1 : 1;
            steps++;
        end
        foreach (spacing[step]) begin
            histogram = {histogram, $sformatf(" %0d:%0d", step, spacing[step])};
        end
        $display("output set spacing in clk_core cycles, with counts:%s", histogram);
        $display("output sets further apart than one frame: %0d of %0d", held, steps);
        if (held * 4 < steps * 3) begin
            bench_error("the paced input let too many frames run back to back");
        end
    endtask

    // Readback under backpressure is covered only if the ready pattern has
    // held packets on the port, at their header and inside them.
    localparam int MIN_STALLED_PACKETS = 8;

    task automatic check_readback_stalls();
        $display("readback packets held by m_axis_tready: %0d of %0d, %0d of them at the header, %0d cycles in all",
                 stalled_packets, readback_packets, header_stalls, readback_stall_cycles);
        if (stalled_packets < MIN_STALLED_PACKETS || header_stalls == 0) begin
            bench_error($sformatf("only %0d readback packets and %0d headers met a low m_axis_tready",
                                  stalled_packets, header_stalls));
        end
    endtask

    // sample c of input set n, from the sample beats of the case input
    logic [31:0] input_sets[$];

    task automatic collect_input_sets(ref beat_t beats[$]);
        input_sets.delete();
        foreach (beats[i]) begin
            if (!beats[i][35]) begin
                input_sets.push_back(beats[i][31:0]);
            end
        end
    endtask

    // Every output of the tone case must be its input delayed by the
    // latency, with the small error that the prototype leaves.
    task automatic check_tone();
        int  latency = case_int("latency", -1);
        real limit_db = case_real("max_error_db", -55.0);
        int  sets = received.size() / 4;
        int  first;
        collect_input_sets(case_input);
        if (latency < 0) begin
            bench_error("case.txt gives no latency");
            return;
        end
        first = latency + 16;
        if (sets < first + 64) begin
            bench_error($sformatf("only %0d output sets for the tone check", sets));
            return;
        end
        for (int c = 0; c < 4; c++) begin
            real frequency = case_real($sformatf("tone_frequency_%0d", c), 1.0e9);
            real signal = 0.0;
            real noise = 0.0;
            real rotation_re = 0.0;
            real rotation_im = 0.0;
            real measured;
            real error_db;
            for (int n = first; n < sets; n++) begin
                logic [31:0] got = received[4 * n + c];
                logic [31:0] sent = input_sets[4 * (n - latency) + c];
                logic [31:0] previous = received[4 * (n - 1) + c];
                real         delta_re = part(got[15:0]) - part(sent[15:0]);
                real         delta_im = part(got[31:16]) - part(sent[31:16]);
                signal += part(sent[15:0]) * part(sent[15:0]) + part(sent[31:16]) * part(sent[31:16]);
                noise += delta_re * delta_re + delta_im * delta_im;
                rotation_re += part(got[15:0]) * part(previous[15:0]) + part(got[31:16]) * part(previous[31:16]);
                rotation_im += part(got[31:16]) * part(previous[15:0]) - part(got[15:0]) * part(previous[31:16]);
            end
            error_db = 10.0 * $log10((noise + 1.0e-9) / (signal + 1.0e-9));
            measured = $atan2(rotation_im, rotation_re) / (2.0 * 3.14159265358979);
            $display("tone on channel %0d: %0.5f cycles per sample (%0.5f sent), output against input delayed by %0d samples %0.1f dB",
                     c, measured, frequency, latency, error_db);
            if (error_db > limit_db) begin
                bench_error($sformatf("channel %0d: output against the delayed input %0.1f dB, limit %0.1f dB",
                                      c, error_db, limit_db));
            end
            if (measured - frequency > 1.0e-4 || frequency - measured > 1.0e-4) begin
                bench_error($sformatf("channel %0d: tone at %0.5f cycles per sample, sent at %0.5f", c, measured, frequency));
            end
        end
    endtask

    // Pulses at every position within a block, the same on all four
    // channels. Adaptation is held, so the four outputs must be equal beat
    // for beat and each pulse must come out LATENCY sets later at unity gain.
    localparam int PULSE_FIRST = 16;
    localparam int PULSE_SPACING = 41;
    localparam int PULSE_COUNT = 8;
    localparam logic [31:0] PULSE_VALUE = {16'(-12000), 16'(20000)};

    beat_t pulse_input[$];

    task automatic check_pulses();
        int latency = case_int("latency", -1);
        int sets = PULSE_FIRST + PULSE_SPACING * PULSE_COUNT + latency + 16;
        int unequal = 0;
        int measured = -1;
        if (latency < 0) begin
            bench_error("case.txt gives no latency");
            return;
        end

        // keep the control packets of the case, then the pulse sets
        pulse_input.delete();
        foreach (case_input[i]) begin
            if (!case_input[i][35]) begin
                break;
            end
            pulse_input.push_back(case_input[i]);
        end
        for (int n = 0; n < sets; n++) begin
            bit pulse = n >= PULSE_FIRST && (n - PULSE_FIRST) % PULSE_SPACING == 0 &&
                        (n - PULSE_FIRST) / PULSE_SPACING < PULSE_COUNT;
            for (int c = 0; c < 4; c++) begin
                pulse_input.push_back({1'b0, 2'(c), c == 3, pulse ? PULSE_VALUE : 32'h0});
            end
        end
        $display("pulse stream: %0d control beats of case %s, %0d sets, pulses at sets %0d + %0d i",
                 pulse_input.size() - 4 * sets, case_name, sets, PULSE_FIRST, PULSE_SPACING);

        quiet_reset();
        recorded.delete();
        received.delete();
        recording = 1'b1;
        start_stream(pulse_input);
        wait_output_idle(2000);
        recording = 1'b0;

        if (received.size() != 4 * sets) begin
            bench_error($sformatf("%0d output sample beats for %0d sets", received.size(), sets));
            return;
        end
        for (int n = 0; n < sets; n++) begin
            for (int c = 1; c < 4; c++) begin
                if (received[4 * n + c] !== received[4 * n]) begin
                    if (unequal == 0) begin
                        bench_error($sformatf("output set %0d: channel %0d is %08h, channel 0 is %08h",
                                              n, c, received[4 * n + c], received[4 * n]));
                    end
                    unequal++;
                end
            end
        end
        // a peak output exactly LATENCY sets after each pulse and nowhere else
        for (int n = 0; n < sets; n++) begin
            int  at = n - latency;
            bit  expected = at >= PULSE_FIRST && (at - PULSE_FIRST) % PULSE_SPACING == 0 &&
                            (at - PULSE_FIRST) / PULSE_SPACING < PULSE_COUNT;
            real size = part(received[4 * n][15:0]) ** 2 + part(received[4 * n][31:16]) ** 2;
            bit  peak = size > 0.0625 * (20000.0 ** 2 + 12000.0 ** 2);
            if (peak && !expected) begin
                bench_error($sformatf("output set %0d is %08h, but no pulse was sent %0d sets earlier",
                                      n, received[4 * n], latency));
            end else if (expected && !peak) begin
                bench_error($sformatf("pulse at set %0d: output set %0d is %08h", at, n, received[4 * n]));
            end else if (expected) begin
                $display("pulse at input set %0d (position %0d in its block) is output set %0d, %08h",
                         at, at % 8, n, received[4 * n]);
                if (part(received[4 * n][15:0]) - 20000.0 > 20.0 || 20000.0 - part(received[4 * n][15:0]) > 20.0 ||
                    part(received[4 * n][31:16]) + 12000.0 > 20.0 || -12000.0 - part(received[4 * n][31:16]) > 20.0) begin
                    bench_error($sformatf("pulse at set %0d comes out as %08h, sent %08h", at, received[4 * n], PULSE_VALUE));
                end
            end
            if (peak && measured < 0) begin
                measured = n - PULSE_FIRST;
            end
        end
        samples_verified += received.size();
        samples_required += 4 * sets;
        $display("FIGURE latency_samples %0d", measured);
    endtask

    // run programs
    task automatic play_case(string name);
        load_case(name);
        quiet_reset();
        start_stream(case_input);
        expect_stream(case_output, case_readback, "output.hex", "readback.hex");
        wait_output_done();
    endtask

    // In test mode the synchronizers pass the reset pins through, so the
    // ports are in reset as soon as the pins fall. Test mode is left again
    // while the pins are still low, and the release is an ordinary one.
    task automatic test_mode_reset();
        driver_hold = 1'b1;
        withdraw_offer();
        source.delete();
        wait_pulse_clear(RESET_BOTH, OVERLAP_TOGETHER);
        test_mode = 1'b1;
        rst_core_n = 1'b0;
        rst_fe_n = 1'b0;
        #1.0;
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
            bench_error($sformatf("in test mode the reset pins do not reach the ports at once: s_axis_tready %b, m_axis_tvalid %b",
                                  s_axis_tready, m_axis_tvalid));
        end
        repeat (2) @(posedge clk_fe);
        #1.0;
        test_mode = 1'b0;
        repeat (2) @(posedge clk_fe);
        quiet_reset();
        $display("%0.0f ns: reset in test mode passed through to the ports", $realtime);
    endtask

    // Each reset alone and both together, at steps of half a clk_core cycle
    // after the acceptance of a beat, so that over the repetitions the reset
    // meets the beat at every stage of its crossing. Both resets come
    // together, rst_core_n first or rst_fe_n first in turn. The phase of
    // clk_fe moves between repetitions.
    task automatic run_resets();
        int repetitions;
        if (!$value$plusargs("repetitions=%d", repetitions)) begin
            repetitions = 60;
        end
        quiet_reset();
        test_mode_reset();
        for (int r = 0; r < repetitions; r++) begin
            int  kind = r % 3;
            int  step = (r / 3) % 20;
            real offset = (0.15 + 0.5 * step) * core_period_ns;
            int  trigger_set;
            int  trigger_channel = (r / 3 + r / 15) % 4;
            if (kind == RESET_FE) begin
                load_case("reset_fe");
                trigger_set = case_int("k_max", 0) - 1 - step % 8;
            end else begin
                load_case("reset_core");
                trigger_set = 40 + (r * 37) % 120;
            end
            fe_stretch_ps = (r * 4127) % (fe_high_ps + fe_low_ps);
            quiet_reset();
            reset_in_traffic(kind, trigger_set, trigger_channel, offset, (r / 3) % 3);
            $display("%0.0f ns: repetition %0d of %0d done, %0d sample beats checked, s_axis_tready back after %s",
                     $realtime, r + 1, repetitions, samples_verified, recovery_figures);
        end
    endtask

    // The first output beats after power-on with the core reset alone and
    // after core resets that meet a full datapath, each compared with the
    // output from the zero state. The store of coefficients has no reset, so
    // the stream after power-on and after one of the resets loads only part
    // of the prototype and relies on the sweep for the other taps.
    localparam int FIRST_SETS = 200;

    task automatic run_first_outputs(string name);
        load_case("reset_partial");
        quiet_reset(RESET_CORE);
        start_stream(case_input_after);
        expect_stream(case_output_after, case_readback_after, "output_after.hex", "readback_after.hex");
        wait_output_done();
        $display("%0.0f ns: output after power-on with %s loaded checked", $realtime,
                 case_values.exists("partial_taps") ? case_values["partial_taps"] : "?");

        load_case(name);
        keep_sets(case_input, FIRST_SETS);
        case_output = case_output[0:4 * FIRST_SETS - 1];
        case_input_after = case_input;
        case_output_after = case_output;
        case_readback.delete();
        case_readback_after.delete();
        quiet_reset();
        start_stream(case_input);
        expect_stream(case_output, case_readback, "output.hex", "readback.hex");
        wait_output_done();
        $display("%0.0f ns: first %0d output sets checked", $realtime, FIRST_SETS);
        for (int r = 0; r < 3; r++) begin
            quiet_reset();
            reset_in_traffic(r == 1 ? RESET_BOTH : RESET_CORE, 60 + 37 * r, r + 1, (0.4 + 3.5 * r) * core_period_ns);
            $display("%0.0f ns: first %0d output sets after %s checked", $realtime, FIRST_SETS, reset_label(r == 1 ? RESET_BOTH : RESET_CORE));
        end

        load_case("reset_partial");
        quiet_reset();
        reset_in_traffic(RESET_CORE, case_int("reset_after_sets", 0), 2, 1.4 * core_period_ns);
        $display("%0.0f ns: output after a core reset that follows a whole prototype checked", $realtime);
    endtask

    // Readback during an input stall. Each run plays its case with the input
    // paced at the frame rate and stopped at the case's pauses, and compares
    // every sample beat and every readback packet with the model.
    localparam int STALL_RUN_COUNT = 8;
    localparam string STALL_RUNS[STALL_RUN_COUNT] = '{"stall_boundary", "stall_split", "stall_done", "stall_pending",
                                                      "stall_two", "stall_backpressure", "stall_resume", "stall_quiet"};

    // Bounds on the stall packets, from the request's last beat (beyond the
    // stall time) and from the packet before it in the same stall. The RTL
    // gives them, and 0 leaves a bound unchecked.
    localparam int STALL_PACKET_BOUND = 0;
    localparam int NEXT_PACKET_BOUND = 0;

    function automatic bit is_stall_run(string name);
        foreach (STALL_RUNS[i]) begin
            if (STALL_RUNS[i] == name) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic run_stall(string name);
        string folder = name == "stall_backpressure" ? "stall_pending" : name;
        int    packets_before = stall_packets;
        int    held_before = header_stalls;
        int    expected;

        // The output is held through each stall of the backpressure run and
        // sees only short drops elsewhere, so that no set waits at a pause.
        pacing = PACE_FRAME;
        stretch_fe = 1'b0;
        ready_mode = name == "stall_backpressure" ? READY_STALL : READY_ALWAYS;
        stall_timed = name != "stall_backpressure";
        ready_hold_from = -1;
        ready_hold_to = -1;
        load_case(folder);
        expected = case_int("stall_packets", -1);
        $display("%0.0f ns: run %s on case %s, %0d pauses, %0d stall packets expected", $realtime, name, folder,
                 case_pause_beat.size(), expected);
        quiet_reset();
        start_paused_stream();
        expect_stream(case_output, case_readback, "output.hex", case_readback_name);
        wait_output_done();

        // every pause taken, and a stall packet for each request that a long one found pending
        if (pause_beat.size() != 0) begin
            bench_error($sformatf("%s: %0d pauses not reached", name, pause_beat.size()));
        end
        if (stall_packets - packets_before != expected) begin
            bench_error($sformatf("%s: %0d stall packets, the case gives %0d", name, stall_packets - packets_before, expected));
        end
        if (name == "stall_backpressure" && header_stalls - held_before < expected) begin
            bench_error($sformatf("%s: %0d stall packets held at the header by m_axis_tready, %0d expected",
                                  name, header_stalls - held_before, expected));
        end
        ready_hold_from = -1;
        ready_hold_to = -1;
        $display("%0.0f ns: run %s done, %0d stall packets", $realtime, name, stall_packets - packets_before);
    endtask

    task automatic report_stalls();
        if (stall_first_longest == 0) begin
            return;
        end
        $display("FIGURE stall_first_packet_cycles %0d", stall_first_longest);
        if (stall_next_longest > 0) begin
            $display("FIGURE stall_next_packet_cycles %0d", stall_next_longest);
        end
        if (STALL_PACKET_BOUND == 0 || NEXT_PACKET_BOUND == 0) begin
            $display("stall packet bounds: not given by the RTL, not checked");
        end
        if (STALL_PACKET_BOUND > 0 && stall_first_longest > STALL_CYCLES + STALL_PACKET_BOUND) begin
            bench_error($sformatf("a stall packet ended %0d clk_core cycles after the input stopped, the bound is %0d + %0d",
                                  stall_first_longest, STALL_CYCLES, STALL_PACKET_BOUND));
        end
        if (NEXT_PACKET_BOUND > 0 && stall_next_longest > NEXT_PACKET_BOUND) begin
            bench_error($sformatf("a stall packet ended %0d clk_core cycles after the one before it, the bound is %0d",
                                  stall_next_longest, NEXT_PACKET_BOUND));
        end
    endtask

    // main
    initial begin : main
        real period;
        if (!$value$plusargs("period_ns=%f", period)) begin
            period = 13.333;
        end
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("seed=%d", seed));
        if ($value$plusargs("errors=%d", error_limit)) begin
            error_tail = 4 * error_limit;
        end
        driver_random ^= seed * 32'h0101_0101;
        ready_random ^= seed * 32'h1000_0193;

        // clk_fe runs at twice the period plus 1 ps, so its phase drifts slowly
        core_period_ns = period;
        core_high_ps = $rtoi(period * 1000.0 + 0.5) / 2;
        core_low_ps = $rtoi(period * 1000.0 + 0.5) - core_high_ps;
        fe_high_ps = core_high_ps + core_low_ps;
        fe_low_ps = core_high_ps + core_low_ps + 1;

        fork
            run_core_clock();
            run_fe_clock();
        join_none

        case (test_name)
            "paced", "resets": pacing = PACE_FRAME;
            "config": pacing = PACE_RANDOM;
            default: pacing = PACE_FAST;
        endcase
        ready_mode = (test_name == "backpressure" || test_name == "first_outputs" || test_name == "rls_range")
                   ? READY_PATTERN : READY_ALWAYS;
        stretch_fe = test_name == "paced";
        if (case_name == "") begin
            case (test_name)
                "backpressure", "first_outputs": case_name = "workload";
                "latency": case_name = "tone";
                "resets": case_name = "reset_fe, reset_core";
                default: case_name = test_name;
            endcase
        end
        $display("run %s: case %s, clk_core %0.3f ns, clk_fe %0.3f ns", test_name, case_name,
                 (core_high_ps + core_low_ps) / 1000.0, (fe_high_ps + fe_low_ps) / 1000.0);

        case (test_name)
            "resets": begin
                run_resets();
            end
            "zeros": begin
                play_case(case_name);

                // then a clk_fe reset in mid-adaptation with the FIFO full
                load_case("reset_fe");
                quiet_reset();
                reset_in_traffic(RESET_FE, case_int("k_max", 0) - 4, 3, 0.4 * core_period_ns);
            end
            "latency": begin
                load_case(case_name);
                check_pulses();
            end
            "first_outputs": begin
                run_first_outputs(case_name);
            end
            "stalls": begin
                foreach (STALL_RUNS[i]) begin
                    run_stall(STALL_RUNS[i]);
                end
            end
            default: begin
                if (is_stall_run(test_name)) begin
                    run_stall(test_name);
                end else begin
                    play_case(case_name);
                end
            end
        endcase

        case (test_name)
            "workload": measure_throughput();
            "paced": count_holds();
            "tone": check_tone();
            "rls_range": check_readback_stalls();
            default: ;
        endcase

        // The stall runs can follow another run in the same simulation, which
        // keeps the bench within the twelve runs that sign-off allows.
        if ($test$plusargs("stalls")) begin
            foreach (STALL_RUNS[i]) begin
                run_stall(STALL_RUNS[i]);
            end
        end
        report_stalls();

        report_rls_starts();
        $display("%s: %0d input beats accepted, %0d output sample beats checked of %0d required, %0d readback packets",
                 test_name, total_accepted, samples_verified, samples_required, readback_packets);
        if (samples_verified < samples_required || samples_verified == 0) begin
            bench_error($sformatf("%0d output sample beats checked, %0d required", samples_verified, samples_required));
        end
        if (readback_packets * READBACK_BEATS < readbacks_required) begin
            bench_error($sformatf("%0d readback packets, %0d expected", readback_packets, readbacks_required / READBACK_BEATS));
        end
        if (errors > 0) begin
            finish_fail($sformatf("%0d errors", errors));
        end
        if (!stopped) begin
            stopped = 1'b1;
            $display("BENCH PASS");
        end
        $finish;
    end

    // overall time limit
    initial begin : time_limit
        real limit_ms;
        if (!$value$plusargs("limit_ms=%f", limit_ms)) begin
            limit_ms = 40.0 * FRAME_SCALE;
        end
        #(limit_ms * 1.0e6);
        finish_fail($sformatf("time limit of %0.1f ms simulated reached", limit_ms));
    end

endmodule
