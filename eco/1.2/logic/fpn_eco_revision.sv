// Release 1.2 patch logic: REVISION and the sticky clip flag, for spare cells
module fpn_eco_revision (
  input  logic       clk,

  // register interface, at the registers' inverted outputs, and the read
  // accepted outside reset, an AND gate of 1.0 beside the read data
  input  logic       rst_axil_n,
  input  logic       read_accept,
  input  logic [9:0] read_address_n,
  input  logic       write_ready_n,
  input  logic [9:0] write_address_n,
  input  logic       write_strobe_n,
  input  logic       write_data_n,
  input  logic       s_axil_bvalid_n,
  input  logic       s_axil_awvalid,
  input  logic       s_axil_wvalid,

  // status resets and the clipped flags of the beat at E3
  input  logic       rst_status_n,
  input  logic       reset_pin_n,
  input  logic       reset_tree_n,
  input  logic       rst_correction_n,
  input  logic [7:0] e3_clip_flags_n,

  // response registers' next state in 1.1, and patched
  input  logic       rdata_1_next_1v1,
  input  logic       rdata_3_next_1v1,
  input  logic       rdata_8_next_1v1,
  input  logic       rresp_next_1v1,
  input  logic       bresp_next_1v1,
  output logic       rdata_1_next,
  output logic       rdata_3_next,
  output logic       rdata_8_next,
  output logic       rresp_next,
  output logic       bresp_next
);

  localparam logic [9:0] STATUS = 10'h010;
  localparam logic [9:0] REVISION = 10'h016;

  logic       rst_axil;
  logic       status_hidden;
  logic [9:0] read_address;
  logic [9:0] write_address;
  logic       write_fire;

  assign rst_axil = ~rst_axil_n;
  assign status_hidden = ~reset_pin_n | ~reset_tree_n | ~rst_status_n;
  assign read_address = ~read_address_n;
  assign write_address = ~write_address_n;
  assign write_fire = ~write_ready_n & s_axil_awvalid & s_axil_wvalid;

  // a clipped sample at E4
  logic e4_clip_any;

  always_ff @(posedge clk) begin
    if (!rst_correction_n) begin
      e4_clip_any <= 1'b0;
    end else begin
      e4_clip_any <= ~&e3_clip_flags_n;
    end
  end

  // sticky clip flag
  logic clip_write;
  logic clip_write_seen;
  logic clip_clear;
  logic clip_seen;

  assign clip_write = ~write_ready_n & ~rst_axil & (write_address == STATUS) & ~write_strobe_n & ~write_data_n;
  assign clip_clear = clip_write_seen & ~s_axil_bvalid_n;

  always_ff @(posedge clk) begin
    clip_write_seen <= clip_write;
  end

  always_ff @(posedge clk) begin
    if (!rst_status_n) begin
      clip_seen <= 1'b0;
    end else begin
      clip_seen <= e4_clip_any | (clip_seen & ~clip_clear);
    end
  end

  // read data and responses
  // read_accept holds ~rst_axil, and the old response is OKAY in reset.
  logic read_revision;
  logic read_status;
  logic write_revision;

  assign read_revision = read_accept & (read_address == REVISION);
  assign read_status = read_accept & (read_address == STATUS);
  assign write_revision = write_fire & (write_address == REVISION);

  assign rdata_1_next = rdata_1_next_1v1 | read_revision;
  assign rdata_8_next = rdata_8_next_1v1 | read_revision;
  assign rdata_3_next = rdata_3_next_1v1 | (read_status & ~status_hidden & clip_seen);
  assign rresp_next = rresp_next_1v1 & ~read_revision;
  assign bresp_next = bresp_next_1v1 & ~write_revision;

endmodule
