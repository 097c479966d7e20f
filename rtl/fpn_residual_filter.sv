// Residual of the centre row for every lane of a window. The three same-colour
// rows are summed per column, high-passed across the same-colour neighbours,
// scaled by 2731/4096 (two thirds) and reduced by the high-pass of the stored
// offsets, then clipped. The constant multiply is split as 2731 = 2 * 5 * 273
// + 1, with 273 = 256 + 17, over three stages. The offsets' term, a multiple
// of 4096, is taken from the sum's high-pass a stage early, so the last add
// before the shift has two operands and stays exact. At 4 lanes the window is
// half a beat, and the half is the lowest bit of the beat tag.
module fpn_residual_filter #(
  parameter int LANES = 8,
  parameter int BEAT_BITS = (LANES == 4) ? 11 : 10
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [3:0]                cfg_clip,
  input  logic                      window_valid,
  input  logic [BEAT_BITS-1:0]      window_beat,
  input  logic [(LANES+4)*42-1:0]   window_outer,
  input  logic [(LANES+4)*16-1:0]   window_offset,
  input  logic                      upstream_busy,
  output logic                      busy,
  output logic                      residual_valid,
  output logic [BEAT_BITS-1:0]      residual_beat,
  output logic [LANES*5-1:0]        residual
);
  localparam int COLUMNS = LANES + 4;
  localparam int STAGES = 7;

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("fpn_residual_filter supports LANES = 4 or 8 only");
  end

  logic gated_clk;
  logic [STAGES-1:0] stage_valid;
  logic [BEAT_BITS-1:0] stage_beat [STAGES];

  logic [15:0]        row_sum [COLUMNS];
  logic signed [17:0] offset_centre_left [LANES];
  logic signed [15:0] offset_right [LANES];
  logic signed [17:0] offset_highpass [LANES];
  logic signed [17:0] sum_highpass [LANES];
  logic signed [17:0] sum_highpass_3 [LANES];
  logic signed [12:0] offset_term_3 [LANES];
  logic signed [20:0] times_5 [LANES];
  logic signed [20:0] times_5_4 [LANES];
  logic signed [25:0] times_85 [LANES];
  logic signed [29:0] low_term_4 [LANES];
  logic signed [28:0] times_1365 [LANES];
  logic signed [29:0] low_term_5 [LANES];
  logic signed [17:0] unclipped [LANES];

  function automatic logic [13:0] sample(input int row, input int column);
    return window_outer[(row * COLUMNS + column) * 14 +: 14];
  endfunction

  function automatic logic signed [15:0] offset(input int column);
    return window_offset[column * 16 +: 16];
  endfunction

  assign busy = upstream_busy | (|stage_valid);

  fpn_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (window_valid | (|stage_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // clip limit held beside the lanes
  // The setting changes only when a frame starts, while the filter is idle,
  // so the extra cycle is not seen. It keeps the wire from the input stage
  // out of the clip stage.
  logic [3:0] clip_held;

  always_ff @(posedge clk) begin
    clip_held <= cfg_clip;
  end

  // valid and beat
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], window_valid};
    end
    stage_beat[0] <= window_beat;
    for (int i = 1; i < STAGES; i++) begin
      stage_beat[i] <= stage_beat[i - 1];
    end
  end

  // three-row sums, offset high-pass first half
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < COLUMNS; j++) begin
      row_sum[j] <= 16'(sample(0, j)) + 16'(sample(1, j)) + 16'(sample(2, j));
    end
    for (int k = 0; k < LANES; k++) begin
      logic [17:0] doubled;
      logic [17:0] left;
      logic [9:0]  low;
      logic [8:0]  high;
      logic [8:0]  high_borrowed;
      // 2 o[c] - o[c-2], upper half chosen by the lower half's borrow
      doubled = 18'(offset(k + 2)) << 1;
      left = 18'(offset(k));
      low = {1'b0, doubled[8:0]} - {1'b0, left[8:0]};
      high = doubled[17:9] - left[17:9];
      high_borrowed = doubled[17:9] - left[17:9] - 9'd1;
      offset_centre_left[k] <= low[9] ? {high_borrowed, low[8:0]} : {high, low[8:0]};
      offset_right[k] <= offset(k + 4);
    end
  end

  // sum high-pass, offset high-pass
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      sum_highpass[k] <= $signed({1'b0, row_sum[k + 2], 1'b0}) - $signed({2'b0, row_sum[k]})
                       - $signed({2'b0, row_sum[k + 4]});
      offset_highpass[k] <= offset_centre_left[k] - 18'(offset_right[k]);
    end
  end

  // times 5, upper half chosen by the lower half's carry
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic [20:0] single;
      logic [20:0] quadruple;
      logic [11:0] low;
      logic [9:0]  high;
      logic [9:0]  high_carried;
      single = 21'(sum_highpass[k]);
      quadruple = single << 2;
      low = 12'(quadruple[10:0]) + 12'(single[10:0]);
      high = quadruple[20:11] + single[20:11];
      high_carried = quadruple[20:11] + single[20:11] + 10'd1;
      times_5[k] <= low[11] ? {high_carried, low[10:0]} : {high, low[10:0]};
      sum_highpass_3[k] <= sum_highpass[k];
      offset_term_3[k] <= 13'(offset_highpass[k] >>> 5);
    end
  end

  // times 85, sum less the offsets
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      times_85[k] <= (26'(times_5[k]) <<< 4) + 26'(times_5[k]);
      times_5_4[k] <= times_5[k];
      low_term_4[k] <= 30'(sum_highpass_3[k]) - (30'(offset_term_3[k]) <<< 12);
    end
  end

  // times 1365
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      times_1365[k] <= (29'(times_5_4[k]) <<< 8) + 29'(times_85[k]);
      low_term_5[k] <= low_term_4[k];
    end
  end

  // times 2731 less the offsets, over 4096
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic signed [29:0] scaled;
      scaled = (30'(times_1365[k]) <<< 1) + low_term_5[k];
      unclipped[k] <= 18'(scaled >>> 12);
    end
  end

  // clip
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic signed [17:0] limit;
      limit = $signed({14'd0, clip_held});
      if (unclipped[k] > limit) begin
        residual[k * 5 +: 5] <= 5'(limit);
      end else if (unclipped[k] < -limit) begin
        residual[k * 5 +: 5] <= 5'(-limit);
      end else begin
        residual[k * 5 +: 5] <= 5'(unclipped[k]);
      end
    end
  end

  assign residual_valid = stage_valid[STAGES-1];
  assign residual_beat = stage_beat[STAGES-1];
endmodule
