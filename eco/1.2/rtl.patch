diff -ruN a/rtl/dasyure_fpn.sv b/rtl/dasyure_fpn.sv
--- a/rtl/dasyure_fpn.sv
+++ b/rtl/dasyure_fpn.sv
@@ -162,6 +162,7 @@
   logic         e3_last;
   logic [3:0]   e4_clipped;
   logic         e4_close;
+  logic         e4_clip_any;
   logic [31:0]  status_clipped;
   logic         credit_return;
   logic [15:0]  current_drift;
@@ -320,7 +321,8 @@
     .e3_user       (e3_user),
     .e3_last       (e3_last),
     .e4_clipped    (e4_clipped),
-    .e4_close      (e4_close)
+    .e4_close      (e4_close),
+    .e4_clip_any   (e4_clip_any)
   );
 
   // clipped-sample count of the last complete frame, reset with the status
@@ -411,7 +413,8 @@
     .status_pass          (status_pass),
     .status_in_frame      (status_in_frame),
     .current_drift        (current_drift),
-    .status_clipped       (status_clipped)
+    .status_clipped       (status_clipped),
+    .status_clip_set      (e4_clip_any)
   );
 
   // estimator: line buffer, residual filter, gradient gate, statistics
diff -ruN a/rtl/fpn_axil_regs.sv b/rtl/fpn_axil_regs.sv
--- a/rtl/fpn_axil_regs.sv
+++ b/rtl/fpn_axil_regs.sv
@@ -60,12 +60,14 @@
   input  logic         status_pass,
   input  logic         status_in_frame,
   input  logic [15:0]  current_drift,
-  input  logic [31:0]  status_clipped
+  input  logic [31:0]  status_clipped,
+  input  logic         status_clip_set
 );
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [31:0] ID_VALUE = 32'h4650_4E31;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
 
   // register word addresses
   localparam logic [9:0] CONTROL = 10'h000;
@@ -82,9 +84,10 @@
   localparam logic [9:0] DRIFT = 10'h013;
   localparam logic [9:0] ID = 10'h014;
   localparam logic [9:0] CLIPPED = 10'h015;
+  localparam logic [9:0] REVISION = 10'h016;
 
   function automatic logic mapped(input logic [9:0] address);
-    mapped = (address <= VAR_P0) | ((address >= STATUS) & (address <= CLIPPED));
+    mapped = (address <= VAR_P0) | ((address >= STATUS) & (address <= REVISION));
   endfunction
 
   function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
@@ -318,6 +321,34 @@
     end
   end
 
+  // sticky clip flag
+  // The clear is taken from registers of the register clock alone, since the
+  // handshake's valid inputs arrive too late for a clk register. The write
+  // response marks the accepted write: clip_write_seen holds a write of 1
+  // from its ready cycle, and the clear acts on the clk edge after the
+  // response rises, once, as the error bits' clear does. A write accepted on
+  // the edge that first samples s_axil_aresetn low gets no response and
+  // leaves the flag set.
+  logic clip_write;
+  logic clip_write_seen;
+  logic clip_clear;
+  logic clip_seen;
+
+  assign clip_write = write_ready & ~rst_axil & (write_address == STATUS) & write_strobe[0] & write_data[3];
+  assign clip_clear = clip_write_seen & s_axil_bvalid;
+
+  always_ff @(posedge clk) begin
+    clip_write_seen <= clip_write;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_status) begin
+      clip_seen <= 1'b0;
+    end else begin
+      clip_seen <= status_clip_set | (clip_seen & ~clip_clear);
+    end
+  end
+
   // read channel
   logic        read_ready;
   logic        read_fire;
@@ -352,12 +383,13 @@
       NOISE_R: read_value = noise_r_value;
       PROCESS_Q: read_value = process_q_value;
       VAR_P0: read_value = var_p0_value;
-      STATUS: read_value = status_hidden ? 32'h0000_0100 : {21'd0, in_frame, pass, clearing, 5'd0, errors};
+      STATUS: read_value = status_hidden ? 32'h0000_0100 : {21'd0, in_frame, pass, clearing, 4'd0, clip_seen, errors};
       FRAMES: read_value = status_hidden ? 32'd0 : frames;
       STALLS: read_value = status_hidden ? 32'd0 : stalls;
       DRIFT: read_value = status_hidden ? 32'd0 : {{16{current_drift[15]}}, current_drift};
       ID: read_value = ID_VALUE;
       CLIPPED: read_value = status_hidden ? 32'd0 : status_clipped;
+      REVISION: read_value = REVISION_VALUE;
       default: read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/fpn_correction.sv b/rtl/fpn_correction.sv
--- a/rtl/fpn_correction.sv
+++ b/rtl/fpn_correction.sv
@@ -32,7 +32,10 @@
 
   // clipped samples of the beat at E4, and the frame's last beat
   output logic [3:0]   e4_clipped,
-  output logic         e4_close
+  output logic         e4_close,
+
+  // a clipped sample in the beat at E4, for the sticky flag
+  output logic         e4_clip_any
 );
 
   // drift, held beside the arithmetic
@@ -154,4 +157,14 @@
     end
   end
 
+  // The flag takes its own register from the E3 flags rather than the count,
+  // whose outputs start the count's adder with little slack to spare.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      e4_clip_any <= 1'b0;
+    end else begin
+      e4_clip_any <= |e3_clip_flags;
+    end
+  end
+
 endmodule
