// Logic that the release 1.1 ECO adds to the 1.0 layout for the CLIPPED
// register. It reads the 1.0 registers at their inverted outputs, since the
// scan flops have only QN, and it patches the next state of the read and write
// response registers in front of their D pins. Instance names follow the
// RTL, so that the new registers get the names that synthesis of the patched
// RTL gives them.
module fpn_eco_clipped (
  input  logic         clk,

  // stream input: reset, input register and frame state
  input  logic         rst_stream_in_n,
  input  logic         in_valid_n,
  input  logic         in_user_n,
  input  logic         in_close_n,
  input  logic [2:0]   state_n,

  // correction: reset and the E2 operands
  input  logic         rst_correction_n,
  input  logic [111:0] e2_data_n,
  input  logic [95:0]  e2_adjust_n,

  // status reset and the status mask
  input  logic         rst_status_n,
  input  logic         reset_pin_n,
  input  logic         reset_tree_n,

  // register interface
  input  logic         rst_axil_n,
  input  logic         read_ready_n,
  input  logic [9:0]   read_address_n,
  input  logic         write_ready_n,
  input  logic [9:0]   write_address_n,
  input  logic         s_axil_arvalid,
  input  logic         s_axil_awvalid,
  input  logic         s_axil_wvalid,

  // response registers' next state in 1.0, and patched
  input  logic [31:0]  rdata_next_1v0,
  input  logic         rresp_next_1v0,
  input  logic         bresp_next_1v0,
  output logic [31:0]  rdata_next,
  output logic         rresp_next,
  output logic         bresp_next
);

  logic        e1_frame;
  logic        e1_close;
  logic [3:0]  e4_clipped;
  logic        e4_close;
  logic [31:0] status_clipped;

  fpn_eco_stream_in u_stream_in (
    .clk       (clk),
    .rst       (~rst_stream_in_n),
    .in_valid  (~in_valid_n),
    .in_user   (~in_user_n),
    .in_close  (~in_close_n),
    .state     (~state_n),
    .e1_frame  (e1_frame),
    .e1_close  (e1_close)
  );

  fpn_eco_correction u_correction (
    .clk        (clk),
    .rst        (~rst_correction_n),
    .e1_frame   (e1_frame),
    .e1_close   (e1_close),
    .e2_data    (~e2_data_n),
    .e2_adjust  (~e2_adjust_n),
    .e4_clipped (e4_clipped),
    .e4_close   (e4_close)
  );

  fpn_clip_count u_clip_count (
    .clk          (clk),
    .rst          (~rst_status_n),
    .beat_clipped (e4_clipped),
    .frame_close  (e4_close),
    .clipped      (status_clipped)
  );

  fpn_eco_axil_regs u_axil_regs (
    .rst_axil        (~rst_axil_n),
    .status_hidden   (~reset_pin_n | ~reset_tree_n | ~rst_status_n),
    .read_ready      (~read_ready_n),
    .read_address    (~read_address_n),
    .write_ready     (~write_ready_n),
    .write_address   (~write_address_n),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_wvalid   (s_axil_wvalid),
    .status_clipped  (status_clipped),
    .rdata_next_1v0  (rdata_next_1v0),
    .rresp_next_1v0  (rresp_next_1v0),
    .bresp_next_1v0  (bresp_next_1v0),
    .rdata_next      (rdata_next),
    .rresp_next      (rresp_next),
    .bresp_next      (bresp_next)
  );

endmodule
