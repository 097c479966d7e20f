diff -ruN a/rtl/dasyure_fpn.sv b/rtl/dasyure_fpn.sv
--- a/rtl/dasyure_fpn.sv
+++ b/rtl/dasyure_fpn.sv
@@ -154,10 +154,15 @@
   logic [2:0]   e1_beat;
   logic [5:0]   e1_line;
   logic         e1_correct;
+  logic         e1_frame;
+  logic         e1_close;
   logic         e3_valid;
   logic [111:0] e3_data;
   logic         e3_user;
   logic         e3_last;
+  logic [3:0]   e4_clipped;
+  logic         e4_close;
+  logic [31:0]  status_clipped;
   logic         credit_return;
   logic [15:0]  current_drift;
 
@@ -237,6 +242,8 @@
     .e1_beat              (e1_beat),
     .e1_line              (e1_line),
     .e1_correct           (e1_correct),
+    .e1_frame             (e1_frame),
+    .e1_close             (e1_close),
     .est_valid            (est_valid),
     .est_data             (est_data),
     .est_beat             (est_beat),
@@ -303,13 +310,26 @@
     .e1_beat       (e1_beat),
     .e1_line       (e1_line),
     .e1_correct    (e1_correct),
+    .e1_frame      (e1_frame),
+    .e1_close      (e1_close),
     .offset_word   (offset_read_data),
     .current_drift (current_drift),
     .est_offset    (est_offset),
     .e3_valid      (e3_valid),
     .e3_data       (e3_data),
     .e3_user       (e3_user),
-    .e3_last       (e3_last)
+    .e3_last       (e3_last),
+    .e4_clipped    (e4_clipped),
+    .e4_close      (e4_close)
+  );
+
+  // clipped-sample count of the last complete frame, reset with the status
+  fpn_clip_count u_clip_count (
+    .clk          (clk),
+    .rst          (rst_status),
+    .beat_clipped (e4_clipped),
+    .frame_close  (e4_close),
+    .clipped      (status_clipped)
   );
 
   fpn_stream_out #(
@@ -390,7 +410,8 @@
     .status_clearing      (status_clearing),
     .status_pass          (status_pass),
     .status_in_frame      (status_in_frame),
-    .current_drift        (current_drift)
+    .current_drift        (current_drift),
+    .status_clipped       (status_clipped)
   );
 
   // estimator: line buffer, residual filter, gradient gate, statistics
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -3,6 +3,7 @@
 rtl/fpn_stream_in.sv
 rtl/fpn_offset_store.sv
 rtl/fpn_correction.sv
+rtl/fpn_clip_count.sv
 rtl/fpn_stream_out.sv
 rtl/fpn_drift.sv
 rtl/fpn_axil_regs.sv
diff -ruN a/rtl/fpn_axil_regs.sv b/rtl/fpn_axil_regs.sv
--- a/rtl/fpn_axil_regs.sv
+++ b/rtl/fpn_axil_regs.sv
@@ -59,7 +59,8 @@
   input  logic         status_clearing,
   input  logic         status_pass,
   input  logic         status_in_frame,
-  input  logic [15:0]  current_drift
+  input  logic [15:0]  current_drift,
+  input  logic [31:0]  status_clipped
 );
 
   localparam logic [1:0] OKAY = 2'b00;
@@ -80,9 +81,10 @@
   localparam logic [9:0] STALLS = 10'h012;
   localparam logic [9:0] DRIFT = 10'h013;
   localparam logic [9:0] ID = 10'h014;
+  localparam logic [9:0] CLIPPED = 10'h015;
 
   function automatic logic mapped(input logic [9:0] address);
-    mapped = (address <= VAR_P0) | ((address >= STATUS) & (address <= ID));
+    mapped = (address <= VAR_P0) | ((address >= STATUS) & (address <= CLIPPED));
   endfunction
 
   function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
@@ -355,6 +357,7 @@
       STALLS: read_value = status_hidden ? 32'd0 : stalls;
       DRIFT: read_value = status_hidden ? 32'd0 : {{16{current_drift[15]}}, current_drift};
       ID: read_value = ID_VALUE;
+      CLIPPED: read_value = status_hidden ? 32'd0 : status_clipped;
       default: read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/fpn_clip_count.sv b/rtl/fpn_clip_count.sv
--- a/rtl/fpn_clip_count.sv
+++ b/rtl/fpn_clip_count.sv
@@ -0,0 +1,37 @@
+// Clipped-sample count for the CLIPPED status register. Every corrected beat
+// of a frame adds the number of its samples that the correction clipped, and
+// the beat that closes the frame publishes the frame's total and starts the
+// next count from zero. Both the running count and the published total stop
+// at all ones rather than wrap.
+module fpn_clip_count (
+  input  logic        clk,
+  input  logic        rst,
+
+  // clipped samples of the beat at E3, and the frame's last beat
+  input  logic [3:0]  beat_clipped,
+  input  logic        frame_close,
+
+  // total of the last complete frame
+  output logic [31:0] clipped
+);
+
+  logic [31:0] count;
+  logic [32:0] sum;
+  logic [31:0] total;
+
+  assign sum = {1'b0, count} + 33'(beat_clipped);
+  assign total = sum[32] ? 32'hffff_ffff : sum[31:0];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count <= 32'd0;
+      clipped <= 32'd0;
+    end else if (frame_close) begin
+      count <= 32'd0;
+      clipped <= total;
+    end else begin
+      count <= total;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/fpn_correction.sv b/rtl/fpn_correction.sv
--- a/rtl/fpn_correction.sv
+++ b/rtl/fpn_correction.sv
@@ -2,7 +2,8 @@
 // E2 turns the stored offset of each column into whole DN with an ordered
 // dither, a = (o - d + bitrev6((y + c) mod 64)) >>> 6, and E3 subtracts it
 // from the sample and saturates to 14 bits. The samples pass through the same
-// stages towards the output FIFO.
+// stages towards the output FIFO. E3 and E4 also count the samples of a
+// frame's beat that the saturation clipped, for the CLIPPED status register.
 module fpn_correction (
   input  logic         clk,
   input  logic         rst,
@@ -15,6 +16,8 @@
   input  logic [2:0]   e1_beat,
   input  logic [5:0]   e1_line,
   input  logic         e1_correct,
+  input  logic         e1_frame,
+  input  logic         e1_close,
   input  logic [127:0] offset_word,
   input  logic [15:0]  current_drift,
 
@@ -25,7 +28,11 @@
   output logic         e3_valid,
   output logic [111:0] e3_data,
   output logic         e3_user,
-  output logic         e3_last
+  output logic         e3_last,
+
+  // clipped samples of the beat at E4, and the frame's last beat
+  output logic [3:0]   e4_clipped,
+  output logic         e4_close
 );
 
   // drift, held beside the arithmetic
@@ -69,21 +76,30 @@
     est_offset <= offset_word;
   end
 
+  logic         e2_frame;
+  logic         e2_close;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       e2_valid <= 1'b0;
+      e2_frame <= 1'b0;
+      e2_close <= 1'b0;
     end else begin
       e2_valid <= e1_valid;
+      e2_frame <= e1_frame;
+      e2_close <= e1_close;
     end
   end
 
   // E3: subtract and saturate
   logic [111:0] corrected;
+  logic [7:0]   clipped;
 
   for (genvar k = 0; k < 8; k++) begin : g_subtract
     logic [15:0] difference;
 
     assign difference = {2'b00, e2_data[14*k +: 14]} - 16'($signed(e2_adjust[k]));
+    assign clipped[k] = difference[15] | difference[14];
 
     always_comb begin
       if (difference[15]) begin
@@ -102,11 +118,39 @@
     e3_last <= e2_last;
   end
 
+  // clipped samples of a frame's beat, flagged at E3 beside each lane and
+  // counted at E4, where the flags of all eight lanes meet
+  logic [7:0] e3_clip_flags;
+  logic       e3_frame_close;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       e3_valid <= 1'b0;
+      e3_clip_flags <= 8'd0;
+      e3_frame_close <= 1'b0;
     end else begin
       e3_valid <= e2_valid;
+      e3_clip_flags <= e2_frame ? clipped : 8'd0;
+      e3_frame_close <= e2_close;
+    end
+  end
+
+  logic [3:0] clipped_samples;
+
+  always_comb begin
+    clipped_samples = 4'd0;
+    for (int k = 0; k < 8; k++) begin
+      clipped_samples = clipped_samples + 4'(e3_clip_flags[k]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      e4_clipped <= 4'd0;
+      e4_close <= 1'b0;
+    end else begin
+      e4_clipped <= clipped_samples;
+      e4_close <= e3_frame_close;
     end
   end
 
diff -ruN a/rtl/fpn_stream_in.sv b/rtl/fpn_stream_in.sv
--- a/rtl/fpn_stream_in.sv
+++ b/rtl/fpn_stream_in.sv
@@ -52,6 +52,8 @@
   output logic [2:0]   e1_beat,
   output logic [5:0]   e1_line,
   output logic         e1_correct,
+  output logic         e1_frame,
+  output logic         e1_close,
 
   // estimator stream, at E2
   output logic         est_valid,
@@ -446,11 +448,16 @@
     e1_correct <= correct_now;
   end
 
+  // a beat of an open frame, and the beat that closes it
   always_ff @(posedge clk) begin
     if (rst) begin
       e1_valid <= 1'b0;
+      e1_frame <= 1'b0;
+      e1_close <= 1'b0;
     end else begin
       e1_valid <= in_valid;
+      e1_frame <= frame_beat;
+      e1_close <= in_close;
     end
   end
 
