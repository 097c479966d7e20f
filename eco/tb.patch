diff -ruN a/tb/fpn_model.sv b/tb/fpn_model.sv
--- a/tb/fpn_model.sv
+++ b/tb/fpn_model.sv
@@ -20,10 +20,17 @@
   localparam bit [11:0] ADDR_STALLS = 12'h048;
   localparam bit [11:0] ADDR_DRIFT  = 12'h04C;
   localparam bit [11:0] ADDR_ID     = 12'h050;
+  localparam bit [11:0] ADDR_CLIPPED = 12'h054;
   localparam bit [31:0] ID_VALUE    = 32'h4650_4E31;
 
   localparam int COLUMNS = 8192;
 
+  // a value of CLIPPED and the clk edge from which a read returns it
+  typedef struct {
+    longint      from_edge;
+    int unsigned value;
+  } shown_t;
+
   function automatic bit [31:0] setting_mask(int index);
     case (index)
       REG_CONTROL:    return 32'h0000_0003;
@@ -114,6 +121,12 @@
     bit  outside_error;
     int unsigned frames;
 
+    // clipped samples of the open frame, the total of the last complete one,
+    // and what reads of CLIPPED return over time, stamped by the testbench
+    int unsigned clip_count;
+    int unsigned clipped;
+    shown_t      clipped_shown[$];
+
     // memories
     int  offset[COLUMNS];
     int  variance[COLUMNS];
@@ -145,7 +158,7 @@
     function bit same_core(fpn_model other);
       if (other.drift != drift || other.frames != frames || other.in_frame != in_frame ||
           other.beat != beat || other.line != line || other.status_word() != status_word() ||
-          other.settings != settings)
+          other.clipped != clipped || other.settings != settings)
         return 0;
       if (in_frame)
         return 0;
@@ -180,6 +193,9 @@
       copy.start_error = start_error;
       copy.outside_error = outside_error;
       copy.frames = frames;
+      copy.clip_count = clip_count;
+      copy.clipped = clipped;
+      copy.clipped_shown = clipped_shown;
       copy.offset = offset;
       copy.variance = variance;
       copy.drift = drift;
@@ -206,6 +222,8 @@
       start_error = 0;
       outside_error = 0;
       frames = 0;
+      clip_count = 0;
+      clipped = 0;
       drift = 0;
       for (int c = 0; c < COLUMNS; c++) begin
         offset[c] = 0;
@@ -290,6 +308,8 @@
         int column = 8 * beat + k;
         int sample = data_in[14*k +: 14];
         int result = sample - applied_offset(column, line);
+        if ((result < 0 || result > 16383) && in_frame && clip_count != 32'hFFFF_FFFF)
+          clip_count++;
         if (result < 0)
           result = 0;
         if (result > 16383)
@@ -412,6 +432,8 @@
         lo[c] = 0;
         sum[c] = 0;
       end
+      clipped = clip_count;
+      clip_count = 0;
       in_frame = 0;
     endfunction
 
@@ -447,6 +469,21 @@
       drift = (total >= 0) ? int'(total / width) : -int'((-total) / width);
     endfunction
 
+    // CLIPPED as it reads from a clk edge on; a later reset drops the updates
+    // still on their way
+    function void show_clipped(longint from_edge);
+      while (clipped_shown.size() > 0 && clipped_shown[$].from_edge >= from_edge)
+        void'(clipped_shown.pop_back());
+      clipped_shown.push_back('{from_edge, clipped});
+    endfunction
+
+    function bit [31:0] clipped_read(longint at_edge);
+      for (int i = clipped_shown.size() - 1; i >= 0; i--)
+        if (clipped_shown[i].from_edge <= at_edge)
+          return clipped_shown[i].value;
+      return 0;
+    endfunction
+
     function bit [31:0] status_word();
       return {21'b0, in_frame, 7'b0, outside_error, start_error, width_error};
     endfunction
diff -ruN a/tb/tb_dasyure_fpn.sv b/tb/tb_dasyure_fpn.sv
--- a/tb/tb_dasyure_fpn.sv
+++ b/tb/tb_dasyure_fpn.sv
@@ -281,6 +281,7 @@
   longint       last_close_edge = -1;
   longint       axil_reset_clk = -1000;
   longint       input_fire_cycle = -1;
+  int           frames_with_clips = 0;
 
   // taken beats of consecutive lines accepted on consecutive edges, where an
   // odd line pair hands over to an even one at 4 lanes
@@ -325,6 +326,9 @@
       bit           closed;
       cand[i].accept(data, user, last, out, closed);
       entry.pred[i] = {user, last, out};
+      // a read sees the new total from the sixth edge after the closing beat's
+      if (closed)
+        cand[i].show_clipped(at + 6);
       if (i == 0) begin
         closed_first = closed;
         entry.line = cand[0].used_line;
@@ -345,6 +349,7 @@
       last_taken_line = entry.line;
     end
     if (closed_first) begin
+      frames_with_clips += (cand[0].clipped != 0);
       pass_active = 1'b1;
       pass_late_reported = 1'b0;
       pass_close = at;
@@ -473,6 +478,8 @@
       stall_uncertain = 0;
       collapse_candidates();
       cand[0].reset_core(shadow[REG_VAR_P0][15:0]);
+      // CLIPPED reads 0 from the second edge of the reset on
+      cand[0].show_clipped(cycle + 1);
     end
     if (rst_sample && !rst_prev) begin
       core_release_edge = cycle;
@@ -563,7 +570,7 @@
 
   function automatic bit register_mapped(bit [11:0] address);
     int index = address[11:2];
-    return index < 8 || (index >= 16 && index <= 20);
+    return index < 8 || (index >= 16 && index <= 21);
   endfunction
 
   function automatic void take_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
@@ -586,17 +593,39 @@
     end
   endfunction
 
+  // CLIPPED is judged when its data returns, against the value that every
+  // candidate shows on the edge that accepted the read
+  bit        read_clipped = 1'b0;
+  longint    read_clipped_edge;
+
+  function automatic void check_clipped_read(bit [31:0] value);
+    int keep[$];
+    foreach (cand[i])
+      if (cand[i].clipped_read(read_clipped_edge) == value)
+        keep.push_back(i);
+    if (keep.size() == 0)
+      fail($sformatf("CLIPPED read %0d, accepted on edge %0d, expected %0d", value, read_clipped_edge,
+                     cand[0].clipped_read(read_clipped_edge)));
+    else
+      keep_candidates(keep);
+  endfunction
+
   function automatic void expect_read(bit [11:0] address);
     int index = address[11:2];
     read_resp_expect = 2'd0;
     read_known = 1'b1;
+    read_clipped = 1'b0;
     if (index < SETTINGS)
       read_expect = shadow[index];
     else if (index == 20)
       read_expect = ID_VALUE;
     else if (index >= 16 && index <= 19)
       read_known = 1'b0;
-    else begin
+    else if (index == 21) begin
+      read_known = 1'b0;
+      read_clipped = 1'b1;
+      read_clipped_edge = cycle;
+    end else begin
       read_expect = 32'd0;
       read_resp_expect = 2'd2;
     end
@@ -674,6 +703,8 @@
             fail($sformatf("read response %0d, expected %0d", s_axil_rresp, read_resp_expect));
           if (read_known && s_axil_rdata !== read_expect)
             fail($sformatf("read data %h, expected %h", s_axil_rdata, read_expect));
+          if (read_clipped)
+            check_clipped_read(s_axil_rdata);
           read_outstanding = 1'b0;
           r_fire_cycle = cycle;
           r_fire_data = s_axil_rdata;
@@ -996,12 +1027,14 @@
     bit [31:0] stalls;
     bit [31:0] drift;
     bit [31:0] id;
+    bit [31:0] clipped;
     int        keep[$];
     read_reg(ADDR_STATUS, status);
     read_reg(ADDR_FRAMES, frames);
     read_reg(ADDR_STALLS, stalls);
     read_reg(ADDR_DRIFT, drift);
     read_reg(ADDR_ID, id);
+    read_reg(ADDR_CLIPPED, clipped);
     foreach (cand[i])
       if (status === cand[i].status_word() && frames === cand[i].frames &&
           drift === 32'(cand[i].drift))
@@ -1028,6 +1061,23 @@
     write_reg(ADDR_STATUS, 32'h7, 4'h1);
   endtask
 
+  task automatic expect_clipped(string where, bit [31:0] want);
+    bit [31:0] value;
+    read_reg(ADDR_CLIPPED, value);
+    if (value != want)
+      fail($sformatf("%s: CLIPPED %0d, expected %0d", where, value, want));
+  endtask
+
+  // lines below low_lines at 0 DN, lines from high_from on at 16,383 DN, the rest at 1,000 DN
+  function automatic void rail_field(int low_lines, int high_from);
+    clear_field();
+    for (int y = 0; y < 64; y++)
+      if (y < low_lines)
+        row_level[y] = -1000;
+      else if (y >= high_from)
+        row_level[y] = 15383;
+  endfunction
+
   task automatic pulse_core_reset();
     tick();
     rst_n <= 1'b0;
@@ -1480,6 +1530,58 @@
     clear_errors();
     send_frame(beats, height);
     quiet_check("good frame at the end");
+    clipped_in_error_frames();
+  endtask
+
+  // Every beat from the tuser beat to the closing tlast beat counts towards
+  // CLIPPED, errors or not, and no beat in idle does. The offsets learned
+  // above are held, so samples at 0 DN clip wherever the applied offset is
+  // positive. A frame at 1,500 DN clips nothing, so one after each case shows
+  // any beat in idle that was counted.
+  task automatic clipped_in_error_frames();
+    int beats = 8;
+    int height = 8;
+    set_setting(REG_CONTROL, 1);
+    settle();
+    clear_field();
+
+    flat_value = 0;
+    for (int y = 0; y < height; y++)
+      send_line(y, beats, y == 0 || y == 4, 1'b1);
+    quiet_check("clipped samples with a start error");
+    if (cand[0].clipped == 0)
+      fail("bench: the frame with a start error clipped nothing");
+    clear_errors();
+
+    // a short line and a long one
+    for (int y = 0; y < height; y++)
+      send_line(y, (y == 2) ? 3 : (y == 5) ? 12 : beats, y == 0, 1'b1);
+    quiet_check("clipped samples in lines of the wrong length");
+    if (cand[0].clipped == 0)
+      fail("bench: the frame with lines of the wrong length clipped nothing");
+    clear_errors();
+
+    // lines in idle, then lines after the close
+    for (int y = 3; y < height; y++)
+      send_line(y, beats, 1'b0, 1'b1);
+    flat_value = 1500;
+    send_frame(beats, height);
+    quiet_check("clipped samples in idle");
+    flat_value = 0;
+    send_frame(beats, height + 4);
+    flat_value = 1500;
+    send_frame(beats, height);
+    quiet_check("clipped samples after the close");
+    clear_errors();
+
+    // missing tlast: the frame closes inside the next one, whose tuser beat is a start error
+    flat_value = 0;
+    for (int y = 0; y < height; y++)
+      send_line(y, beats, y == 0, y != 3);
+    send_frame(beats, height);
+    quiet_check("clipped samples with a missing tlast");
+    clear_errors();
+    set_setting(REG_CONTROL, 3);
   endtask
 
   // the source runs frames until told to stop; hold keeps it between frames
@@ -1625,6 +1727,67 @@
     wait_drained();
     send_frame(16, 16);
     quiet_check("frame after an idle reset");
+    clipped_across_core_reset();
+  endtask
+
+  // rst_n with a read of CLIPPED accepted on the first or the second edge of the reset
+  task automatic core_reset_clipped_read(int reset_edge, output bit [31:0] value);
+    bit [1:0] resp;
+    bit       done;
+    atick();
+    fork
+      // accepted two s_axil_aclk edges on, since arready rises on the first
+      axil_read(ADDR_CLIPPED, value, resp, done);
+      begin
+        repeat (4 - reset_edge) tick();
+        rst_n <= 1'b0;
+        repeat (16) tick();
+        rst_n <= 1'b1;
+      end
+    join
+    if (read_handshake_cycle != core_reset_edge + reset_edge - 1)
+      fail($sformatf("bench: CLIPPED read on edge %0d of rst_n, meant %0d",
+                     read_handshake_cycle - core_reset_edge + 1, reset_edge));
+  endtask
+
+  // A frame in progress at rst_n is lost: CLIPPED shows the last total on
+  // the first edge of the reset, 0 from the second, and 0 in the first cycle
+  // after it ends. The rest of the frame then arrives in idle.
+  task automatic clipped_across_core_reset();
+    set_setting(REG_NOISE_R, 64);
+    set_estimator(8, 1, 4, 4);
+    settle();
+    for (int reset_edge = 1; reset_edge <= 2; reset_edge++) begin
+      bit [31:0] total;
+      bit [31:0] value;
+      clear_field();
+      base_level = 1200;
+      random_stripes(128, 3, 8);
+      set_setting(REG_CONTROL, 3);
+      settle();
+      learn_frames(16, 16, 3);
+      set_setting(REG_CONTROL, 1);
+      settle();
+      rail_field(8, 8);
+      send_frame(16, 16);
+      quiet_check("frame at both rails");
+      total = cand[0].clipped;
+      if (total == 0)
+        fail("bench: the frame at both rails clipped nothing");
+      fork
+        send_frame(16, 16);
+        begin
+          while (!(cand[0].in_frame && cand[0].line == 6))
+            tick();
+          core_reset_clipped_read(reset_edge, value);
+          if (value != (reset_edge == 1 ? total : 0))
+            fail($sformatf("CLIPPED read on edge %0d of rst_n: %0d, expected %0d", reset_edge, value,
+                           reset_edge == 1 ? total : 0));
+          expect_clipped("first cycle after rst_n", 0);
+        end
+      join
+      quiet_check("frame cut by rst_n");
+    end
   endtask
 
   // s_axil_aresetn alone in mid-traffic, at its minimum length
@@ -1702,6 +1865,43 @@
     end
     stop_source_loop();
     quiet_check("after the resets");
+    clipped_across_axil_reset();
+  endtask
+
+  // CLIPPED is status and s_axil_aresetn leaves it alone: in the first cycle
+  // after the reset it still shows the last total, and the frame in progress
+  // runs on and publishes the count of all its lines. That frame reaches the
+  // high rail as well, so its total differs from the last one.
+  task automatic clipped_across_axil_reset();
+    bit [31:0] total;
+    set_setting(REG_CONTROL, 3);
+    set_setting(REG_NOISE_R, 64);
+    settle();
+    learn_frames(16, 24, 3);
+    set_setting(REG_CONTROL, 1);
+    settle();
+    rail_field(8, 64);
+    send_frame(16, 24);
+    quiet_check("frame at the low rail");
+    total = cand[0].clipped;
+    if (total == 0)
+      fail("bench: the frame at the low rail clipped nothing");
+    rail_field(8, 16);
+    fork
+      send_frame(16, 24);
+      begin
+        while (!(cand[0].in_frame && cand[0].line == 4))
+          tick();
+        pulse_axil_reset();
+        expect_clipped("first cycle after s_axil_aresetn", total);
+      end
+    join
+    source_idle();
+    wait_drained();
+    if (cand[0].clipped == total)
+      fail("bench: the frame across s_axil_aresetn clipped as many samples as the one before");
+    expect_clipped("frame across s_axil_aresetn", cand[0].clipped);
+    quiet_check("frame across s_axil_aresetn");
   endtask
 
   // random legal settings for a small frame
@@ -1783,8 +1983,11 @@
           s_axil_aresetn <= 1'b1;
         end
       join
-      // a geometry write offered in the first cycle after; the clear outlasts it
-      set_geometry(width32, height);
+      // a geometry write and a CLIPPED read offered in the first cycle after; the clear outlasts them
+      fork
+        set_geometry(width32, height);
+        expect_clipped("first cycle after both resets", 0);
+      join
       stop_source_loop();
       hold_source = 1'b0;
       wait_drained();
@@ -2035,7 +2238,8 @@
     bit [31:0] value;
     bit [1:0]  resp;
     bit        done;
-    bit [11:0] unmapped[$] = '{12'h020, 12'h024, 12'h03C, 12'h054, 12'h058, 12'h100, 12'h800, 12'hFFC};
+    // 0x054 is CLIPPED from release 1.1, so the first unmapped word above the status is 0x058
+    bit [11:0] unmapped[$] = '{12'h020, 12'h024, 12'h03C, 12'h058, 12'h05C, 12'h100, 12'h800, 12'hFFC};
 
     // reset values
     for (int i = 0; i < SETTINGS; i++)
@@ -2054,7 +2258,7 @@
       int index;
       do
         index = $urandom_range(1023, 0);
-      while (index < 8 || (index >= 16 && index <= 20));
+      while (index < 8 || (index >= 16 && index <= 21));
       unmapped.push_back(12'(index * 4));
     end
     foreach (unmapped[i]) begin
@@ -2072,6 +2276,7 @@
     write_reg(ADDR_STALLS, $urandom());
     write_reg(ADDR_DRIFT, $urandom());
     write_reg(ADDR_ID, $urandom());
+    write_reg(ADDR_CLIPPED, $urandom());
     write_reg(ADDR_STATUS, 32'hFFFF_FFF8);
     quiet_check("read-only writes");
 
@@ -2135,6 +2340,61 @@
     w1c_sweeps();
     w1c_continuous();
     start_of_frame_sweeps();
+    clipped_update_sweep();
+  endtask
+
+  // A read accepted on the fifth edge after the closing beat's, the edge
+  // that updates CLIPPED, returns the old total and one on the sixth edge
+  // the new. The read lands on a fixed s_axil_aclk edge and the frame is
+  // moved against it one cycle at a time, so the close takes both parities.
+  task automatic clipped_update_sweep();
+    bit seen[int];
+    set_setting(REG_CONTROL, 1);
+    settle();
+    for (int k = 3; k <= 8; k++) begin
+      longint    read_edge;
+      bit [31:0] old_total;
+      bit [31:0] value;
+      bit [1:0]  resp;
+      bit        done;
+      int        actual;
+      // totals of consecutive frames differ
+      rail_field((k % 2 == 0) ? 6 : 3, 64);
+      source_idle();
+      wait_drained();
+      old_total = cand[0].clipped;
+      atick();
+      read_edge = cycle + 60;
+      fork
+        // the slave raises arready on the s_axil_aclk edge after the request
+        begin
+          while (cycle < read_edge - 3)
+            tick();
+          axil_read(ADDR_CLIPPED, value, resp, done);
+        end
+        begin
+          // 48 beats on consecutive edges, the last k edges before the read
+          while (cycle < read_edge - k - 48)
+            tick();
+          send_frame(8, 6);
+          source_idle();
+        end
+      join
+      wait_drained();
+      if (read_handshake_cycle != read_edge)
+        fail($sformatf("bench: CLIPPED read accepted on edge %0d, meant %0d", read_handshake_cycle, read_edge));
+      actual = int'(read_handshake_cycle - last_close_edge);
+      seen[actual] = 1'b1;
+      $display("CLIPPED read %0d edges after the closing beat: %0d (old %0d, new %0d)", actual, value,
+               old_total, cand[0].clipped);
+      if (cand[0].clipped == old_total)
+        fail("bench: consecutive frames of the update sweep clipped as many samples");
+      if (value != ((actual >= 6) ? cand[0].clipped : old_total))
+        fail($sformatf("CLIPPED read %0d edges after the closing beat returned %0d", actual, value));
+    end
+    if (!seen.exists(5) || !seen.exists(6))
+      fail("bench: the update sweep missed the fifth or the sixth edge after the close");
+    set_setting(REG_CONTROL, 3);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2403,6 +2663,29 @@
     end
     quiet_check("half-DN set measured");
 
+    // Against the half-DN set exactly 16 samples a line clip at either rail:
+    // at 0 DN the columns at +0.5 DN where y + c is odd (a = 1), at 16,383 DN
+    // those at -0.5 DN where y + c is even (a = -1). CORRECT at 0 clips none.
+    set_geometry(2, 8);
+    settle();
+    for (int rails = 0; rails < 4; rails++) begin
+      int want;
+      case (rails)
+        0: rail_field(8, 8);
+        1: rail_field(0, 0);
+        default: rail_field(3, 5);
+      endcase
+      want = (rails == 0 || rails == 1) ? 16 * 8 : 16 * 6;
+      if (rails == 3) begin
+        set_setting(REG_CONTROL, 0);
+        settle();
+        want = 0;
+      end
+      send_frame(8, 8);
+      quiet_check("half-DN set at the rails");
+      expect_clipped($sformatf("half-DN set at the rails, case %0d", rails), want);
+    end
+
     // smooth shading against the leak
     pulse_core_reset();
     wait_drained();
@@ -2612,6 +2895,7 @@
     check_status("end of run");
     if (cand.size() != 1)
       $display("note: %0d candidates left open at the end", cand.size());
+    $display("%0d of %0d closed frames had clipped samples", frames_with_clips, frames_closed);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
