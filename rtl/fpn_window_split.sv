// Input of the 4-lane estimator. A centre row takes every other window, odd
// beats in the first selected pair of a frame, even beats in the next and so
// on, and each taken window goes to the lanes as two halves on consecutive
// cycles, columns 0 to 3 and then 4 to 7. Only rows of selected pairs reach the
// window, two rows a pair, so we count window rows since the last frame-end
// pass to know the pair. Where an odd pair ends and an even pair begins, two
// taken windows can come back to back, and the second one's first half then
// waits a cycle in a holding register.
module fpn_window_split (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic         window_valid,
  input  logic [9:0]   window_beat,
  input  logic [503:0] window_outer,
  input  logic [223:0] window_inner,
  input  logic [191:0] window_offset,
  input  logic         upstream_busy,
  output logic         busy,
  output logic         half_valid,
  output logic [10:0]  half_beat,
  output logic [335:0] half_outer,
  output logic [111:0] half_inner,
  output logic [127:0] half_offset
);
  localparam int SAMPLE = 14;
  localparam int WINDOW_COLUMNS = 12;
  localparam int HALF_COLUMNS = 8;

  logic gated_clk;

  // pair of the current window row
  logic row_second;
  logic pair_odd;
  logic new_row;
  logic pair_odd_now;
  logic take;

  // halves of the taken windows
  logic         upper_valid;
  logic [10:0]  upper_beat;
  logic [335:0] upper_outer;
  logic [111:0] upper_inner;
  logic [127:0] upper_offset;
  logic         held_valid;
  logic [10:0]  held_beat;
  logic [335:0] held_outer;
  logic [111:0] held_inner;
  logic [127:0] held_offset;

  logic [335:0] in_lower_outer;
  logic [335:0] in_upper_outer;
  logic [111:0] in_lower_inner;
  logic [111:0] in_upper_inner;

  assign busy = upstream_busy | upper_valid | held_valid | half_valid;

  fpn_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (window_valid | upper_valid | held_valid | half_valid | pass_start | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // row and pair count
  // The first row after a pass opens pair 1 of the frame, which takes odd beats.
  assign new_row = window_valid & (window_beat == 10'd0);
  assign pair_odd_now = (new_row & row_second) ? ~pair_odd : pair_odd;
  assign take = window_valid & (window_beat[0] == pair_odd_now);

  always_ff @(posedge gated_clk) begin
    if (rst | pass_start) begin
      row_second <= 1'b1;
      pair_odd <= 1'b0;
    end else if (new_row) begin
      row_second <= ~row_second;
      pair_odd <= pair_odd_now;
    end
  end

  // columns 0 to 7 and 4 to 11 of each window row
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      for (int j = 0; j < HALF_COLUMNS; j++) begin
        in_lower_outer[(row * HALF_COLUMNS + j) * SAMPLE +: SAMPLE]
          = window_outer[(row * WINDOW_COLUMNS + j) * SAMPLE +: SAMPLE];
        in_upper_outer[(row * HALF_COLUMNS + j) * SAMPLE +: SAMPLE]
          = window_outer[(row * WINDOW_COLUMNS + j + 4) * SAMPLE +: SAMPLE];
      end
    end
    for (int row = 0; row < 2; row++) begin
      in_lower_inner[row * 56 +: 56] = window_inner[row * 112 +: 56];
      in_upper_inner[row * 56 +: 56] = window_inner[row * 112 + 56 +: 56];
    end
  end

  // half order: a held first half, then a pending second half, then a new window
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      upper_valid <= 1'b0;
      held_valid <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      held_valid <= take & upper_valid & ~held_valid;
      upper_valid <= take | held_valid;
      half_valid <= take | upper_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take & ~held_valid) begin
      upper_beat <= {window_beat, 1'b1};
      upper_outer <= in_upper_outer;
      upper_inner <= in_upper_inner;
      upper_offset <= window_offset[191:64];
    end
    if (take & upper_valid & ~held_valid) begin
      held_beat <= {window_beat, 1'b0};
      held_outer <= in_lower_outer;
      held_inner <= in_lower_inner;
      held_offset <= window_offset[127:0];
    end
    if (held_valid) begin
      half_beat <= held_beat;
      half_outer <= held_outer;
      half_inner <= held_inner;
      half_offset <= held_offset;
    end else if (upper_valid) begin
      half_beat <= upper_beat;
      half_outer <= upper_outer;
      half_inner <= upper_inner;
      half_offset <= upper_offset;
    end else begin
      half_beat <= {window_beat, 1'b0};
      half_outer <= in_lower_outer;
      half_inner <= in_lower_inner;
      half_offset <= window_offset[127:0];
    end
  end

  // The lanes free up every other cycle at worst, so a window never finds the
  // holding register full.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(take && held_valid)) else $error("fpn_window_split: taken window met a full holding register");
    end
  end
endmodule
