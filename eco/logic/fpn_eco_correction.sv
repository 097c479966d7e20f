// Clipped samples of a frame's beat, flagged at E3 and counted at E4. The 1.0 layout keeps the
// difference of each sample only inside its saturation gates, so the ECO
// works it out again from the E2 registers.
module fpn_eco_correction (
  input  logic         clk,
  input  logic         rst,
  input  logic         e1_frame,
  input  logic         e1_close,
  input  logic [111:0] e2_data,
  input  logic [95:0]  e2_adjust,
  output logic [3:0]   e4_clipped,
  output logic         e4_close
);

  logic e2_frame;
  logic e2_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_frame <= 1'b0;
      e2_close <= 1'b0;
    end else begin
      e2_frame <= e1_frame;
      e2_close <= e1_close;
    end
  end

  logic [7:0] clipped;

  for (genvar k = 0; k < 8; k++) begin : g_subtract
    logic [15:0] difference;

    assign difference = {2'b00, e2_data[14*k +: 14]} - 16'($signed(e2_adjust[12*k +: 12]));
    assign clipped[k] = difference[15] | difference[14];
  end

  logic [7:0] e3_clip_flags;
  logic       e3_frame_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_clip_flags <= 8'd0;
      e3_frame_close <= 1'b0;
    end else begin
      e3_clip_flags <= e2_frame ? clipped : 8'd0;
      e3_frame_close <= e2_close;
    end
  end

  logic [3:0] clipped_samples;

  always_comb begin
    clipped_samples = 4'd0;
    for (int k = 0; k < 8; k++) begin
      clipped_samples = clipped_samples + 4'(e3_clip_flags[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e4_clipped <= 4'd0;
      e4_close <= 1'b0;
    end else begin
      e4_clipped <= clipped_samples;
      e4_close <= e3_frame_close;
    end
  end

endmodule
