--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -19,6 +19,7 @@
     output logic [17:0]  config_delta,
     output logic         config_readback,
     output logic [1:0]   config_readback_channel,
+    output logic         config_stamp,
     input  logic         config_taken,
     input  logic         retire_decoded
 );
@@ -29,6 +30,7 @@
     localparam logic [7:0] OPCODE_HOLD         = 8'h04;
     localparam logic [7:0] OPCODE_RESTART      = 8'h05;
     localparam logic [7:0] OPCODE_READBACK     = 8'h06;
+    localparam logic [7:0] OPCODE_STAMP        = 8'h0A;
 
     typedef enum logic [1:0] {
         PACKET_IDLE,
@@ -130,6 +132,7 @@
             config_delta            <= 18'd10592;
             config_readback         <= 1'b0;
             config_readback_channel <= 2'd0;
+            config_stamp            <= 1'b0;
         end else begin
             if (config_taken) begin
                 config_restart  <= 1'b0;
@@ -180,6 +183,11 @@
                                     config_readback_channel <= data[1:0];
                                 end
                             end
+                            OPCODE_STAMP: begin
+                                if (last) begin
+                                    config_stamp <= data[0];
+                                end
+                            end
                             default: begin
                             end
                         endcase
--- a/rtl/output_queue.sv
+++ b/rtl/output_queue.sv
@@ -20,6 +20,8 @@
     input  logic [5:0]  stall_index,
     input  logic [31:0] stall_data,
     input  logic        stall_done,
+    input  logic        stamp_enable,
+    input  logic [7:0]  stamp_value,
     output logic [31:0] m_axis_tdata,
     output logic [2:0]  m_axis_tuser,
     output logic        m_axis_tlast,
@@ -91,6 +93,21 @@
     assign send_readback = advance & (sending_readback | (readback_full & ~mid_set));
     assign send_sample   = advance & ~send_readback & ~queue_empty;
 
+    // Load the frame stamp at the frame start. Every beat of a frame reaches
+    // the queue after that edge and before the next frame's, so each beat
+    // carries the stamp of its own frame.
+    logic [7:0]  stamp;
+    logic [31:0] queue_data;
+
+    always_ff @(posedge clock) begin
+        if (frame_start && stamp_enable) begin
+            stamp <= stamp_value;
+        end
+    end
+
+    // replace the low byte of channel 0
+    assign queue_data = (stamp_enable && sample_channel == 2'd0) ? {sample_data[31:8], stamp} : sample_data;
+
     // sample queue
     logic [DEPTH-1:0][33:0] queue;
     logic [3:0]             queue_head;
@@ -112,7 +129,7 @@
 
     always_ff @(posedge queue_clock) begin
         if (sample_take) begin
-            queue[queue_tail] <= {sample_channel, sample_data};
+            queue[queue_tail] <= {sample_channel, queue_data};
         end
         assert (sample_take || scan_en)
             else $error("output_queue: queue clock edge without a sample taken");
--- a/rtl/subband_equalizer.sv
+++ b/rtl/subband_equalizer.sv
@@ -112,6 +112,7 @@
     logic [17:0]  config_delta;
     logic         config_readback;
     logic [1:0]   config_readback_channel;
+    logic         config_stamp;
     logic         config_taken;
 
     logic [1:0]   eq_reference;
@@ -189,6 +190,7 @@
         .config_delta           (config_delta),
         .config_readback        (config_readback),
         .config_readback_channel(config_readback_channel),
+        .config_stamp           (config_stamp),
         .config_taken           (config_taken),
         .retire_decoded         (retire_decoded)
     );
@@ -401,6 +403,12 @@
         .sample_data     (sample_data)
     );
 
+    // Stamp each frame with the low bits of the data block being equalized,
+    // which is (n - 16) / 8 modulo 256 for output set n.
+    logic [7:0] frame_stamp;
+
+    assign frame_stamp = eq_block[7:0];
+
     // output queue
     output_queue #(.LANES(LANES)) u_output (
         .clock           (clk_core),
@@ -421,6 +429,8 @@
         .stall_index     (stall_index),
         .stall_data      (stall_data),
         .stall_done      (stall_done),
+        .stamp_enable    (config_stamp),
+        .stamp_value     (frame_stamp),
         .m_axis_tdata    (m_axis_tdata),
         .m_axis_tuser    (m_axis_tuser),
         .m_axis_tlast    (m_axis_tlast),
