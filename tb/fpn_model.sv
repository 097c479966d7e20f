// Reference model of the column fixed-pattern-noise corrector, bit-exact to the specification

`timescale 1ps/1fs

package fpn_model_pkg;

  // register map
  localparam int REG_CONTROL    = 0;
  localparam int REG_GEOMETRY   = 1;
  localparam int REG_GATE       = 2;
  localparam int REG_FULL_SCALE = 3;
  localparam int REG_ESTIMATOR  = 4;
  localparam int REG_NOISE_R    = 5;
  localparam int REG_PROCESS_Q  = 6;
  localparam int REG_VAR_P0     = 7;
  localparam int SETTINGS       = 8;

  localparam bit [11:0] ADDR_STATUS = 12'h040;
  localparam bit [11:0] ADDR_FRAMES = 12'h044;
  localparam bit [11:0] ADDR_STALLS = 12'h048;
  localparam bit [11:0] ADDR_DRIFT  = 12'h04C;
  localparam bit [11:0] ADDR_ID     = 12'h050;
  localparam bit [31:0] ID_VALUE    = 32'h4650_4E31;

  localparam int COLUMNS = 8192;

  function automatic bit [31:0] setting_mask(int index);
    case (index)
      REG_CONTROL:    return 32'h0000_0003;
      REG_GEOMETRY:   return 32'h3FFF_01FF;
      REG_GATE:       return 32'h00FF_3FFF;
      REG_FULL_SCALE: return 32'h0000_3FFF;
      REG_ESTIMATOR:  return 32'hF3FF_0F0F;
      default:        return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic bit [31:0] setting_default(int index);
    case (index)
      REG_CONTROL:    return 32'h0000_0003;
      REG_GEOMETRY:   return {2'b0, 14'd4320, 7'b0, 9'd240};
      REG_GATE:       return {8'b0, 8'h10, 2'b0, 14'd48};
      REG_FULL_SCALE: return 32'd16383;
      REG_ESTIMATOR:  return {4'd5, 2'b0, 10'd16, 4'b0, 4'd1, 4'b0, 4'd8};
      REG_NOISE_R:    return 32'd4096;
      REG_PROCESS_Q:  return 32'd16;
      default:        return 32'd65535;
    endcase
  endfunction

  // a write as the register file takes it: byte enables, then the field mask
  function automatic bit [31:0] setting_merge(int index, bit [31:0] old_value, bit [31:0] data,
                                              bit [3:0] strobe);
    bit [31:0] merged = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        merged[8*i +: 8] = data[8*i +: 8];
    return merged & setting_mask(index);
  endfunction

  function automatic int bitrev6(int value);
    int result = 0;
    for (int i = 0; i < 6; i++)
      if (value[i])
        result[5 - i] = 1'b1;
    return result;
  endfunction

  function automatic int sat16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  class fpn_model;

    // estimator width: at 4 lanes a centre row takes every other beat
    int  lanes;

    // settings as the core will copy them at the next start of frame
    bit [31:0] settings[SETTINGS];

    // copy taken at the last start of frame
    bit  correct;
    bit  estimate;
    int  width;
    int  beats;
    int  height;
    int  threshold;
    int  gain;
    int  full_scale;
    int  clip;
    int  stride;
    int  n_min;
    int  leak;
    int  noise_r;
    int  process_q;

    // frame control
    bit  in_frame;
    bit  bad;
    int  beat;
    int  line;

    // status
    bit  width_error;
    bit  start_error;
    bit  outside_error;
    int unsigned frames;

    // memories
    int  offset[COLUMNS];
    int  variance[COLUMNS];
    int  drift;
    int  hi[COLUMNS];
    int  lo[COLUMNS];
    int  sum[COLUMNS];
    int  rows[5][COLUMNS];

    // counters of the last accepted beat, for the testbench
    int  used_line;
    int  used_beat;
    bit  used_in_frame;
    int  blends;
    int  accepted_residuals;

    // accepted residuals of the current frame by column and row parity
    int  colour_count[2][COLUMNS];

    function new(int lane_count = 8);
      lanes = lane_count;
      for (int i = 0; i < SETTINGS; i++)
        settings[i] = setting_default(i);
      take_settings();
      reset_core(65535);
    endfunction

    // state that outlives a frame: memories, counters and status
    function bit same_core(fpn_model other);
      if (other.drift != drift || other.frames != frames || other.in_frame != in_frame ||
          other.beat != beat || other.line != line || other.status_word() != status_word() ||
          other.settings != settings)
        return 0;
      if (in_frame)
        return 0;
      for (int c = 0; c < COLUMNS; c++)
        if (other.offset[c] != offset[c] || other.variance[c] != variance[c])
          return 0;
      return 1;
    endfunction

    function fpn_model clone();
      fpn_model copy = new(lanes);
      copy.settings = settings;
      copy.correct = correct;
      copy.estimate = estimate;
      copy.width = width;
      copy.beats = beats;
      copy.height = height;
      copy.threshold = threshold;
      copy.gain = gain;
      copy.full_scale = full_scale;
      copy.clip = clip;
      copy.stride = stride;
      copy.n_min = n_min;
      copy.leak = leak;
      copy.noise_r = noise_r;
      copy.process_q = process_q;
      copy.in_frame = in_frame;
      copy.bad = bad;
      copy.beat = beat;
      copy.line = line;
      copy.width_error = width_error;
      copy.start_error = start_error;
      copy.outside_error = outside_error;
      copy.frames = frames;
      copy.offset = offset;
      copy.variance = variance;
      copy.drift = drift;
      copy.hi = hi;
      copy.lo = lo;
      copy.sum = sum;
      copy.rows = rows;
      copy.used_line = used_line;
      copy.used_beat = used_beat;
      copy.used_in_frame = used_in_frame;
      copy.blends = blends;
      copy.accepted_residuals = accepted_residuals;
      copy.colour_count = colour_count;
      return copy;
    endfunction

    // rst_n: stream state, status and counters to reset values, then the clear
    function void reset_core(int p0);
      in_frame = 0;
      bad = 0;
      beat = 0;
      line = 0;
      width_error = 0;
      start_error = 0;
      outside_error = 0;
      frames = 0;
      drift = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        offset[c] = 0;
        variance[c] = p0;
        hi[c] = 0;
        lo[c] = 0;
        sum[c] = 0;
      end
    endfunction

    function void reset_settings();
      for (int i = 0; i < SETTINGS; i++)
        settings[i] = setting_default(i);
    endfunction

    // copy at start of frame, out-of-range values taken as the nearest legal one
    function void take_settings();
      int width32 = settings[REG_GEOMETRY][8:0];
      if (width32 < 2)
        width32 = 2;
      if (width32 > 256)
        width32 = 256;
      width = 32 * width32;
      beats = width / 8;
      height = settings[REG_GEOMETRY][29:16];
      if (height < 6)
        height = 6;
      correct = settings[REG_CONTROL][0];
      estimate = settings[REG_CONTROL][1];
      threshold = settings[REG_GATE][13:0];
      gain = settings[REG_GATE][23:16];
      full_scale = settings[REG_FULL_SCALE][13:0];
      clip = settings[REG_ESTIMATOR][3:0];
      if (clip == 0)
        clip = 1;
      if (clip > 8)
        clip = 8;
      stride = settings[REG_ESTIMATOR][11:8];
      if (stride == 0)
        stride = 1;
      n_min = settings[REG_ESTIMATOR][25:16];
      if (n_min == 0)
        n_min = 1;
      leak = settings[REG_ESTIMATOR][31:28];
      noise_r = settings[REG_NOISE_R][15:0];
      process_q = settings[REG_PROCESS_Q][15:0];
    endfunction

    function int applied_offset(int column, int at_line);
      if (!correct)
        return 0;
      return (offset[column] - drift + bitrev6((at_line + column) & 63)) >>> 6;
    endfunction

    // one accepted input beat; returns the output beat and whether the frame closed on it
    function void accept(input bit [111:0] data_in, input bit user, input bit last,
                         output bit [111:0] data_out, output bit closed);
      closed = 0;

      // the start-of-frame beat is already corrected with the settings it copies
      if (!in_frame && user) begin
        take_settings();
        in_frame = 1;
        bad = 0;
        beat = 0;
        line = 0;
        accepted_residuals = 0;
        foreach (colour_count[parity, c])
          colour_count[parity][c] = 0;
      end else if (!in_frame) begin
        outside_error = 1;
      end else if (user) begin
        start_error = 1;
        bad = 1;
      end
      used_line = line;
      used_beat = beat;
      used_in_frame = in_frame;

      // correction
      for (int k = 0; k < 8; k++) begin
        int column = 8 * beat + k;
        int sample = data_in[14*k +: 14];
        int result = sample - applied_offset(column, line);
        if (result < 0)
          result = 0;
        if (result > 16383)
          result = 16383;
        data_out[14*k +: 14] = result[13:0];
      end

      // frame checks and line buffer
      if (in_frame) begin
        if (last != (beat == beats - 1)) begin
          width_error = 1;
          bad = 1;
        end
        for (int k = 0; k < 8; k++)
          rows[line % 5][8 * beat + k] = data_in[14*k +: 14];
      end

      if (last) begin
        if (in_frame) begin
          if (line >= 4 && estimate && !bad)
            estimate_row(line - 2);
          if (line == height - 1) begin
            close_frame();
            closed = 1;
          end
        end
        // lines after the close keep counting, so their dither runs on
        beat = 0;
        line = line + 1;
      end else begin
        beat = (beat + 1) & 1023;
      end
    endfunction

    function int pixel(int row, int column);
      return rows[row % 5][column];
    endfunction

    // Selected pairs are p = STRIDE j, j = 1, 2, ... At 4 lanes pair j takes
    // the beats of parity j mod 2, so consecutive selected pairs alternate.
    function bit row_used(int r);
      return r >= 2 && ((r >>> 1) % stride) == 0;
    endfunction

    function bit beat_taken(int r, int b);
      if (!row_used(r))
        return 0;
      if (lanes == 8)
        return 1;
      return (b % 2) == (((r >>> 1) / stride) % 2);
    endfunction

    function void estimate_row(int r);
      int thr;
      if (!row_used(r))
        return;
      thr = (threshold * gain) >>> 4;
      if (thr > 16383)
        thr = 16383;
      for (int c = 0; c < width; c++) begin
        int cl = (c < 2) ? c + 2 : c - 2;
        int cr = (c > width - 3) ? c - 2 : c + 2;
        int s_c = pixel(r - 2, c) + pixel(r, c) + pixel(r + 2, c);
        int s_l = pixel(r - 2, cl) + pixel(r, cl) + pixel(r + 2, cl);
        int s_r = pixel(r - 2, cr) + pixel(r, cr) + pixel(r + 2, cr);
        int hs = 2 * s_c - s_l - s_r;
        int ho = 2 * offset[c] - offset[cl] - offset[cr];
        int res = ((hs * 2731) >>> 12) - (ho >>> 5);
        int centre = pixel(r, c);
        int gh;
        int gv;
        bit clipped = 0;
        int window[7];
        if (!beat_taken(r, c / 8))
          continue;
        if (res > clip)
          res = clip;
        if (res < -clip)
          res = -clip;
        gh = absolute(centre - pixel(r, cl));
        if (absolute(centre - pixel(r, cr)) > gh)
          gh = absolute(centre - pixel(r, cr));
        gv = absolute(centre - pixel(r - 2, c));
        if (absolute(centre - pixel(r + 2, c)) > gv)
          gv = absolute(centre - pixel(r + 2, c));
        if (absolute(pixel(r - 1, c) - pixel(r + 1, c)) > gv)
          gv = absolute(pixel(r - 1, c) - pixel(r + 1, c));
        window[0] = pixel(r - 2, c);
        window[1] = pixel(r - 1, c);
        window[2] = centre;
        window[3] = pixel(r + 1, c);
        window[4] = pixel(r + 2, c);
        window[5] = pixel(r, cl);
        window[6] = pixel(r, cr);
        foreach (window[i])
          if (window[i] == 0 || window[i] >= full_scale)
            clipped = 1;
        if (gh < thr && gv < thr && !clipped) begin
          accepted_residuals++;
          colour_count[r % 2][c]++;
          if (hi[c] != 511 && lo[c] != 511) begin
            if (res >= 0)
              hi[c]++;
            else
              lo[c]++;
            sum[c] += res;
          end
        end
      end
    endfunction

    function void close_frame();
      if (!bad && estimate) begin
        blend();
        frames++;
        blends++;
      end
      for (int c = 0; c < COLUMNS; c++) begin
        hi[c] = 0;
        lo[c] = 0;
        sum[c] = 0;
      end
      in_frame = 0;
    endfunction

    function void blend();
      longint total = 0;
      for (int c = 0; c < width; c++) begin
        int n = hi[c] + lo[c];
        int base = offset[c] - drift;
        if (n >= n_min) begin
          int m;
          longint pn;
          int k;
          int step;
          int leak_part;
          int v;
          m = (sum[c] >= 0) ? (sum[c] * 16) / n : -((-sum[c] * 16) / n);
          pn = longint'(variance[c]) * n;
          if (pn >= noise_r)
            k = 128;
          else
            k = int'((256 * pn) / (pn + noise_r));
          step = (k * m) >>> 8;
          leak_part = (leak > 0) ? base / (1 << leak) : 0;
          offset[c] = sat16(base - leak_part + step);
          v = ((variance[c] * (256 - k)) >>> 8) + process_q;
          variance[c] = (v > 65535) ? 65535 : v;
        end else begin
          offset[c] = sat16(base);
        end
      end
      for (int c = 0; c < width; c++)
        total += offset[c];
      drift = (total >= 0) ? int'(total / width) : -int'((-total) / width);
    endfunction

    function bit [31:0] status_word();
      return {21'b0, in_frame, 7'b0, outside_error, start_error, width_error};
    endfunction

  endclass

endpackage
