diff -ruN a/tb/fpn_model.sv b/tb/fpn_model.sv
--- a/tb/fpn_model.sv
+++ b/tb/fpn_model.sv
@@ -21,10 +21,14 @@
   localparam bit [11:0] ADDR_DRIFT  = 12'h04C;
   localparam bit [11:0] ADDR_ID     = 12'h050;
   localparam bit [11:0] ADDR_CLIPPED = 12'h054;
+  localparam bit [11:0] ADDR_REVISION = 12'h058;
   localparam bit [31:0] ID_VALUE    = 32'h4650_4E31;
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0102;
 
   localparam int COLUMNS = 8192;
 
+  typedef longint longint_queue_t[$];
+
   // a value of CLIPPED and the clk edge from which a read returns it
   typedef struct {
     longint      from_edge;
@@ -127,6 +131,13 @@
     int unsigned clipped;
     shown_t      clipped_shown[$];
 
+    // CLIP_SEEN (STATUS[3]): whether the last accepted beat clipped a sample
+    // in a frame, and the clk edges from which reads see the flag set or
+    // cleared, stamped by the testbench
+    bit          clip_hit;
+    longint      clip_sets[$];
+    longint      clip_clears[$];
+
     // memories
     int  offset[COLUMNS];
     int  variance[COLUMNS];
@@ -196,6 +207,9 @@
       copy.clip_count = clip_count;
       copy.clipped = clipped;
       copy.clipped_shown = clipped_shown;
+      copy.clip_hit = clip_hit;
+      copy.clip_sets = clip_sets;
+      copy.clip_clears = clip_clears;
       copy.offset = offset;
       copy.variance = variance;
       copy.drift = drift;
@@ -282,6 +296,7 @@
     function void accept(input bit [111:0] data_in, input bit user, input bit last,
                          output bit [111:0] data_out, output bit closed);
       closed = 0;
+      clip_hit = 0;
 
       // the start-of-frame beat is already corrected with the settings it copies
       if (!in_frame && user) begin
@@ -310,6 +325,8 @@
         int result = sample - applied_offset(column, line);
         if ((result < 0 || result > 16383) && in_frame && clip_count != 32'hFFFF_FFFF)
           clip_count++;
+        if ((result < 0 || result > 16383) && in_frame)
+          clip_hit = 1;
         if (result < 0)
           result = 0;
         if (result > 16383)
@@ -484,8 +501,61 @@
       return 0;
     endfunction
 
+    // CLIP_SEEN as it reads from a clk edge on. A set and a clear that reads
+    // see from the same edge leave the flag set. A reset drops the sets still
+    // on their way and reads as a clear.
+    function void set_clip_seen(longint from_edge);
+      clip_sets.push_back(from_edge);
+      clip_sets = recent_edges(clip_sets, from_edge - 64);
+    endfunction
+
+    function void clear_clip_seen(longint from_edge);
+      clip_clears.push_back(from_edge);
+      clip_clears = recent_edges(clip_clears, from_edge - 64);
+    endfunction
+
+    function void reset_clip_seen(longint from_edge);
+      longint kept[$];
+      foreach (clip_sets[i])
+        if (clip_sets[i] < from_edge)
+          kept.push_back(clip_sets[i]);
+      clip_sets = kept;
+      clear_clip_seen(from_edge);
+    endfunction
+
+    // edges after the horizon, and the last one before it
+    function longint_queue_t recent_edges(longint_queue_t edges, longint horizon);
+      longint_queue_t kept;
+      longint         last = -1;
+      foreach (edges[i])
+        if (edges[i] > horizon)
+          kept.push_back(edges[i]);
+        else if (edges[i] > last)
+          last = edges[i];
+      if (last >= 0)
+        kept.push_front(last);
+      return kept;
+    endfunction
+
+    function bit clip_seen_read(longint at_edge);
+      longint last_set = -1;
+      longint last_clear = -1;
+      foreach (clip_sets[i])
+        if (clip_sets[i] <= at_edge && clip_sets[i] > last_set)
+          last_set = clip_sets[i];
+      foreach (clip_clears[i])
+        if (clip_clears[i] <= at_edge && clip_clears[i] > last_clear)
+          last_clear = clip_clears[i];
+      return last_set >= 0 && last_set >= last_clear;
+    endfunction
+
+    // the flag once every set and clear known so far has acted
+    function bit clip_seen();
+      return clip_seen_read(64'h7FFF_FFFF_FFFF_FFFF);
+    endfunction
+
     function bit [31:0] status_word();
-      return {21'b0, in_frame, 7'b0, outside_error, start_error, width_error};
+      return {21'b0, in_frame, 6'b0, clip_seen(), outside_error, start_error, width_error};
     endfunction
 
   endclass
diff -ruN a/tb/tb_dasyure_fpn.sv b/tb/tb_dasyure_fpn.sv
--- a/tb/tb_dasyure_fpn.sv
+++ b/tb/tb_dasyure_fpn.sv
@@ -329,6 +329,9 @@
       // a read sees the new total from the sixth edge after the closing beat's
       if (closed)
         cand[i].show_clipped(at + 6);
+      // and CLIP_SEEN from the sixth edge after a clipped beat's
+      if (cand[i].clip_hit)
+        cand[i].set_clip_seen(at + 6);
       if (i == 0) begin
         closed_first = closed;
         entry.line = cand[0].used_line;
@@ -478,8 +481,9 @@
       stall_uncertain = 0;
       collapse_candidates();
       cand[0].reset_core(shadow[REG_VAR_P0][15:0]);
-      // CLIPPED reads 0 from the second edge of the reset on
+      // CLIPPED and CLIP_SEEN read 0 from the second edge of the reset on
       cand[0].show_clipped(cycle + 1);
+      cand[0].reset_clip_seen(cycle + 1);
     end
     if (rst_sample && !rst_prev) begin
       core_release_edge = cycle;
@@ -566,11 +570,32 @@
   bit [1:0]  r_fire_resp;
   longint    write_handshake_cycle = -1;
   longint    read_handshake_cycle = -1;
+  longint    reset_write_cycle = -1;
   int        same_edge_meetings = 0;
 
   function automatic bit register_mapped(bit [11:0] address);
     int index = address[11:2];
-    return index < 8 || (index >= 16 && index <= 21);
+    return index < 8 || (index >= 16 && index <= 22);
+  endfunction
+
+  // STATUS write-one-to-clear. CLIP_SEEN clears on the edge after the
+  // write's, so reads see it clear from the second, and only for a write
+  // that gets its response.
+  function automatic void take_status_clear(bit [31:0] data, bit [3:0] strobe, bit answered = 1'b1);
+    if (!strobe[0])
+      return;
+    foreach (cand[i]) begin
+      if (w1c_to_model) begin
+        if (data[0])
+          cand[i].width_error = 1'b0;
+        if (data[1])
+          cand[i].start_error = 1'b0;
+        if (data[2])
+          cand[i].outside_error = 1'b0;
+      end
+      if (data[3] && answered)
+        cand[i].clear_clip_seen(cycle + 2);
+    end
   endfunction
 
   function automatic void take_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
@@ -581,15 +606,8 @@
       write_log.push_back('{index, shadow[index], 1'b1});
     end else begin
       write_log.push_back('{index, 32'd0, 1'b0});
-      if (index == 16 && strobe[0] && w1c_to_model)
-        foreach (cand[i]) begin
-          if (data[0])
-            cand[i].width_error = 1'b0;
-          if (data[1])
-            cand[i].start_error = 1'b0;
-          if (data[2])
-            cand[i].outside_error = 1'b0;
-        end
+      if (index == 16)
+        take_status_clear(data, strobe);
     end
   endfunction
 
@@ -610,16 +628,39 @@
       keep_candidates(keep);
   endfunction
 
+  // CLIP_SEEN likewise, in every read of STATUS
+  bit        read_status = 1'b0;
+  longint    read_status_edge;
+
+  function automatic void check_status_read(bit [31:0] value);
+    int keep[$];
+    foreach (cand[i])
+      if (cand[i].clip_seen_read(read_status_edge) == value[3])
+        keep.push_back(i);
+    if (keep.size() == 0)
+      fail($sformatf("STATUS read %h, accepted on edge %0d: CLIP_SEEN %0d, expected %0d", value,
+                     read_status_edge, value[3], cand[0].clip_seen_read(read_status_edge)));
+    else
+      keep_candidates(keep);
+  endfunction
+
   function automatic void expect_read(bit [11:0] address);
     int index = address[11:2];
     read_resp_expect = 2'd0;
     read_known = 1'b1;
     read_clipped = 1'b0;
+    read_status = 1'b0;
     if (index < SETTINGS)
       read_expect = shadow[index];
     else if (index == 20)
       read_expect = ID_VALUE;
-    else if (index >= 16 && index <= 19)
+    else if (index == 22)
+      read_expect = REVISION_VALUE;
+    else if (index == 16) begin
+      read_known = 1'b0;
+      read_status = 1'b1;
+      read_status_edge = cycle;
+    end else if (index >= 17 && index <= 19)
       read_known = 1'b0;
     else if (index == 21) begin
       read_known = 1'b0;
@@ -644,6 +685,14 @@
       axil_checks_on = 1'b1;
     if (!arst) begin
       if (arst_prev) begin
+        // A write can still be accepted on the edge that first samples the
+        // reset. Its response is dropped, so it clears bits 2:0 but not
+        // CLIP_SEEN.
+        if (s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
+          reset_write_cycle = cycle;
+          if (s_axil_awaddr[11:2] == 16)
+            take_status_clear(s_axil_wdata, s_axil_wstrb, 1'b0);
+        end
         axil_reset_edge = acycle;
         axil_reset_clk = cycle;
         for (int i = 0; i < SETTINGS; i++)
@@ -705,6 +754,8 @@
             fail($sformatf("read data %h, expected %h", s_axil_rdata, read_expect));
           if (read_clipped)
             check_clipped_read(s_axil_rdata);
+          if (read_status)
+            check_status_read(s_axil_rdata);
           read_outstanding = 1'b0;
           r_fire_cycle = cycle;
           r_fire_data = s_axil_rdata;
@@ -1028,6 +1079,7 @@
     bit [31:0] drift;
     bit [31:0] id;
     bit [31:0] clipped;
+    bit [31:0] revision;
     int        keep[$];
     read_reg(ADDR_STATUS, status);
     read_reg(ADDR_FRAMES, frames);
@@ -1035,6 +1087,7 @@
     read_reg(ADDR_DRIFT, drift);
     read_reg(ADDR_ID, id);
     read_reg(ADDR_CLIPPED, clipped);
+    read_reg(ADDR_REVISION, revision);
     foreach (cand[i])
       if (status === cand[i].status_word() && frames === cand[i].frames &&
           drift === 32'(cand[i].drift))
@@ -1068,6 +1121,62 @@
       fail($sformatf("%s: CLIPPED %0d, expected %0d", where, value, want));
   endtask
 
+  task automatic clear_clip_flag();
+    write_reg(ADDR_STATUS, 32'h8, 4'h1);
+  endtask
+
+  task automatic expect_clip_flag(string where, bit want);
+    bit [31:0] status;
+    read_reg(ADDR_STATUS, status);
+    if (status[3] != want)
+      fail($sformatf("%s: CLIP_SEEN %0d, expected %0d", where, status[3], want));
+  endtask
+
+  // a column whose applied offset is at least 1 DN on every line, so that a
+  // sample at 0 DN clips there with CORRECT at 1
+  function automatic int clipping_column(int width);
+    for (int c = 0; c < width; c++)
+      if (cand[0].offset[c] - cand[0].drift >= 64)
+        return c;
+    return -1;
+  endfunction
+
+  // a frame of 8 beats by 6 lines on the field, with one beat at 0 DN
+  longint clip_beat_edge = -1;
+
+  task automatic send_clip_frame(int line, int beat);
+    for (int y = 0; y < 6; y++)
+      for (int b = 0; b < 8; b++) begin
+        send_beat((y == line && b == beat) ? 112'd0 : make_beat(y, b), y == 0 && b == 0, b == 7);
+        if (y == line && b == beat)
+          clip_beat_edge = source_last_accept;
+      end
+  endtask
+
+  // a write to STATUS and a read of it, accepted lag clk edges after the write
+  task automatic status_read_against_write(bit [31:0] data, int lag, output bit [31:0] value);
+    bit [1:0] write_resp;
+    bit [1:0] read_resp;
+    bit       write_done;
+    bit       read_done;
+    atick();
+    fork
+      begin
+        if (lag < 0)
+          repeat (-lag) tick();
+        axil_write(ADDR_STATUS, data, 4'h1, write_resp, write_done);
+      end
+      begin
+        if (lag > 0)
+          repeat (lag) tick();
+        axil_read(ADDR_STATUS, value, read_resp, read_done);
+      end
+    join
+    if (read_handshake_cycle - write_handshake_cycle != lag)
+      fail($sformatf("bench: STATUS read accepted %0d edges after the write, meant %0d",
+                     read_handshake_cycle - write_handshake_cycle, lag));
+  endtask
+
   // lines below low_lines at 0 DN, lines from high_from on at 16,383 DN, the rest at 1,000 DN
   function automatic void rail_field(int low_lines, int high_from);
     clear_field();
@@ -1531,6 +1640,7 @@
     send_frame(beats, height);
     quiet_check("good frame at the end");
     clipped_in_error_frames();
+    clip_flag_clears();
   endtask
 
   // Every beat from the tuser beat to the closing tlast beat counts towards
@@ -1584,6 +1694,56 @@
     set_setting(REG_CONTROL, 3);
   endtask
 
+  // all three error bits and CLIP_SEEN: a frame at 0 DN with a short line and
+  // a tuser inside it, and two lines after its close
+  task automatic status_all_set();
+    flat_value = 0;
+    for (int y = 0; y < 10; y++)
+      send_line(y, (y == 2) ? 3 : 8, y == 0 || y == 4, 1'b1);
+    quiet_check("errors and clipped samples");
+    if (cand[0].status_word() != 32'hF)
+      fail($sformatf("bench: STATUS %h in the model, meant all four bits set", cand[0].status_word()));
+  endtask
+
+  task automatic expect_status_bits(string where, bit [3:0] want);
+    bit [31:0] status;
+    read_reg(ADDR_STATUS, status);
+    if (status[3:0] != want)
+      fail($sformatf("%s: STATUS[3:0] %b, expected %b", where, status[3:0], want));
+  endtask
+
+  // CLIP_SEEN clears like the error bits: in the same write, on the same
+  // edge, and only for a write of 1 with wstrb[0] high. A read accepted on
+  // the write's edge returns all four set, one two edges later all four clear.
+  task automatic clip_flag_clears();
+    set_setting(REG_CONTROL, 1);
+    settle();
+    for (int lag = 0; lag <= 2; lag += 2) begin
+      bit [31:0] value;
+      status_all_set();
+      status_read_against_write(32'hF, lag, value);
+      if (value[3:0] != ((lag == 0) ? 4'hF : 4'h0))
+        fail($sformatf("STATUS read %0d edges after a write of 0xF returned bits 3:0 %b", lag, value[3:0]));
+      quiet_check("error bits and CLIP_SEEN cleared together");
+    end
+
+    status_all_set();
+    write_reg(ADDR_STATUS, 32'h8, 4'hE);
+    quiet_check("CLIP_SEEN written without byte 0");
+    expect_status_bits("CLIP_SEEN written without byte 0", 4'hF);
+    write_reg(ADDR_STATUS, 32'h0);
+    quiet_check("STATUS written with 0");
+    expect_status_bits("STATUS written with 0", 4'hF);
+    write_reg(ADDR_STATUS, 32'hFFFF_FFF7);
+    quiet_check("error bits cleared alone");
+    expect_status_bits("error bits cleared alone", 4'h8);
+    clear_clip_flag();
+    quiet_check("CLIP_SEEN cleared alone");
+    expect_status_bits("CLIP_SEEN cleared alone", 4'h0);
+    flat_value = -1;
+    set_setting(REG_CONTROL, 3);
+  endtask
+
   // the source runs frames until told to stop; hold keeps it between frames
   bit stop_source = 1'b0;
   bit hold_source = 1'b0;
@@ -1626,7 +1786,7 @@
       axil_read(address, value, resp, done);
       if (read_handshake_cycle > reset_start + 16) begin
         $display("note: read of %h fell after rst_n, not judged", address);
-      end else if (address == ADDR_STATUS ? (value & 32'h0000_0607) != 0 : value != 0) begin
+      end else if (address == ADDR_STATUS ? (value & 32'h0000_060F) != 0 : value != 0) begin
         fail($sformatf("read of %h during rst_n returned %h", address, value));
       end
     end
@@ -1647,7 +1807,7 @@
     while (cycle < core_release_edge + 100)
       tick();
     read_reg(ADDR_STATUS, status);
-    if (status[10:8] != 3'b001 || status[2:0] != 0)
+    if (status[10:8] != 3'b001 || status[3:0] != 0)
       fail($sformatf("STATUS %h during the clear, expected CLEARING alone", status));
   endtask
 
@@ -1730,14 +1890,14 @@
     clipped_across_core_reset();
   endtask
 
-  // rst_n with a read of CLIPPED accepted on the first or the second edge of the reset
-  task automatic core_reset_clipped_read(int reset_edge, output bit [31:0] value);
+  // rst_n with a read of CLIPPED or STATUS accepted on the first or the second edge of the reset
+  task automatic core_reset_status_read(bit [11:0] address, int reset_edge, output bit [31:0] value);
     bit [1:0] resp;
     bit       done;
     atick();
     fork
       // accepted two s_axil_aclk edges on, since arready rises on the first
-      axil_read(ADDR_CLIPPED, value, resp, done);
+      axil_read(address, value, resp, done);
       begin
         repeat (4 - reset_edge) tick();
         rst_n <= 1'b0;
@@ -1746,18 +1906,21 @@
       end
     join
     if (read_handshake_cycle != core_reset_edge + reset_edge - 1)
-      fail($sformatf("bench: CLIPPED read on edge %0d of rst_n, meant %0d",
+      fail($sformatf("bench: read of %h on edge %0d of rst_n, meant %0d", address,
                      read_handshake_cycle - core_reset_edge + 1, reset_edge));
   endtask
 
   // A frame in progress at rst_n is lost: CLIPPED shows the last total on
   // the first edge of the reset, 0 from the second, and 0 in the first cycle
-  // after it ends. The rest of the frame then arrives in idle.
+  // after it ends. CLIP_SEEN, set by that frame and the one before, does
+  // the same. The rest of the frame then arrives in idle and sets nothing.
   task automatic clipped_across_core_reset();
     set_setting(REG_NOISE_R, 64);
     set_estimator(8, 1, 4, 4);
     settle();
-    for (int reset_edge = 1; reset_edge <= 2; reset_edge++) begin
+    for (int trial = 0; trial < 4; trial++) begin
+      int        reset_edge = 1 + trial % 2;
+      bit [11:0] address = (trial < 2) ? ADDR_CLIPPED : ADDR_STATUS;
       bit [31:0] total;
       bit [31:0] value;
       clear_field();
@@ -1779,11 +1942,18 @@
         begin
           while (!(cand[0].in_frame && cand[0].line == 6))
             tick();
-          core_reset_clipped_read(reset_edge, value);
-          if (value != (reset_edge == 1 ? total : 0))
-            fail($sformatf("CLIPPED read on edge %0d of rst_n: %0d, expected %0d", reset_edge, value,
-                           reset_edge == 1 ? total : 0));
-          expect_clipped("first cycle after rst_n", 0);
+          core_reset_status_read(address, reset_edge, value);
+          if (address == ADDR_CLIPPED) begin
+            if (value != (reset_edge == 1 ? total : 0))
+              fail($sformatf("CLIPPED read on edge %0d of rst_n: %0d, expected %0d", reset_edge, value,
+                             reset_edge == 1 ? total : 0));
+            expect_clipped("first cycle after rst_n", 0);
+          end else begin
+            if (value[3] != (reset_edge == 1))
+              fail($sformatf("STATUS read on edge %0d of rst_n: CLIP_SEEN %0d, expected %0d", reset_edge,
+                             value[3], reset_edge == 1));
+            expect_clip_flag("first cycle after rst_n", 1'b0);
+          end
         end
       join
       quiet_check("frame cut by rst_n");
@@ -1902,6 +2072,84 @@
       fail("bench: the frame across s_axil_aresetn clipped as many samples as the one before");
     expect_clipped("frame across s_axil_aresetn", cand[0].clipped);
     quiet_check("frame across s_axil_aresetn");
+    clip_flag_across_axil_reset();
+  endtask
+
+  // s_axil_aresetn from the edge after awready rose for a write that clears
+  // OUTSIDE_ERROR and CLIP_SEEN. A held write is accepted on the reset's
+  // first edge, a dropped one was still pending when the reset arrived.
+  task automatic axil_reset_with_clear(bit held);
+    longint reset_edge;
+    atick();
+    s_axil_awaddr <= ADDR_STATUS;
+    s_axil_wdata <= 32'hC;
+    s_axil_wstrb <= 4'h1;
+    s_axil_awvalid <= 1'b1;
+    s_axil_wvalid <= 1'b1;
+    atick();
+    if (s_axil_awready !== 1'b1)
+      fail("bench: awready did not rise for the clearing write");
+    s_axil_aresetn <= 1'b0;
+    s_axil_arvalid <= 1'b0;
+    if (!held) begin
+      s_axil_awvalid <= 1'b0;
+      s_axil_wvalid <= 1'b0;
+    end
+    atick();
+    reset_edge = cycle;
+    s_axil_awvalid <= 1'b0;
+    s_axil_wvalid <= 1'b0;
+    repeat (7) atick();
+    s_axil_aresetn <= 1'b1;
+    if ((reset_write_cycle == reset_edge) != held)
+      fail($sformatf("bench: the clearing write was %0saccepted on the first edge of s_axil_aresetn",
+                     held ? "not " : ""));
+  endtask
+
+  // a frame at the low rail and a line in idle after it, with the settings
+  // back after a reset: CLIP_SEEN and OUTSIDE_ERROR set
+  task automatic clip_flag_set_frame();
+    set_geometry(4, 24);
+    set_setting(REG_CONTROL, 1);
+    settle();
+    rail_field(8, 64);
+    send_frame(16, 24);
+    send_line(0, 16, 1'b0, 1'b1);
+    quiet_check("CLIP_SEEN and OUTSIDE_ERROR set");
+    if (cand[0].status_word() != 32'hC)
+      fail($sformatf("bench: STATUS %h in the model, meant CLIP_SEEN and OUTSIDE_ERROR", cand[0].status_word()));
+  endtask
+
+  // CLIP_SEEN is status, so s_axil_aresetn alone leaves it, here in a frame
+  // that clips nothing. A clearing write accepted on the edge that first
+  // samples the reset gets no response and clears OUTSIDE_ERROR alone, and
+  // one still pending when the reset arrives clears nothing.
+  task automatic clip_flag_across_axil_reset();
+    clip_flag_set_frame();
+    clear_field();
+    fork
+      send_frame(16, 24);
+      begin
+        while (!(cand[0].in_frame && cand[0].line == 4))
+          tick();
+        pulse_axil_reset();
+        expect_clip_flag("first cycle after s_axil_aresetn", 1'b1);
+      end
+    join
+    quiet_check("frame without clipped samples across s_axil_aresetn");
+    if (cand[0].clipped != 0)
+      fail("bench: the frame at 1,000 DN clipped samples");
+    expect_clip_flag("frame without clipped samples across s_axil_aresetn", 1'b1);
+
+    clip_flag_set_frame();
+    axil_reset_with_clear(1'b1);
+    expect_status_bits("clearing write accepted on the first edge of s_axil_aresetn", 4'h8);
+    quiet_check("clearing write accepted on the first edge of s_axil_aresetn");
+
+    clip_flag_set_frame();
+    axil_reset_with_clear(1'b0);
+    expect_status_bits("clearing write pending at s_axil_aresetn", 4'hC);
+    quiet_check("clearing write pending at s_axil_aresetn");
   endtask
 
   // random legal settings for a small frame
@@ -1983,10 +2231,13 @@
           s_axil_aresetn <= 1'b1;
         end
       join
-      // a geometry write and a CLIPPED read offered in the first cycle after; the clear outlasts them
+      // a geometry write and status reads offered in the first cycle after; the clear outlasts them
       fork
         set_geometry(width32, height);
-        expect_clipped("first cycle after both resets", 0);
+        begin
+          expect_clipped("first cycle after both resets", 0);
+          expect_clip_flag("after both resets", 1'b0);
+        end
       join
       stop_source_loop();
       hold_source = 1'b0;
@@ -1997,6 +2248,63 @@
       send_frame(width32 * 4, height);
       quiet_check($sformatf("both resets, case %0d", i));
     end
+    clip_flag_across_both_resets();
+  endtask
+
+  // Both resets in a frame that clips, after one that set CLIP_SEEN: the
+  // flag reads clear in the first cycle after, and the rest of the frame
+  // arrives in idle and sets nothing. A learned stripe gives the clipping
+  // column, since the resets above leave the offsets at zero.
+  task automatic clip_flag_across_both_resets();
+    int column = -1;
+    restore_defaults(2, 6);
+    set_setting(REG_NOISE_R, 64);
+    set_estimator(8, 1, 1, 0);
+    clear_field();
+    column_pattern[21] = 8;
+    settle();
+    for (int f = 0; f < 6 && column < 0; f++) begin
+      send_frame(8, 6);
+      source_idle(140);
+      wait_drained();
+      column = clipping_column(64);
+    end
+    if (column < 0) begin
+      fail("bench: no column clips at 0 DN after the stripe was learned");
+      return;
+    end
+    set_setting(REG_CONTROL, 1);
+    settle();
+    flat_value = 0;
+    send_frame(8, 6);
+    quiet_check("CLIP_SEEN set before both resets");
+    if (!cand[0].clip_seen())
+      fail("bench: the frame at 0 DN left CLIP_SEEN clear");
+    fork
+      send_frame(8, 6);
+      begin
+        while (!(cand[0].in_frame && cand[0].line == 3))
+          tick();
+        rst_n <= 1'b0;
+        s_axil_aresetn <= 1'b0;
+        s_axil_awvalid <= 1'b0;
+        s_axil_wvalid <= 1'b0;
+        s_axil_arvalid <= 1'b0;
+        fork
+          begin
+            repeat (16) tick();
+            rst_n <= 1'b1;
+          end
+          begin
+            repeat (8) atick();
+            s_axil_aresetn <= 1'b1;
+          end
+        join
+        expect_clip_flag("first cycle after both resets in a frame", 1'b0);
+      end
+    join
+    quiet_check("frame cut by both resets");
+    flat_value = -1;
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2238,8 +2546,9 @@
     bit [31:0] value;
     bit [1:0]  resp;
     bit        done;
-    // 0x054 is CLIPPED from release 1.1, so the first unmapped word above the status is 0x058
-    bit [11:0] unmapped[$] = '{12'h020, 12'h024, 12'h03C, 12'h058, 12'h05C, 12'h100, 12'h800, 12'hFFC};
+    // 0x054 is CLIPPED from release 1.1 and 0x058 REVISION from release 1.2,
+    // so the first unmapped word above the status is 0x05C
+    bit [11:0] unmapped[$] = '{12'h020, 12'h024, 12'h03C, 12'h05C, 12'h060, 12'h100, 12'h800, 12'hFFC};
 
     // reset values
     for (int i = 0; i < SETTINGS; i++)
@@ -2258,7 +2567,7 @@
       int index;
       do
         index = $urandom_range(1023, 0);
-      while (index < 8 || (index >= 16 && index <= 21));
+      while (index < 8 || (index >= 16 && index <= 22));
       unmapped.push_back(12'(index * 4));
     end
     foreach (unmapped[i]) begin
@@ -2277,7 +2586,14 @@
     write_reg(ADDR_DRIFT, $urandom());
     write_reg(ADDR_ID, $urandom());
     write_reg(ADDR_CLIPPED, $urandom());
-    write_reg(ADDR_STATUS, 32'hFFFF_FFF8);
+    axil_write(ADDR_REVISION, $urandom(), 4'hF, resp, done);
+    if (resp != 0)
+      fail($sformatf("write to REVISION answered %0d", resp));
+    axil_read(ADDR_REVISION, value, resp, done);
+    if (resp != 0 || value != REVISION_VALUE)
+      fail($sformatf("REVISION read %h with response %0d after a write, expected %h", value, resp, REVISION_VALUE));
+    // bits 3:0 of STATUS are write-one-to-clear
+    write_reg(ADDR_STATUS, 32'hFFFF_FFF0);
     quiet_check("read-only writes");
 
     // address or data first
@@ -2341,6 +2657,7 @@
     w1c_continuous();
     start_of_frame_sweeps();
     clipped_update_sweep();
+    clip_flag_sweeps();
   endtask
 
   // A read accepted on the fifth edge after the closing beat's, the edge
@@ -2397,6 +2714,152 @@
     set_setting(REG_CONTROL, 3);
   endtask
 
+  // CLIP_SEEN against the edges of its set and of its clear, with one beat
+  // at 0 DN in a frame at 1,000 DN and the offsets learned above
+  task automatic clip_flag_sweeps();
+    int column;
+    set_geometry(2, 6);
+    set_setting(REG_CONTROL, 1);
+    settle();
+    clear_field();
+    column = clipping_column(64);
+    if (column < 0) begin
+      fail("bench: no column clips at 0 DN for the CLIP_SEEN sweeps");
+      return;
+    end
+    clip_flag_set_sweep(column / 8);
+    clip_flag_held(column / 8);
+    clip_flag_clear_sweep(column / 8);
+    clip_flag_read_sweep(column / 8);
+    set_setting(REG_CONTROL, 3);
+  endtask
+
+  // A clipped beat accepted on edge E0 sets the flag on edge E0 + 5, so a
+  // read accepted on that edge returns it clear and one on E0 + 6 returns it
+  // set. The read lands on a fixed s_axil_aclk edge and the beat is moved
+  // against it one cycle at a time.
+  task automatic clip_flag_set_sweep(int beat);
+    bit seen[int];
+    for (int k = 3; k <= 8; k++) begin
+      longint    read_edge;
+      bit [31:0] value;
+      bit [1:0]  resp;
+      bit        done;
+      int        actual;
+      clear_clip_flag();
+      source_idle();
+      wait_drained();
+      atick();
+      read_edge = cycle + 60;
+      fork
+        begin
+          while (cycle < read_edge - 3)
+            tick();
+          axil_read(ADDR_STATUS, value, resp, done);
+        end
+        begin
+          // beats on consecutive edges, the one at 0 DN k edges before the read
+          while (cycle < read_edge - k - (16 + beat) - 1)
+            tick();
+          send_clip_frame(2, beat);
+          source_idle();
+        end
+      join
+      wait_drained();
+      if (read_handshake_cycle != read_edge)
+        fail($sformatf("bench: STATUS read accepted on edge %0d, meant %0d", read_handshake_cycle, read_edge));
+      if (cand[0].clipped == 0)
+        fail("bench: the beat at 0 DN clipped nothing");
+      actual = int'(read_handshake_cycle - clip_beat_edge);
+      seen[actual] = 1'b1;
+      $display("STATUS read %0d edges after a clipped beat: CLIP_SEEN %0d", actual, value[3]);
+      if (value[3] != (actual >= 6))
+        fail($sformatf("STATUS read %0d edges after a clipped beat returned CLIP_SEEN %0d", actual, value[3]));
+    end
+    if (!seen.exists(5) || !seen.exists(6))
+      fail("bench: the set sweep missed the fifth or the sixth edge after the clipped beat");
+  endtask
+
+  // the flag stays set through frames that clip nothing
+  task automatic clip_flag_held(int beat);
+    send_clip_frame(3, beat);
+    quiet_check("CLIP_SEEN set");
+    for (int f = 0; f < 2; f++)
+      send_frame(8, 6);
+    quiet_check("frames without clipped samples");
+    if (cand[0].clipped != 0)
+      fail("bench: the frames at 1,000 DN clipped samples");
+    expect_clip_flag("two frames after the clipped beat", 1'b1);
+  endtask
+
+  // A write of 1 accepted on edge W clears the flag on edge W + 1. A clipped
+  // beat that sets it on edge W or earlier is cleared with it, one that sets
+  // it on W + 1 or W + 2 leaves it set. The beat sits in line 1 of an open
+  // frame and is moved against the write one cycle at a time.
+  task automatic clip_flag_clear_sweep(int beat);
+    bit seen[int];
+    for (int offset = -3; offset <= 4; offset++) begin
+      longint    base;
+      bit [31:0] status;
+      bit [1:0]  resp;
+      bit        done;
+      int        actual;
+      clear_clip_flag();
+      send_line(0, 8, 1'b1, 1'b1);
+      for (int b = 0; b < beat; b++)
+        send_beat(make_beat(1, b), 1'b0, 1'b0);
+      source_idle();
+      while (expected.size() > 0 || have_accept)
+        tick();
+      atick();
+      base = cycle;
+      fork
+        begin
+          while (cycle < base + 8)
+            tick();
+          axil_write(ADDR_STATUS, 32'h8, 4'h1, resp, done);
+        end
+        begin
+          // accepted on edge W + offset - 5, so that it sets the flag on W + offset
+          while (cycle < base + 8 + write_delay + offset - 6)
+            tick();
+          send_beat(112'd0, 1'b0, beat == 7);
+          clip_beat_edge = source_last_accept;
+          source_idle();
+        end
+      join
+      for (int b = beat + 1; b < 8; b++)
+        send_beat(make_beat(1, b), 1'b0, b == 7);
+      for (int y = 2; y < 6; y++)
+        send_line(y, 8, 1'b0, 1'b1);
+      quiet_check("after a clearing write against a clipped beat");
+      if (cand[0].clipped == 0)
+        fail("bench: the beat at 0 DN clipped nothing");
+      actual = int'(clip_beat_edge + 5 - write_handshake_cycle);
+      seen[actual] = 1'b1;
+      read_reg(ADDR_STATUS, status);
+      $display("CLIP_SEEN set %0d edges after the clearing write's edge: reads %0d", actual, status[3]);
+      if (status[3] != (actual >= 1))
+        fail($sformatf("CLIP_SEEN set %0d edges after the clearing write's edge reads %0d", actual, status[3]));
+    end
+    if (!seen.exists(0) || !seen.exists(1) || !seen.exists(2))
+      fail("bench: the clear sweep missed edge W, W + 1 or W + 2");
+  endtask
+
+  // A read accepted on the edge of a clearing write, or earlier, returns the
+  // flag set; one accepted two edges later returns it clear.
+  task automatic clip_flag_read_sweep(int beat);
+    for (int lag = -2; lag <= 2; lag += 2) begin
+      bit [31:0] value;
+      send_clip_frame(2, beat);
+      quiet_check("CLIP_SEEN set before a read against its clear");
+      status_read_against_write(32'h8, lag, value);
+      if (value[3] != (lag <= 0))
+        fail($sformatf("STATUS read %0d edges after a clearing write returned CLIP_SEEN %0d", lag, value[3]));
+      quiet_check("CLIP_SEEN after a read against its clear");
+    end
+  endtask
+
   // ---------------------------------------------------------------------------
   // tall frames, clipped fields and end columns
   // ---------------------------------------------------------------------------
@@ -2665,7 +3128,8 @@
 
     // Against the half-DN set exactly 16 samples a line clip at either rail:
     // at 0 DN the columns at +0.5 DN where y + c is odd (a = 1), at 16,383 DN
-    // those at -0.5 DN where y + c is even (a = -1). CORRECT at 0 clips none.
+    // those at -0.5 DN where y + c is even (a = -1). CORRECT at 0 clips none,
+    // so the frame of case 3, which clips in case 2, leaves CLIP_SEEN clear.
     set_geometry(2, 8);
     settle();
     for (int rails = 0; rails < 4; rails++) begin
@@ -2678,12 +3142,14 @@
       want = (rails == 0 || rails == 1) ? 16 * 8 : 16 * 6;
       if (rails == 3) begin
         set_setting(REG_CONTROL, 0);
+        clear_clip_flag();
         settle();
         want = 0;
       end
       send_frame(8, 8);
       quiet_check("half-DN set at the rails");
       expect_clipped($sformatf("half-DN set at the rails, case %0d", rails), want);
+      expect_clip_flag($sformatf("half-DN set at the rails, case %0d", rails), want != 0);
     end
 
     // smooth shading against the leak
@@ -2904,6 +3370,118 @@
     $finish;
   endtask
 
+  // Each test is a process of its own, which the main process starts once
+  // the block is powered up and then waits for. The simulator makes one C++
+  // function of a process with every task inlined, and the compiler's time
+  // grows faster than the function's length: as one process, the tests took
+  // over a quarter of an hour to compile, and as thirteen under two minutes.
+  bit test_start = 1'b0;
+  bit test_done = 1'b0;
+
+  initial begin : run_workload
+    wait (test_start);
+    if (test_name == "workload") begin
+      test_workload();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_stripes
+    wait (test_start);
+    if (test_name == "stripes") begin
+      test_stripes();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_backpressure
+    wait (test_start);
+    if (test_name == "backpressure") begin
+      test_backpressure();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_minimum
+    wait (test_start);
+    if (test_name == "minimum") begin
+      test_minimum();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_errors
+    wait (test_start);
+    if (test_name == "errors") begin
+      test_errors();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_reset_core
+    wait (test_start);
+    if (test_name == "reset_core") begin
+      test_reset_core();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_reset_axil
+    wait (test_start);
+    if (test_name == "reset_axil") begin
+      test_reset_axil();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_reset_both
+    wait (test_start);
+    if (test_name == "reset_both") begin
+      test_reset_both();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_registers
+    wait (test_start);
+    if (test_name == "registers") begin
+      test_registers();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_tall
+    wait (test_start);
+    if (test_name == "tall") begin
+      test_tall();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_dither
+    wait (test_start);
+    if (test_name == "dither") begin
+      test_dither();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_random
+    wait (test_start);
+    if (test_name == "random") begin
+      test_random();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_lanes
+    wait (test_start);
+    if (test_name == "lanes") begin
+      test_lanes();
+      test_done = 1'b1;
+    end
+  end
+
   initial begin : main
     fpn_model first;
     void'($value$plusargs("test=%s", test_name));
@@ -2923,19 +3501,11 @@
     $display("test %s, seed %0d, clk period %.4f ns, %0d lanes", test_name, seed, period_ns, LANES);
     power_up();
     case (test_name)
-      "workload":     test_workload();
-      "stripes":      test_stripes();
-      "backpressure": test_backpressure();
-      "minimum":      test_minimum();
-      "errors":       test_errors();
-      "reset_core":   test_reset_core();
-      "reset_axil":   test_reset_axil();
-      "reset_both":   test_reset_both();
-      "registers":    test_registers();
-      "tall":         test_tall();
-      "dither":       test_dither();
-      "random":       test_random();
-      "lanes":        test_lanes();
+      "workload", "stripes", "backpressure", "minimum", "errors", "reset_core", "reset_axil",
+      "reset_both", "registers", "tall", "dither", "random", "lanes": begin
+        test_start = 1'b1;
+        wait (test_done);
+      end
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
