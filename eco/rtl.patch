diff --git a/design.json b/design.json
index a8d0dfc..50ba7c6 100644
--- a/design.json
+++ b/design.json
@@ -22,6 +22,8 @@
     "rtl/rls_queue.sv",
     "rtl/sequencer.sv",
     "rtl/sram_256x32.sv",
+    "rtl/sram_256x32_dual_clock.sv",
+    "rtl/stall_reader.sv",
     "rtl/synchronizer.sv",
     "rtl/synthesis_bank.sv",
     "rtl/synthesis_fft.sv",
diff --git a/rtl/config_decoder.sv b/rtl/config_decoder.sv
index 379b503..fc4ea04 100644
--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -19,7 +19,8 @@ module config_decoder (
     output logic [17:0]  config_delta,
     output logic         config_readback,
     output logic [1:0]   config_readback_channel,
-    input  logic         config_taken
+    input  logic         config_taken,
+    input  logic         retire_decoded
 );
 
     localparam logic [7:0] OPCODE_COEFFICIENTS = 8'h01;
@@ -134,6 +135,9 @@ module config_decoder (
                 config_restart  <= 1'b0;
                 config_readback <= 1'b0;
             end
+            if (retire_decoded) begin
+                config_readback <= 1'b0;
+            end
 
             if (marker_pop) begin
                 packet_state <= PACKET_IDLE;
diff --git a/rtl/equalizer.sv b/rtl/equalizer.sv
index ea45a3a..bfaec8b 100644
--- a/rtl/equalizer.sv
+++ b/rtl/equalizer.sv
@@ -32,7 +32,13 @@ module equalizer #(
     output logic        readback_valid,
     output logic [5:0]  readback_index,
     output logic [31:0] readback_data,
-    output logic        readback_done
+    output logic        readback_done,
+
+    input  logic        stall_read,
+    input  logic        stall_read_clock,
+    input  logic [7:0]  stall_read_address,
+    output logic [31:0] stall_read_data,
+    output logic [2:0][15:0] weights_valid
 );
 
     localparam int BLOCK      = 8 * 128 / LANES;
@@ -193,6 +199,17 @@ module equalizer #(
         end
     end
 
+    // Gate the read port of the weights memory on its own, so that a stall
+    // read runs it while the frame clock and every counter stay stopped.
+    logic weights_read_clock;
+
+    clock_gate u_weights_read_gate (
+        .clock_in    (clock),
+        .enable      (gate_enable | stall_read_clock),
+        .test_enable (scan_en),
+        .clock_out   (weights_read_clock)
+    );
+
     // store w0, w1 and x(m - 1) at {slot, subband, word}
     logic        weight_read;
     logic [7:0]  weight_read_address;
@@ -205,21 +222,24 @@ module equalizer #(
     assign weight_read         = tag_valid[0] && step != 2'd3;
     assign weight_read_address = {tag_read.slot, tag_read.subband, step};
 
-    sram_256x32 u_mem_weights (
+    sram_256x32_dual_clock u_mem_weights (
         .clock         (frame_clock),
+        .read_clock    (weights_read_clock),
         .write_enable  (weight_write),
         .write_address (weight_write_address),
         .write_data    (weight_write_data),
-        .read_enable   (weight_read),
-        .read_address  (weight_read_address),
+        .read_enable   (weight_read | stall_read),
+        .read_address  (stall_read ? stall_read_address : weight_read_address),
         .read_data     (weight_read_data)
     );
 
     // capture beside the macro
-    always_ff @(posedge frame_clock) begin
+    always_ff @(posedge weights_read_clock) begin
         weight_capture <= weight_read_data;
     end
 
+    assign stall_read_data = weight_capture;
+
     // Words arrive in steps 2 (w0), 3 (w1) and 0 (x(m - 1)). A pair whose
     // weights were restarted uses (1, 0) and 0 until its first update is
     // written, and every pair of a restarted block uses x(m - 1) = 0.
@@ -415,6 +435,8 @@ module equalizer #(
         end
     end
 
+    assign weights_valid = weights_state;
+
     // The history write of a pair moves one cycle later when it meets an
     // RLS write-back, which comes at most once in five cycles.
     logic history_now;
@@ -508,4 +530,14 @@ module equalizer #(
         end
     end
 
+    // check the stall read on the ungated clock
+    always_ff @(posedge clock) begin
+        if (reset_n) begin
+            assert (!(stall_read && weight_read))
+                else $error("equalizer: datapath read of the weights memory in a stall read, cycle %0d", cycle);
+            assert (!(stall_read_clock && frame_run))
+                else $error("equalizer: frame clock running in a stall read, cycle %0d", cycle);
+        end
+    end
+
 endmodule
diff --git a/rtl/output_queue.sv b/rtl/output_queue.sv
index 81c9633..f4041cc 100644
--- a/rtl/output_queue.sv
+++ b/rtl/output_queue.sv
@@ -14,6 +14,11 @@ module output_queue #(
     input  logic [5:0]  readback_index,
     input  logic [31:0] readback_data,
     input  logic        readback_done,
+    input  logic        stall_busy,
+    input  logic        stall_valid,
+    input  logic [5:0]  stall_index,
+    input  logic [31:0] stall_data,
+    input  logic        stall_done,
     output logic [31:0] m_axis_tdata,
     output logic [2:0]  m_axis_tuser,
     output logic        m_axis_tlast,
@@ -58,6 +63,17 @@ module output_queue #(
     assign readback_take = readback_valid & active_previous;
     assign done_take     = readback_done & active_previous;
 
+    // The stall reader runs on the ungated clock, so its strobes count as they come.
+    logic        buffer_write;
+    logic [5:0]  buffer_index;
+    logic [31:0] buffer_data;
+    logic        buffer_done;
+
+    assign buffer_write = readback_take | stall_valid;
+    assign buffer_index = stall_valid ? stall_index : readback_index;
+    assign buffer_data  = stall_valid ? stall_data : readback_data;
+    assign buffer_done  = done_take | stall_done;
+
     // output register control
     logic       advance;
     logic       sending_readback;
@@ -109,12 +125,14 @@ module output_queue #(
 
     // Register the credit for a frame: free slots less the beats still to come.
     // It counts a frame starting now at once, and beats leaving now one cycle
-    // late, so it never runs ahead of the queue.
+    // late, so it never runs ahead of the queue. Withholding it also keeps
+    // frames from starting while a stall read runs, which leaves the frame
+    // start condition of the sequencer as it is.
     always_ff @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
             frame_credit <= 1'b1;
         end else begin
-            frame_credit <= (in_flight + queue_count + (frame_start ? 5'd4 : 5'd0)) <= 5'(DEPTH - 4);
+            frame_credit <= ((in_flight + queue_count + (frame_start ? 5'd4 : 5'd0)) <= 5'(DEPTH - 4)) & ~stall_busy;
         end
     end
 
@@ -122,8 +140,8 @@ module output_queue #(
     logic [WORDS-1:0][31:0] readback_buffer;
 
     always_ff @(posedge clock) begin
-        if (readback_take) begin
-            readback_buffer[readback_index] <= readback_data;
+        if (buffer_write) begin
+            readback_buffer[buffer_index] <= buffer_data;
         end
     end
 
@@ -134,10 +152,10 @@ module output_queue #(
             sending_readback <= 1'b0;
             send_index       <= '0;
         end else begin
-            if (readback_take) begin
+            if (buffer_write) begin
                 readback_room <= 1'b0;
             end
-            if (done_take) begin
+            if (buffer_done) begin
                 readback_full <= 1'b1;
             end
             if (send_readback) begin
@@ -197,8 +215,16 @@ module output_queue #(
                 else $error("output_queue: sample queue overflow");
             assert (!(sample_take && in_flight == '0))
                 else $error("output_queue: sample without a frame");
-            assert (!(readback_take && (readback_index >= 6'(WORDS) || sending_readback || readback_full)))
+            assert (!(buffer_write && (buffer_index >= 6'(WORDS) || sending_readback || readback_full)))
                 else $error("output_queue: readback word outside the packet");
+            assert (!(buffer_done && (sending_readback || readback_full)))
+                else $error("output_queue: second readback packet in the buffer");
+            assert (!((readback_take || done_take) && (stall_busy || stall_valid || stall_done)))
+                else $error("output_queue: datapath readback word during a stall packet");
+            assert (!(frame_left != '0 && stall_busy))
+                else $error("output_queue: frame running in a stall read");
+            assert (!(frame_start && stall_busy))
+                else $error("output_queue: frame start in a stall read");
         end
     end
 
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index 5042ef8..a9a9389 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -27,7 +27,12 @@ module sequencer #(
     output logic [17:0] eq_delta,
     output logic        eq_readback,
     output logic [1:0]  eq_readback_channel,
-    output logic [15:0] eq_block
+    output logic [15:0] eq_block,
+    output logic [$clog2(1024/LANES)-1:0] block_cycle,
+    output logic        readback_queued,
+    output logic [1:0]  queued_channel,
+    input  logic        retire_serving,
+    input  logic        retire_queued
 );
 
     localparam int FRAME      = 128 / LANES;
@@ -128,6 +133,11 @@ module sequencer #(
     assign readback_due     = readback_waiting | previous_readback;
     assign readback_channel = readback_waiting ? waiting_channel : previous_readback_channel;
 
+    // requests for the stall reader, at most one of the three stages at a time
+    assign block_cycle     = cycle;
+    assign readback_queued = readback_busy;
+    assign queued_channel  = readback_due ? readback_channel : current_readback_channel;
+
     // A request taken at block T is due at T + 2 at the earliest, and the one
     // before it was served no later than T, so a block never follows a served
     // block straight away and readback_room has seen its words.
@@ -196,6 +206,16 @@ module sequencer #(
                 readback_waiting    <= readback_due & ~readback_serve;
                 waiting_channel     <= readback_channel;
             end
+
+            // retire a request that a stall packet answered
+            if (retire_serving) begin
+                eq_readback <= 1'b0;
+            end
+            if (retire_queued) begin
+                current_readback  <= 1'b0;
+                previous_readback <= 1'b0;
+                readback_waiting  <= 1'b0;
+            end
         end
     end
 
@@ -208,6 +228,10 @@ module sequencer #(
                 else $error("sequencer: sweep outside an active cycle");
             assert (!(frame_run && !frame_active))
                 else $error("sequencer: active cycle outside a frame");
+            assert (!((retire_serving || retire_queued) && (block_start || frame_run)))
+                else $error("sequencer: readback request retired while frames run");
+            assert (!(retire_queued && !$onehot({current_readback, previous_readback, readback_waiting})))
+                else $error("sequencer: retired readback request not in exactly one stage");
         end
     end
 
diff --git a/rtl/sram_256x32_dual_clock.sv b/rtl/sram_256x32_dual_clock.sv
new file mode 100644
index 0000000..2794507
--- /dev/null
+++ b/rtl/sram_256x32_dual_clock.sv
@@ -0,0 +1,37 @@
+// SRAM wrapper, 256 x 32, own read clock
+module sram_256x32_dual_clock (
+    input  logic        clock,
+    input  logic        read_clock,
+    input  logic        write_enable,
+    input  logic [7:0]  write_address,
+    input  logic [31:0] write_data,
+    input  logic        read_enable,
+    input  logic [7:0]  read_address,
+    output logic [31:0] read_data
+);
+
+    logic [31:0] unused_port0_data;
+
+    // port 0 writes only, port 1 reads only
+    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
+        .clk0   (clock),
+        .csb0   (~write_enable),
+        .web0   (1'b0),
+        .wmask0 (4'hf),
+        .addr0  (write_address),
+        .din0   (write_data),
+        .dout0  (unused_port0_data),
+        .clk1   (read_clock),
+        .csb1   (~read_enable),
+        .addr1  (read_address),
+        .dout1  (read_data)
+    );
+
+    // Check same-address access on the write clock. The read clock runs
+    // alone only while the write clock is stopped.
+    always_ff @(posedge clock) begin
+        assert (!(write_enable && read_enable && write_address == read_address))
+            else $error("sram_256x32_dual_clock %m: read and write of address %0d in one cycle", write_address);
+    end
+
+endmodule
diff --git a/rtl/stall_reader.sv b/rtl/stall_reader.sv
new file mode 100644
index 0000000..279cec6
--- /dev/null
+++ b/rtl/stall_reader.sv
@@ -0,0 +1,185 @@
+// Readback during an input stall
+module stall_reader #(
+    parameter int LANES = 4
+) (
+    input  logic                         clock,
+    input  logic                         reset_n,
+
+    input  logic                         set_ready,
+    input  logic                         fifo_valid,
+    input  logic                         fifo_control,
+
+    input  logic                         eq_readback,
+    input  logic [1:0]                   eq_readback_channel,
+    input  logic [$clog2(1024/LANES)-1:0] block_cycle,
+    input  logic                         readback_queued,
+    input  logic [1:0]                   queued_channel,
+    input  logic                         config_readback,
+    input  logic [1:0]                   config_readback_channel,
+    output logic                         retire_serving,
+    output logic                         retire_queued,
+    output logic                         retire_decoded,
+
+    input  logic [1:0]                   eq_reference,
+    input  logic [15:0]                  eq_block,
+    input  logic [2:0][15:0]             weights_valid,
+    output logic                         stall_read,
+    output logic                         stall_read_clock,
+    output logic [7:0]                   stall_read_address,
+    input  logic [31:0]                  stall_read_data,
+
+    input  logic                         readback_room,
+    output logic                         stall_busy,
+    output logic                         stall_valid,
+    output logic [5:0]                   stall_index,
+    output logic [31:0]                  stall_data,
+    output logic                         stall_done
+);
+
+    localparam int FRAME      = 128 / LANES;
+    localparam int BLOCK      = 8 * FRAME;
+    localparam int FRAME_BITS = $clog2(FRAME);
+    localparam int CYCLE_BITS = $clog2(BLOCK);
+    localparam int STALL      = 1024;
+    localparam int LAST_STEP  = 33;
+
+    localparam logic [31:0] UNITY = 32'h0000_4000;
+
+    // starved cycles, no whole set and no sample or marker word at the FIFO head
+    logic starved;
+
+    assign starved = ~set_ready & ~(fifo_valid & ~fifo_control);
+
+    // pending requests, oldest first
+    logic serving_pending;
+    logic pending;
+
+    assign serving_pending = eq_readback & (block_cycle != '0);
+    assign pending         = serving_pending | readback_queued | config_readback;
+
+    // count starved cycles with a request pending
+    logic [$clog2(STALL)-1:0] starved_count;
+    logic                     stalled;
+
+    always_ff @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            starved_count <= '0;
+            stalled       <= 1'b0;
+        end else begin
+            if (starved && pending) begin
+                if (starved_count == $clog2(STALL)'(STALL - 1)) begin
+                    stalled <= 1'b1;
+                end else begin
+                    starved_count <= starved_count + 1'b1;
+                end
+            end else begin
+                starved_count <= '0;
+            end
+            if (!starved) begin
+                stalled <= 1'b0;
+            end
+        end
+    end
+
+    // Answer the oldest request once the buffer is free. A request being
+    // served in this block has its own partial packet in the buffer, which the
+    // stall packet overwrites, so it does not wait.
+    logic       reading;
+    logic       answer;
+    logic [1:0] answer_channel;
+
+    assign answer = stalled & starved & pending & ~reading & (serving_pending | readback_room);
+
+    assign retire_serving = answer & serving_pending;
+    assign retire_queued  = answer & ~serving_pending & readback_queued;
+    assign retire_decoded = answer & ~serving_pending & ~readback_queued;
+
+    always_comb begin
+        if (serving_pending) begin
+            answer_channel = eq_readback_channel;
+        end else if (readback_queued) begin
+            answer_channel = queued_channel;
+        end else begin
+            answer_channel = config_readback_channel;
+        end
+    end
+
+    // step through 32 reads and the capture two cycles behind them
+    logic [5:0] step;
+    logic [1:0] channel;
+
+    always_ff @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            reading <= 1'b0;
+            step    <= '0;
+            channel <= 2'd0;
+        end else if (answer) begin
+            reading <= 1'b1;
+            step    <= '0;
+            channel <= answer_channel;
+        end else if (reading) begin
+            step <= step + 6'd1;
+            if (step == 6'(LAST_STEP)) begin
+                reading <= 1'b0;
+            end
+        end
+    end
+
+    assign stall_busy = answer | reading;
+
+    // read w0 and w1 of every subband from the channel's slot, slot 3 being the reference
+    logic [1:0] slot;
+
+    assign slot = channel - eq_reference - 2'd1;
+
+    assign stall_read         = reading & ~step[5];
+    assign stall_read_clock   = reading & (step <= 6'd32);
+    assign stall_read_address = {slot, step[4:1], 1'b0, step[0]};
+
+    // Substitute (1, 0) and 0 for the reference and for pairs with no update
+    // since the last restart, as the equalizer does.
+    logic [4:0]  word;
+    logic        word_valid;
+    logic [31:0] word_data;
+
+    assign word = 5'(step - 6'd2);
+
+    always_comb begin
+        case (slot)
+            2'd0:    word_valid = weights_valid[0][word[4:1]];
+            2'd1:    word_valid = weights_valid[1][word[4:1]];
+            2'd2:    word_valid = weights_valid[2][word[4:1]];
+            default: word_valid = 1'b0;
+        endcase
+    end
+
+    assign word_data = word_valid ? stall_read_data : (word[0] ? 32'd0 : UNITY);
+
+    // send the header first, then each word as it is captured
+    logic [2:0] frames;
+
+    assign frames = block_cycle[CYCLE_BITS-1:FRAME_BITS];
+
+    always_ff @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            stall_valid <= 1'b0;
+            stall_done  <= 1'b0;
+        end else begin
+            stall_valid <= reading && (step == 6'd0 || step >= 6'd2);
+            stall_done  <= reading && step == 6'(LAST_STEP);
+        end
+    end
+
+    always_ff @(posedge clock) begin
+        if (reading) begin
+            if (step == 6'd0) begin
+                stall_index <= 6'd0;
+                stall_data  <= {8'h06, 1'b1, 2'b00, frames, channel, eq_block};
+            end else begin
+                stall_index <= step - 6'd1;
+                stall_data  <= word_data;
+            end
+        end
+    end
+
+endmodule
diff --git a/rtl/subband_equalizer.sv b/rtl/subband_equalizer.sv
index a03f80e..b1e9e95 100644
--- a/rtl/subband_equalizer.sv
+++ b/rtl/subband_equalizer.sv
@@ -117,6 +117,13 @@ module subband_equalizer #(
     logic [1:0]   eq_readback_channel;
     logic [15:0]  eq_block;
 
+    logic [$clog2(1024/LANES)-1:0] block_cycle;
+    logic         readback_queued;
+    logic [1:0]   queued_channel;
+    logic         retire_serving;
+    logic         retire_queued;
+    logic         retire_decoded;
+
     sequencer #(.LANES(LANES)) u_sequencer (
         .clock                  (clk_core),
         .reset_n                (core_reset_n),
@@ -143,7 +150,12 @@ module subband_equalizer #(
         .eq_delta               (eq_delta),
         .eq_readback            (eq_readback),
         .eq_readback_channel    (eq_readback_channel),
-        .eq_block               (eq_block)
+        .eq_block               (eq_block),
+        .block_cycle            (block_cycle),
+        .readback_queued        (readback_queued),
+        .queued_channel         (queued_channel),
+        .retire_serving         (retire_serving),
+        .retire_queued          (retire_queued)
     );
 
     // configuration and sample sets
@@ -171,7 +183,8 @@ module subband_equalizer #(
         .config_delta           (config_delta),
         .config_readback        (config_readback),
         .config_readback_channel(config_readback_channel),
-        .config_taken           (config_taken)
+        .config_taken           (config_taken),
+        .retire_decoded         (retire_decoded)
     );
 
     // prototype coefficients
@@ -255,6 +268,12 @@ module subband_equalizer #(
     logic [31:0] readback_data;
     logic        readback_done;
 
+    logic        stall_read;
+    logic        stall_read_clock;
+    logic [7:0]  stall_read_address;
+    logic [31:0] stall_read_data;
+    logic [2:0][15:0] weights_valid;
+
     equalizer #(.LANES(LANES)) u_equalizer (
         .clock              (clk_core),
         .reset_n            (core_reset_n),
@@ -282,7 +301,50 @@ module subband_equalizer #(
         .readback_valid     (readback_valid),
         .readback_index     (readback_index),
         .readback_data      (readback_data),
-        .readback_done      (readback_done)
+        .readback_done      (readback_done),
+        .stall_read         (stall_read),
+        .stall_read_clock   (stall_read_clock),
+        .stall_read_address (stall_read_address),
+        .stall_read_data    (stall_read_data),
+        .weights_valid      (weights_valid)
+    );
+
+    // readback during an input stall
+    logic        stall_busy;
+    logic        stall_valid;
+    logic [5:0]  stall_index;
+    logic [31:0] stall_data;
+    logic        stall_done;
+
+    stall_reader #(.LANES(LANES)) u_stall_reader (
+        .clock                  (clk_core),
+        .reset_n                (core_reset_n),
+        .set_ready              (set_ready),
+        .fifo_valid             (fifo_valid),
+        .fifo_control           (fifo_data[35]),
+        .eq_readback            (eq_readback),
+        .eq_readback_channel    (eq_readback_channel),
+        .block_cycle            (block_cycle),
+        .readback_queued        (readback_queued),
+        .queued_channel         (queued_channel),
+        .config_readback        (config_readback),
+        .config_readback_channel(config_readback_channel),
+        .retire_serving         (retire_serving),
+        .retire_queued          (retire_queued),
+        .retire_decoded         (retire_decoded),
+        .eq_reference           (eq_reference),
+        .eq_block               (eq_block),
+        .weights_valid          (weights_valid),
+        .stall_read             (stall_read),
+        .stall_read_clock       (stall_read_clock),
+        .stall_read_address     (stall_read_address),
+        .stall_read_data        (stall_read_data),
+        .readback_room          (readback_room),
+        .stall_busy             (stall_busy),
+        .stall_valid            (stall_valid),
+        .stall_index            (stall_index),
+        .stall_data             (stall_data),
+        .stall_done             (stall_done)
     );
 
     // synthesis IFFT and its buffer
@@ -347,6 +409,11 @@ module subband_equalizer #(
         .readback_index  (readback_index),
         .readback_data   (readback_data),
         .readback_done   (readback_done),
+        .stall_busy      (stall_busy),
+        .stall_valid     (stall_valid),
+        .stall_index     (stall_index),
+        .stall_data      (stall_data),
+        .stall_done      (stall_done),
         .m_axis_tdata    (m_axis_tdata),
         .m_axis_tuser    (m_axis_tuser),
         .m_axis_tlast    (m_axis_tlast),
