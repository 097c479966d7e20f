// Small block for the view check's cases
module views_small (clk,
    rst_n,
    scan_en,
    dout,
    din);
 input clk;
 input rst_n;
 input scan_en;
 output [1:0] dout;
 input [3:0] din;

 wire n1;

 DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(din[0]), .QN(dout[0]));
endmodule
