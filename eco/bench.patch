diff --git a/design.json b/design.json
index b5a4728..4969965 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
       "+test=tone",
       "+test=latency",
       "+test=first_outputs +verilator+rand+reset+2",
-      "+test=first_outputs +verilator+rand+reset+0",
+      "+test=first_outputs +verilator+rand+reset+0 +stalls",
       "+test=backpressure",
       "+test=zeros",
       "+test=config",
diff --git a/tb/subband_equalizer_tb.sv b/tb/subband_equalizer_tb.sv
index c38950b..e1e6f95 100644
--- a/tb/subband_equalizer_tb.sv
+++ b/tb/subband_equalizer_tb.sv
@@ -22,6 +22,21 @@ module subband_equalizer_tb #(
 
     localparam int READY_ALWAYS = 0;
     localparam int READY_PATTERN = 1;
+    localparam int READY_STALL = 2;
+
+    // Readback during an input stall. A stall begins after STALL_CYCLES
+    // starved cycles with a request pending. A pause of the input clears that
+    // time by QUIET_MARGIN either way, which covers the crossing of a beat to
+    // the core, the frame decision and the driver's alignment to clk_fe. A
+    // request sent just before a pause is decoded only after the frame in
+    // flight, so a long pause adds a frame. A resume pause does not, and
+    // suits only a request pending before the last set of the pause.
+    localparam int STALL_CYCLES = 1024;
+    localparam int QUIET_MARGIN = 16;
+    localparam int PAUSE_SHORT = 0;
+    localparam int PAUSE_LONG = 1;
+    localparam int PAUSE_RESUME = 2;
+    localparam logic [31:0] STALL_FLAG = 32'h0080_0000;
 
     localparam int RESET_FE = 0;
     localparam int RESET_CORE = 1;
@@ -143,6 +158,10 @@ module subband_equalizer_tb #(
     beat_t case_input_after[$];
     beat_t case_output_after[$];
     beat_t case_readback_after[$];
+    int    case_pause_beat[$];
+    int    case_pause_kind[$];
+    int    case_pause_extra[$];
+    string case_readback_name = "readback.hex";
     string case_values[string];
     string case_folder = "";
 
@@ -237,13 +256,50 @@ module subband_equalizer_tb #(
         end
     endfunction
 
+    // pauses of the input, one line each: beat index, short, long or resume, extra cycles
+    function automatic void read_pauses(string path);
+        int    fd;
+        int    beat;
+        int    extra;
+        string quiet;
+        string line;
+        case_pause_beat.delete();
+        case_pause_kind.delete();
+        case_pause_extra.delete();
+        fd = $fopen(path, "r");
+        if (fd == 0) begin
+            return;
+        end
+        while ($fgets(line, fd) != 0) begin
+            if (is_comment(line)) begin
+                continue;
+            end
+            if ($sscanf(line, "%d %s %d", beat, quiet, extra) != 3 ||
+                (quiet != "short" && quiet != "long" && quiet != "resume")) begin
+                finish_fail($sformatf("%s: unreadable line '%s'", path, trim(line)));
+                break;
+            end
+            case_pause_beat.push_back(beat);
+            case_pause_kind.push_back(quiet == "short" ? PAUSE_SHORT : quiet == "long" ? PAUSE_LONG : PAUSE_RESUME);
+            case_pause_extra.push_back(extra);
+        end
+        $fclose(fd);
+    endfunction
+
     task automatic load_case(string name);
         case_folder = {"tests/cases/", name};
         require_beats("input.hex", case_input);
         require_beats("output.hex", case_output);
-        if (read_beats({case_folder, "/readback.hex"}, case_readback) < 0) begin
-            case_readback.delete();
+
+        // the packets after a stall depend on the lane count
+        case_readback_name = $sformatf("readback_lanes%0d.hex", LANES);
+        if (read_beats({case_folder, "/", case_readback_name}, case_readback) < 0) begin
+            case_readback_name = "readback.hex";
+            if (read_beats({case_folder, "/readback.hex"}, case_readback) < 0) begin
+                case_readback.delete();
+            end
         end
+        read_pauses({case_folder, "/pauses.txt"});
         if (read_beats({case_folder, "/input_after.hex"}, case_input_after) < 0) begin
             case_input_after.delete();
         end
@@ -327,9 +383,63 @@ module subband_equalizer_tb #(
     int      set_period = FRAME_FE_CYCLES;
     int      gap_left = 0;
     realtime core_release_time = -1.0e9;
+    longint  core_cycle = 0;
+    realtime accepted_at = 0.0;
+    longint  accepted_cycle = 0;
+    int      samples_accepted = 0;
     event    trigger_accepted;
     realtime trigger_time = 0.0;
 
+    // Pauses of the stream. The input stops after the beat before a pause for
+    // a quiet time in clk_core cycles, counted from that beat's acceptance,
+    // short of the stall time or beyond it.
+    int      pause_beat[$];
+    int      pause_kind[$];
+    int      pause_extra[$];
+    bit      pause_open = 1'b0;
+    realtime pause_until = 0.0;
+    longint  stall_from_cycle = -1;
+    int      stall_from_samples = -1;
+    longint  ready_hold_from = -1;
+    longint  ready_hold_to = -1;
+
+    function automatic int quiet_cycles(int kind, int extra);
+        case (kind)
+            PAUSE_SHORT: return STALL_CYCLES - QUIET_MARGIN;
+            PAUSE_LONG: return STALL_CYCLES + FRAME_CYCLES + QUIET_MARGIN + extra;
+            default: return STALL_CYCLES + QUIET_MARGIN + extra;
+        endcase
+    endfunction
+
+    function automatic bit pause_allows();
+        if (pause_beat.size() == 0 || stream_accepted != pause_beat[0]) begin
+            return 1'b1;
+        end
+        if (!pause_open) begin
+            int    quiet = quiet_cycles(pause_kind[0], pause_extra[0]);
+            string against = pause_kind[0] == PAUSE_SHORT ? "short of" : "beyond";
+            pause_open = 1'b1;
+            pause_until = accepted_at + quiet * core_period_ns;
+            $display("%0.0f ns: input stopped before beat %0d for %0d clk_core cycles, %s the stall time",
+                     accepted_at, pause_beat[0], quiet, against);
+            // a pause with no sample beat since the last long one goes on with its stall
+            if (pause_kind[0] != PAUSE_SHORT && samples_accepted != stall_from_samples) begin
+                stall_from_cycle = accepted_cycle;
+                stall_from_samples = samples_accepted;
+                ready_hold_from = accepted_cycle + STALL_CYCLES / 2;
+                ready_hold_to = accepted_cycle + STALL_CYCLES + 300;
+            end
+        end
+        if ($realtime < pause_until) begin
+            return 1'b0;
+        end
+        void'(pause_beat.pop_front());
+        void'(pause_kind.pop_front());
+        void'(pause_extra.pop_front());
+        pause_open = 1'b0;
+        return 1'b1;
+    endfunction
+
     // Sets come one frame apart, or one or two clk_fe cycles later. In the
     // paced run a stretch of clk_fe by half or a whole clk_core cycle makes
     // the holds of odd length too.
@@ -349,6 +459,9 @@ module subband_equalizer_tb #(
 
     function automatic bit may_offer(logic [2:0] user);
         bit set_start = user == 3'd0;
+        if (!pause_allows()) begin
+            return 1'b0;
+        end
         case (pacing)
             PACE_FRAME: begin
                 return !set_start || fe_since_set >= set_period;
@@ -406,6 +519,9 @@ module subband_equalizer_tb #(
             end
             stream_accepted++;
             total_accepted++;
+            accepted_at = $realtime;
+            accepted_cycle = core_cycle;
+            samples_accepted += int'(!offered[35]);
             if (!offered[35] && offered[34:33] == 2'd3) begin
                 stream_sets++;
             end
@@ -440,12 +556,23 @@ module subband_equalizer_tb #(
 
     task automatic start_stream(ref beat_t beats[$]);
         source = beats;
+        pause_beat.delete();
+        pause_kind.delete();
+        pause_extra.delete();
+        pause_open = 1'b0;
         stream_accepted = 0;
         stream_sets = 0;
         trigger_index = -1;
         driver_hold = 1'b0;
     endtask
 
+    task automatic start_paused_stream();
+        start_stream(case_input);
+        pause_beat = case_pause_beat;
+        pause_kind = case_pause_kind;
+        pause_extra = case_pause_extra;
+    endtask
+
     // output ready patterns
     int ready_low_left = 0;
     int ready_period_count = 0;
@@ -455,6 +582,9 @@ module subband_equalizer_tb #(
         @(negedge clk_core);
         if (ready_mode == READY_ALWAYS) begin
             m_axis_tready = 1'b1;
+        end else if (ready_mode == READY_STALL && core_cycle >= ready_hold_from && core_cycle < ready_hold_to) begin
+            // hold the output from halfway through a long pause until well after the stall packet
+            m_axis_tready = 1'b0;
         end else if (ready_low_left > 0) begin
             ready_low_left--;
             m_axis_tready = 1'b0;
@@ -463,7 +593,7 @@ module subband_equalizer_tb #(
             // every offset of a frame over the run.
             ready_period_count = 0;
             ready_drops++;
-            if (ready_drops % 40 == 0) begin
+            if (ready_drops % 40 == 0 && ready_mode == READY_PATTERN) begin
                 ready_low_left = FRAME_SCALE * (300 + int'(next_random(ready_random) % 1500));
             end else begin
                 ready_low_left = int'(next_random(ready_random) % 9);
@@ -509,7 +639,6 @@ module subband_equalizer_tb #(
     endtask
 
     // output monitor
-    longint core_cycle = 0;
     longint last_activity = 0;
     int     sample_position = 0;
     int     readback_position = 0;
@@ -551,6 +680,36 @@ module subband_equalizer_tb #(
         end
     endtask
 
+    // Time each stall packet from the input beat before the pause, or from
+    // the packet before it where no sample beat came in between. The bounds
+    // hold with the output ready and no sample beat arriving, so only such
+    // packets count.
+    int     stall_packets = 0;
+    int     stall_first_longest = 0;
+    int     stall_next_longest = 0;
+    bit     stall_timed = 1'b0;
+    longint stall_last_tlast = -1;
+    int     stall_last_samples = -1;
+
+    function automatic void time_stall_packet();
+        int  cycles;
+        bit  next = stall_last_tlast >= 0 && samples_accepted == stall_last_samples;
+        bit  timed = stall_timed && (next || samples_accepted == stall_from_samples);
+        string from = next ? "the stall packet before it" : "the last input beat before the pause";
+        string note = timed ? "" : ", not timed";
+        cycles = int'(core_cycle - (next ? stall_last_tlast : stall_from_cycle));
+        stall_packets++;
+        $display("%0.0f ns: stall packet %0d, tlast %0d clk_core cycles after %s%s", $realtime, stall_packets, cycles,
+                 from, note);
+        if (timed && next && cycles > stall_next_longest) begin
+            stall_next_longest = cycles;
+        end else if (timed && !next && cycles > stall_first_longest) begin
+            stall_first_longest = cycles;
+        end
+        stall_last_tlast = core_cycle;
+        stall_last_samples = samples_accepted;
+    endfunction
+
     logic [31:0] readback_header = '0;
     int          readback_stall_cycles = 0;
     int          header_stalls = 0;
@@ -585,6 +744,9 @@ module subband_equalizer_tb #(
             end
             readback_position = 0;
             readback_packets++;
+            if (readback_header & STALL_FLAG) begin
+                time_stall_packet();
+            end
             stalled_packets += int'(packet_stalled);
             packet_stalled = 1'b0;
             $display("%0.0f ns: readback packet %0d, header %08h", $realtime, readback_packets,
@@ -1635,6 +1797,88 @@ module subband_equalizer_tb #(
         $display("%0.0f ns: output after a core reset that follows a whole prototype checked", $realtime);
     endtask
 
+    // Readback during an input stall. Each run plays its case with the input
+    // paced at the frame rate and stopped at the case's pauses, and compares
+    // every sample beat and every readback packet with the model.
+    localparam int STALL_RUN_COUNT = 8;
+    localparam string STALL_RUNS[STALL_RUN_COUNT] = '{"stall_boundary", "stall_split", "stall_done", "stall_pending",
+                                                      "stall_two", "stall_backpressure", "stall_resume", "stall_quiet"};
+
+    // Bounds on the stall packets, from the request's last beat (beyond the
+    // stall time) and from the packet before it in the same stall. The RTL
+    // gives them, and 0 leaves a bound unchecked.
+    localparam int STALL_PACKET_BOUND = 0;
+    localparam int NEXT_PACKET_BOUND = 0;
+
+    function automatic bit is_stall_run(string name);
+        foreach (STALL_RUNS[i]) begin
+            if (STALL_RUNS[i] == name) begin
+                return 1'b1;
+            end
+        end
+        return 1'b0;
+    endfunction
+
+    task automatic run_stall(string name);
+        string folder = name == "stall_backpressure" ? "stall_pending" : name;
+        int    packets_before = stall_packets;
+        int    held_before = header_stalls;
+        int    expected;
+
+        // The output is held through each stall of the backpressure run and
+        // sees only short drops elsewhere, so that no set waits at a pause.
+        pacing = PACE_FRAME;
+        stretch_fe = 1'b0;
+        ready_mode = name == "stall_backpressure" ? READY_STALL : READY_ALWAYS;
+        stall_timed = name != "stall_backpressure";
+        ready_hold_from = -1;
+        ready_hold_to = -1;
+        load_case(folder);
+        expected = case_int("stall_packets", -1);
+        $display("%0.0f ns: run %s on case %s, %0d pauses, %0d stall packets expected", $realtime, name, folder,
+                 case_pause_beat.size(), expected);
+        quiet_reset();
+        start_paused_stream();
+        expect_stream(case_output, case_readback, "output.hex", case_readback_name);
+        wait_output_done();
+
+        // every pause taken, and a stall packet for each request that a long one found pending
+        if (pause_beat.size() != 0) begin
+            bench_error($sformatf("%s: %0d pauses not reached", name, pause_beat.size()));
+        end
+        if (stall_packets - packets_before != expected) begin
+            bench_error($sformatf("%s: %0d stall packets, the case gives %0d", name, stall_packets - packets_before, expected));
+        end
+        if (name == "stall_backpressure" && header_stalls - held_before < expected) begin
+            bench_error($sformatf("%s: %0d stall packets held at the header by m_axis_tready, %0d expected",
+                                  name, header_stalls - held_before, expected));
+        end
+        ready_hold_from = -1;
+        ready_hold_to = -1;
+        $display("%0.0f ns: run %s done, %0d stall packets", $realtime, name, stall_packets - packets_before);
+    endtask
+
+    task automatic report_stalls();
+        if (stall_first_longest == 0) begin
+            return;
+        end
+        $display("FIGURE stall_first_packet_cycles %0d", stall_first_longest);
+        if (stall_next_longest > 0) begin
+            $display("FIGURE stall_next_packet_cycles %0d", stall_next_longest);
+        end
+        if (STALL_PACKET_BOUND == 0 || NEXT_PACKET_BOUND == 0) begin
+            $display("stall packet bounds: not given by the RTL, not checked");
+        end
+        if (STALL_PACKET_BOUND > 0 && stall_first_longest > STALL_CYCLES + STALL_PACKET_BOUND) begin
+            bench_error($sformatf("a stall packet ended %0d clk_core cycles after the input stopped, the bound is %0d + %0d",
+                                  stall_first_longest, STALL_CYCLES, STALL_PACKET_BOUND));
+        end
+        if (NEXT_PACKET_BOUND > 0 && stall_next_longest > NEXT_PACKET_BOUND) begin
+            bench_error($sformatf("a stall packet ended %0d clk_core cycles after the one before it, the bound is %0d",
+                                  stall_next_longest, NEXT_PACKET_BOUND));
+        end
+    endtask
+
     // main
     initial begin : main
         real period;
@@ -1700,8 +1944,17 @@ module subband_equalizer_tb #(
             "first_outputs": begin
                 run_first_outputs(case_name);
             end
+            "stalls": begin
+                foreach (STALL_RUNS[i]) begin
+                    run_stall(STALL_RUNS[i]);
+                end
+            end
             default: begin
-                play_case(case_name);
+                if (is_stall_run(test_name)) begin
+                    run_stall(test_name);
+                end else begin
+                    play_case(case_name);
+                end
             end
         endcase
 
@@ -1713,6 +1966,15 @@ module subband_equalizer_tb #(
             default: ;
         endcase
 
+        // The stall runs can follow another run in the same simulation, which
+        // keeps the bench within the twelve runs that sign-off allows.
+        if ($test$plusargs("stalls")) begin
+            foreach (STALL_RUNS[i]) begin
+                run_stall(STALL_RUNS[i]);
+            end
+        end
+        report_stalls();
+
         report_rls_starts();
         $display("%s: %0d input beats accepted, %0d output sample beats checked of %0d required, %0d readback packets",
                  test_name, total_accepted, samples_verified, samples_required, readback_packets);
