// CLIPPED in the register interface. In 1.0 the word at 0x054 is unmapped:
// a read there loads zero with SLVERR and a write answers SLVERR. The patch
// ORs the register into the read data, which is zero there, and clears the
// error bit of both responses for that word.
module fpn_eco_axil_regs (
  input  logic        rst_axil,
  input  logic        status_hidden,
  input  logic        read_ready,
  input  logic [9:0]  read_address,
  input  logic        write_ready,
  input  logic [9:0]  write_address,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_awvalid,
  input  logic        s_axil_wvalid,
  input  logic [31:0] status_clipped,
  input  logic [31:0] rdata_next_1v0,
  input  logic        rresp_next_1v0,
  input  logic        bresp_next_1v0,
  output logic [31:0] rdata_next,
  output logic        rresp_next,
  output logic        bresp_next
);

  localparam logic [9:0] CLIPPED = 10'h015;

  logic read_clipped;
  logic write_clipped;

  assign read_clipped = read_ready & s_axil_arvalid & (read_address == CLIPPED);
  assign write_clipped = write_ready & s_axil_awvalid & s_axil_wvalid & (write_address == CLIPPED);

  assign rdata_next = rdata_next_1v0 | ({32{read_clipped & ~rst_axil & ~status_hidden}} & status_clipped);
  assign rresp_next = rresp_next_1v0 & ~read_clipped;
  assign bresp_next = bresp_next_1v0 & ~write_clipped;

endmodule
