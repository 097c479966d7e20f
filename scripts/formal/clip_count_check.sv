// Properties of the saturating clipped-sample count, bound into fpn_clip_count
module fpn_clip_count_check (
  input logic        clk,
  input logic        rst,
  input logic [3:0]  beat_clipped,
  input logic        frame_close,
  input logic [31:0] count,
  input logic [31:0] clipped
);

  localparam logic [31:0] ALL_ONES = 32'hffff_ffff;

  // The registers start from any value, so a proof covers every state that
  // the count could hold, not only those reachable from reset.
  logic        checked = 1'b0;
  logic        last_rst;
  logic [3:0]  last_beat;
  logic        last_close;
  logic [31:0] last_count;
  logic [31:0] last_clipped;

  always_ff @(posedge clk) begin
    checked <= 1'b1;
    last_rst <= rst;
    last_beat <= beat_clipped;
    last_close <= frame_close;
    last_count <= count;
    last_clipped <= clipped;
  end

  // reference sum, min(count + beat, 2^32 - 1), on 64 bits
  logic [63:0] wide_sum;
  logic [31:0] expected;

  assign wide_sum = {32'd0, last_count} + {60'd0, last_beat};
  assign expected = (wide_sum > {32'd0, ALL_ONES}) ? ALL_ONES : wide_sum[31:0];

  logic accumulating;
  logic closing;

  assign accumulating = checked & ~last_rst & ~last_close;
  assign closing = checked & ~last_rst & last_close;

  always_comb begin
    // reset
    if (checked & last_rst) begin
      reset_count: assert (count == 32'd0);
      reset_clipped: assert (clipped == 32'd0);
    end

    // beats within a frame
    if (accumulating) begin
      count_step: assert (count == expected);
      count_never_drops: assert (count >= last_count);
      clipped_held: assert (clipped == last_clipped);
    end
    if (accumulating & (last_count == ALL_ONES))
      saturated_stays: assert (count == ALL_ONES);

    // closing beat
    if (closing) begin
      close_total: assert (clipped == expected);
      close_total_not_below: assert (clipped >= last_count);
      close_restart: assert (count == 32'd0);
    end
  end

  // the saturating branches are reached
  always_comb begin
    if (accumulating & (wide_sum > {32'd0, ALL_ONES}))
      count_overflows: cover (count == ALL_ONES);
    if (closing & (wide_sum > {32'd0, ALL_ONES}))
      close_overflows: cover (clipped == ALL_ONES);
    if (accumulating & (last_count == ALL_ONES) & (last_beat != 4'd0))
      saturated_beat: cover (count == ALL_ONES);
  end

endmodule

bind fpn_clip_count fpn_clip_count_check properties (.*);
