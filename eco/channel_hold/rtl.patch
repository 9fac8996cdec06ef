--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -19,6 +19,7 @@
     output logic [17:0]  config_delta,
     output logic         config_readback,
     output logic [1:0]   config_readback_channel,
+    output logic [3:0]   config_channel_hold,
     input  logic         config_taken,
     input  logic         retire_decoded
 );
@@ -29,6 +30,7 @@
     localparam logic [7:0] OPCODE_HOLD         = 8'h04;
     localparam logic [7:0] OPCODE_RESTART      = 8'h05;
     localparam logic [7:0] OPCODE_READBACK     = 8'h06;
+    localparam logic [7:0] OPCODE_CHANNEL_HOLD = 8'h08;
 
     typedef enum logic [1:0] {
         PACKET_IDLE,
@@ -130,6 +132,7 @@
             config_delta            <= 18'd10592;
             config_readback         <= 1'b0;
             config_readback_channel <= 2'd0;
+            config_channel_hold     <= 4'd0;
         end else begin
             if (config_taken) begin
                 config_restart  <= 1'b0;
@@ -180,6 +183,11 @@
                                     config_readback_channel <= data[1:0];
                                 end
                             end
+                            OPCODE_CHANNEL_HOLD: begin
+                                if (last) begin
+                                    config_channel_hold <= data[3:0];
+                                end
+                            end
                             default: begin
                             end
                         endcase
--- a/rtl/equalizer.sv
+++ b/rtl/equalizer.sv
@@ -10,6 +10,7 @@
 
     input  logic [1:0]  eq_reference,
     input  logic        eq_hold,
+    input  logic [3:0]  eq_channel_hold,
     input  logic        eq_restart,
     input  logic [15:0] eq_lambda,
     input  logic [17:0] eq_delta,
@@ -404,6 +405,8 @@
         .cycle                (cycle),
         .group                (eq_block[1:0]),
         .hold                 (eq_hold),
+        .reference            (eq_reference),
+        .channel_hold         (eq_channel_hold),
         .restart              (restart_clear),
         .lambda               (eq_lambda),
         .delta                (eq_delta),
--- a/rtl/rls_engine.sv
+++ b/rtl/rls_engine.sv
@@ -12,6 +12,8 @@
     input  logic [CYCLE_BITS-1:0] cycle,
     input  logic [1:0]            group,
     input  logic                  hold,
+    input  logic [1:0]            reference,
+    input  logic [3:0]            channel_hold,
     input  logic                  restart,
     input  logic [15:0]           lambda,
     input  logic [17:0]           delta,
@@ -131,6 +133,36 @@
     assign lookup_slot    = start_slot;
     assign lookup_subband = {start_quarter, group};
 
+    // Hold of each slot's pair, the bit of its own channel or of the reference,
+    // and of the next start's pair with the hold setting. Slot s carries channel
+    // (reference + 1 + s) mod 4. The starts take slots 0, 1 and 2 in turn from
+    // slot 0 at each block's first start, so the next start's slot is
+    // next_slot. The commit flag then reads one register where it read the
+    // hold setting; the settings change only at a block start, FIRST_READ - 1
+    // cycles ahead of the block's first start.
+    logic [2:0] pair_hold_next;
+    logic [2:0] pair_hold;
+    logic [3:0] slot_hold;
+    logic       start_hold;
+
+    always_comb begin
+        for (int s = 0; s < 3; s++) begin
+            pair_hold_next[s] = channel_hold[reference] | channel_hold[reference + 2'(s) + 2'd1];
+        end
+    end
+
+    assign slot_hold = {1'b0, pair_hold};
+
+    always_ff @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            pair_hold  <= 3'd0;
+            start_hold <= 1'b0;
+        end else begin
+            pair_hold  <= pair_hold_next;
+            start_hold <= hold | slot_hold[next_slot];
+        end
+    end
+
     // keep two update contexts
     logic [1:0]       active;
     logic [1:0][4:0]  count;
@@ -165,7 +197,7 @@
             if (start) begin
                 active[start_context]      <= 1'b1;
                 count[start_context]       <= 5'd0;
-                commit_flag[start_context] <= !hold;
+                commit_flag[start_context] <= !start_hold;
             end
         end
     end
@@ -839,6 +871,14 @@
         end
     end
 
+    // a start reads the hold of its own pair
+    always_ff @(posedge clock) begin
+        if (reset_n && start) begin
+            assert (start_hold == (hold | channel_hold[reference] | channel_hold[reference + start_slot + 2'd1]))
+                else $error("rls_engine: start of slot %0d with the hold of another pair", start_slot);
+        end
+    end
+
     // macro clocks stop in a frame hold
     always_ff @(posedge core_clock) begin
         assert (frame_enable || !(u_mem_covariance.write_clock_enable || u_mem_covariance.read_clock_enable))
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -19,6 +19,7 @@
     input  logic [17:0] config_delta,
     input  logic        config_readback,
     input  logic [1:0]  config_readback_channel,
+    input  logic [3:0]  config_channel_hold,
     output logic        config_taken,
     output logic [1:0]  eq_reference,
     output logic        eq_hold,
@@ -27,6 +28,7 @@
     output logic [17:0] eq_delta,
     output logic        eq_readback,
     output logic [1:0]  eq_readback_channel,
+    output logic [3:0]  eq_channel_hold,
     output logic [15:0] eq_block,
     output logic [$clog2(1024/LANES)-1:0] block_cycle,
     output logic        readback_queued,
@@ -112,6 +114,7 @@
     logic [17:0] current_delta;
     logic        current_readback;
     logic [1:0]  current_readback_channel;
+    logic [3:0]  current_channel_hold;
 
     logic [1:0]  previous_reference;
     logic        previous_hold;
@@ -120,6 +123,7 @@
     logic [17:0] previous_delta;
     logic        previous_readback;
     logic [1:0]  previous_readback_channel;
+    logic [3:0]  previous_channel_hold;
 
     // One readback at a time, counted from the request until it is served.
     logic       readback_waiting;
@@ -152,6 +156,7 @@
             current_delta             <= DELTA_DEFAULT;
             current_readback          <= 1'b0;
             current_readback_channel  <= 2'd0;
+            current_channel_hold      <= 4'd0;
             previous_reference        <= 2'd0;
             previous_hold             <= 1'b0;
             previous_restart          <= 1'b0;
@@ -159,6 +164,7 @@
             previous_delta            <= DELTA_DEFAULT;
             previous_readback         <= 1'b0;
             previous_readback_channel <= 2'd0;
+            previous_channel_hold     <= 4'd0;
             readback_waiting          <= 1'b0;
             waiting_channel           <= 2'd0;
             eq_reference              <= 2'd0;
@@ -168,6 +174,7 @@
             eq_delta                  <= DELTA_DEFAULT;
             eq_readback               <= 1'b0;
             eq_readback_channel       <= 2'd0;
+            eq_channel_hold           <= 4'd0;
             // the first block start moves it to T - 2 for T = 0
             eq_block                  <= 16'hfffd;
             config_taken              <= 1'b0;
@@ -182,6 +189,7 @@
                 current_delta            <= config_delta;
                 current_readback         <= config_readback & ~readback_busy;
                 current_readback_channel <= config_readback_channel;
+                current_channel_hold     <= config_channel_hold;
 
                 // move the pipeline
                 previous_reference        <= current_reference;
@@ -191,14 +199,16 @@
                 previous_delta            <= current_delta;
                 previous_readback         <= current_readback;
                 previous_readback_channel <= current_readback_channel;
+                previous_channel_hold     <= current_channel_hold;
 
                 // settings of the block being equalized
-                eq_reference <= previous_reference;
-                eq_hold      <= previous_hold;
-                eq_restart   <= previous_restart | (previous_reference != eq_reference);
-                eq_lambda    <= previous_lambda;
-                eq_delta     <= previous_delta;
-                eq_block     <= eq_block + 16'd1;
+                eq_reference    <= previous_reference;
+                eq_hold         <= previous_hold;
+                eq_restart      <= previous_restart | (previous_reference != eq_reference);
+                eq_lambda       <= previous_lambda;
+                eq_delta        <= previous_delta;
+                eq_channel_hold <= previous_channel_hold;
+                eq_block        <= eq_block + 16'd1;
 
                 // serve or keep a readback request
                 eq_readback         <= readback_serve;
--- a/rtl/subband_equalizer.sv
+++ b/rtl/subband_equalizer.sv
@@ -112,6 +112,7 @@
     logic [17:0]  config_delta;
     logic         config_readback;
     logic [1:0]   config_readback_channel;
+    logic [3:0]   config_channel_hold;
     logic         config_taken;
 
     logic [1:0]   eq_reference;
@@ -121,6 +122,7 @@
     logic [17:0]  eq_delta;
     logic         eq_readback;
     logic [1:0]   eq_readback_channel;
+    logic [3:0]   eq_channel_hold;
     logic [15:0]  eq_block;
 
     logic [$clog2(1024/LANES)-1:0] block_cycle;
@@ -148,6 +150,7 @@
         .config_delta           (config_delta),
         .config_readback        (config_readback),
         .config_readback_channel(config_readback_channel),
+        .config_channel_hold    (config_channel_hold),
         .config_taken           (config_taken),
         .eq_reference           (eq_reference),
         .eq_hold                (eq_hold),
@@ -156,6 +159,7 @@
         .eq_delta               (eq_delta),
         .eq_readback            (eq_readback),
         .eq_readback_channel    (eq_readback_channel),
+        .eq_channel_hold        (eq_channel_hold),
         .eq_block               (eq_block),
         .block_cycle            (block_cycle),
         .readback_queued        (readback_queued),
@@ -189,6 +193,7 @@
         .config_delta           (config_delta),
         .config_readback        (config_readback),
         .config_readback_channel(config_readback_channel),
+        .config_channel_hold    (config_channel_hold),
         .config_taken           (config_taken),
         .retire_decoded         (retire_decoded)
     );
@@ -288,6 +293,7 @@
         .sweep              (sweep),
         .eq_reference       (eq_reference),
         .eq_hold            (eq_hold),
+        .eq_channel_hold    (eq_channel_hold),
         .eq_restart         (eq_restart),
         .eq_lambda          (eq_lambda),
         .eq_delta           (eq_delta),
