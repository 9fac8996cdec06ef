--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -20,6 +20,7 @@
     output logic         config_readback,
     output logic [1:0]   config_readback_channel,
     output logic [3:0]   config_channel_hold,
+    input  logic         readback_queued,
     input  logic         config_taken,
     input  logic         retire_decoded
 );
@@ -177,8 +178,9 @@
                                     config_restart <= 1'b1;
                                 end
                             end
+                            // ignore a request while another is pending
                             OPCODE_READBACK: begin
-                                if (last && !config_readback) begin
+                                if (last && !config_readback && !readback_queued) begin
                                     config_readback         <= 1'b1;
                                     config_readback_channel <= data[1:0];
                                 end
--- a/rtl/stall_reader.sv
+++ b/rtl/stall_reader.sv
@@ -8,6 +8,7 @@
     input  logic                         set_ready,
     input  logic                         fifo_valid,
     input  logic                         fifo_control,
+    input  logic                         fifo_last,
 
     input  logic                         eq_readback,
     input  logic [1:0]                   eq_readback_channel,
@@ -45,10 +46,11 @@
 
     localparam logic [31:0] UNITY = 32'h0000_4000;
 
-    // starved cycles, no whole set and no sample or marker word at the FIFO head
+    // Count a cycle as starved when no whole set and no sample beat waits. The
+    // front-end reset marker (last without control) is not a sample beat.
     logic starved;
 
-    assign starved = ~set_ready & ~(fifo_valid & ~fifo_control);
+    assign starved = ~set_ready & ~(fifo_valid & ~fifo_control & ~fifo_last);
 
     // pending requests, oldest first
     logic serving_pending;
--- a/rtl/subband_equalizer.sv
+++ b/rtl/subband_equalizer.sv
@@ -194,6 +194,7 @@
         .config_readback        (config_readback),
         .config_readback_channel(config_readback_channel),
         .config_channel_hold    (config_channel_hold),
+        .readback_queued        (readback_queued),
         .config_taken           (config_taken),
         .retire_decoded         (retire_decoded)
     );
@@ -334,6 +335,7 @@
         .set_ready              (set_ready),
         .fifo_valid             (fifo_valid),
         .fifo_control           (fifo_data[35]),
+        .fifo_last              (fifo_data[32]),
         .eq_readback            (eq_readback),
         .eq_readback_channel    (eq_readback_channel),
         .block_cycle            (block_cycle),
