// Frame flags of the beat at E1, as the patched stream input makes them
module fpn_eco_stream_in (
  input  logic       clk,
  input  logic       rst,
  input  logic       in_valid,
  input  logic       in_user,
  input  logic       in_close,
  input  logic [2:0] state,
  output logic       e1_frame,
  output logic       e1_close
);

  // encodings of the frame state's IDLE and FRAME
  localparam logic [2:0] IDLE = 3'd1;
  localparam logic [2:0] FRAME = 3'd2;

  logic frame_beat;

  assign frame_beat = in_valid & ((state == FRAME) | (in_user & (state == IDLE)));

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_frame <= 1'b0;
      e1_close <= 1'b0;
    end else begin
      e1_frame <= frame_beat;
      e1_close <= in_close;
    end
  end

endmodule
