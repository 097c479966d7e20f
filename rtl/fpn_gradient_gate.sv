// Accept mask for the residuals of a window. A lane is accepted when its
// horizontal and vertical same-colour gradients are below the threshold and
// none of its samples is clipped (0 or at full scale). Each lane takes its own
// copy of the window samples and of the settings, then forms the differences
// and the clip flags, compares, and combines, so the mask is ready four
// cycles after the window and is then delayed to meet the filter's residual,
// which this unit passes on with the mask.
module fpn_gradient_gate #(
  parameter int LANES = 8,
  parameter int BEAT_BITS = (LANES == 4) ? 11 : 10
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [13:0]               cfg_threshold,
  input  logic [7:0]                cfg_gain,
  input  logic [13:0]               cfg_full_scale,
  input  logic                      window_valid,
  // Rows r-2 and r+2 are tested at the centre columns only. Their neighbour
  // columns are there for the filter.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [(LANES+4)*42-1:0]   window_outer,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES*28-1:0]       window_inner,
  input  logic                      residual_valid,
  input  logic [BEAT_BITS-1:0]      residual_beat,
  input  logic [LANES*5-1:0]        residual,
  input  logic                      upstream_busy,
  output logic                      busy,
  output logic                      accept_valid,
  output logic [BEAT_BITS-1:0]      accept_beat,
  output logic [LANES*5-1:0]        accept_residual,
  output logic [LANES-1:0]          accept_mask
);
  localparam int COLUMNS = LANES + 4;
  // the filter's depth from window to residual
  localparam int RESIDUAL_STAGES = 7;
  // the gate's depth from window to mask
  localparam int GATE_STAGES = 4;
  localparam int DIFFERENCES = 5;
  localparam int SAMPLES = 7;

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("fpn_gradient_gate supports LANES = 4 or 8 only");
  end

  logic gated_clk;
  logic threshold_clk;
  logic [RESIDUAL_STAGES-1:0] stage_valid;
  logic [LANES-1:0] stage_accept [RESIDUAL_STAGES-GATE_STAGES+1];

  logic [13:0] local_threshold;
  logic [7:0]  local_gain;
  logic [15:0] product_slice [4];
  logic [13:0] product_low;
  logic [17:0] product_high;
  logic [17:0] product;
  logic signed [14:0] threshold;
  logic signed [14:0] negative_threshold;

  // settings per lane
  logic [13:0]        lane_full_scale [LANES];
  logic signed [14:0] lane_threshold [LANES];
  logic signed [14:0] lane_negative_threshold [LANES];

  logic [13:0]        lane_sample [LANES][SAMPLES];
  logic signed [14:0] difference [LANES][DIFFERENCES];
  logic [SAMPLES-1:0] usable_flag [LANES];
  logic [DIFFERENCES-1:0] below_high [LANES];
  logic [DIFFERENCES-1:0] below_equal [LANES];
  logic [DIFFERENCES-1:0] below_low [LANES];
  logic [DIFFERENCES-1:0] above_high [LANES];
  logic [DIFFERENCES-1:0] above_equal [LANES];
  logic [DIFFERENCES-1:0] above_low [LANES];
  logic [LANES-1:0]   unclipped;

  function automatic logic [13:0] outer(input int row, input int column);
    return window_outer[(row * COLUMNS + column) * 14 +: 14];
  endfunction

  function automatic logic [13:0] inner(input int row, input int lane);
    return window_inner[(row * LANES + lane) * 14 +: 14];
  endfunction

  function automatic logic usable(input logic [13:0] value, input logic [13:0] full_scale);
    return (value != 14'd0) && (value < full_scale);
  endfunction

  // a - b with the upper half chosen by the lower half's borrow
  function automatic logic signed [14:0] subtract(input logic [13:0] a, input logic [13:0] b);
    logic [7:0] low;
    logic [7:0] high;
    logic [7:0] high_borrowed;
    low = {1'b0, a[6:0]} - {1'b0, b[6:0]};
    high = {1'b0, a[13:7]} - {1'b0, b[13:7]};
    high_borrowed = {1'b0, a[13:7]} - {1'b0, b[13:7]} - 8'd1;
    return low[7] ? {high_borrowed, low[6:0]} : {high, low[6:0]};
  endfunction

  // Signed compares split into an upper half of 8 bits and a lower half of 7,
  // each half on offset-binary values; the accept stage joins the halves.
  function automatic logic [7:0] upper(input logic [7:0] top);
    return {~top[7], top[6:0]};
  endfunction

  assign busy = upstream_busy | (|stage_valid);

  fpn_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (window_valid | (|stage_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // The threshold is refreshed whenever the estimator holds a beat. Settings
  // change only at a start of frame, four lines before the first window, and
  // the six stages from the settings to the lane copies fill long before it.
  fpn_clock_gate u_threshold_clock_gate (
    .clk       (clk),
    .enable    (upstream_busy | rst),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  // threshold times gain, over 16, from 2-bit slices of the gain
  always_ff @(posedge threshold_clk) begin
    local_threshold <= cfg_threshold;
    local_gain <= cfg_gain;
    for (int i = 0; i < 4; i++) begin
      logic [15:0] single;
      logic [15:0] double;
      logic [8:0]  low;
      logic [7:0]  high;
      logic [7:0]  high_carried;
      // threshold times two gain bits, upper byte chosen by the lower's carry
      single = local_gain[2 * i] ? 16'(local_threshold) : 16'd0;
      double = local_gain[2 * i + 1] ? 16'(local_threshold) << 1 : 16'd0;
      low = 9'(single[7:0]) + 9'(double[7:0]);
      high = single[15:8] + double[15:8];
      high_carried = single[15:8] + double[15:8] + 8'd1;
      product_slice[i] <= low[8] ? {high_carried, low[7:0]} : {high, low[7:0]};
    end
    product_low <= 14'((18'(product_slice[0]) + (18'(product_slice[1]) << 2)) >> 4);
    product_high <= 18'(product_slice[2]) + (18'(product_slice[3]) << 2);
    product <= 18'(product_low) + product_high;
    if (product > 18'd16383) begin
      threshold <= 15'sd16383;
      negative_threshold <= -15'sd16383;
    end else begin
      threshold <= $signed({1'b0, product[13:0]});
      negative_threshold <= -$signed({1'b0, product[13:0]});
    end
  end

  // setting copies per lane
  always_ff @(posedge threshold_clk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_full_scale[k] <= cfg_full_scale;
      lane_threshold[k] <= threshold;
      lane_negative_threshold[k] <= negative_threshold;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[RESIDUAL_STAGES-2:0], window_valid};
    end
  end

  // window samples per lane
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_sample[k][0] <= outer(1, k + 2);
      lane_sample[k][1] <= outer(1, k);
      lane_sample[k][2] <= outer(1, k + 4);
      lane_sample[k][3] <= outer(0, k + 2);
      lane_sample[k][4] <= outer(2, k + 2);
      lane_sample[k][5] <= inner(0, k);
      lane_sample[k][6] <= inner(1, k);
    end
  end

  // gradients, clipped samples
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 4; i++) begin
        difference[k][i] <= subtract(lane_sample[k][0], lane_sample[k][i + 1]);
      end
      difference[k][4] <= subtract(lane_sample[k][5], lane_sample[k][6]);
      for (int i = 0; i < SAMPLES; i++) begin
        usable_flag[k][i] <= usable(lane_sample[k][i], lane_full_scale[k]);
      end
    end
  end

  // |difference| against the threshold, by halves
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < DIFFERENCES; i++) begin
        below_high[k][i] <= upper(difference[k][i][14:7]) < upper(lane_threshold[k][14:7]);
        below_equal[k][i] <= upper(difference[k][i][14:7]) == upper(lane_threshold[k][14:7]);
        below_low[k][i] <= difference[k][i][6:0] < lane_threshold[k][6:0];
        above_high[k][i] <= upper(difference[k][i][14:7]) > upper(lane_negative_threshold[k][14:7]);
        above_equal[k][i] <= upper(difference[k][i][14:7]) == upper(lane_negative_threshold[k][14:7]);
        above_low[k][i] <= difference[k][i][6:0] > lane_negative_threshold[k][6:0];
      end
      unclipped[k] <= &usable_flag[k];
    end
  end

  // accept
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic [DIFFERENCES-1:0] below;
      logic [DIFFERENCES-1:0] above;
      below = below_high[k] | (below_equal[k] & below_low[k]);
      above = above_high[k] | (above_equal[k] & above_low[k]);
      stage_accept[0][k] <= unclipped[k] & (&below) & (&above);
    end
    for (int i = 1; i <= RESIDUAL_STAGES - GATE_STAGES; i++) begin
      stage_accept[i] <= stage_accept[i - 1];
    end
  end

  assign accept_valid = residual_valid;
  assign accept_beat = residual_beat;
  assign accept_residual = residual;
  assign accept_mask = stage_accept[RESIDUAL_STAGES-GATE_STAGES];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (residual_valid == stage_valid[RESIDUAL_STAGES-1])
        else $error("gate and filter out of step");
    end
  end
endmodule
