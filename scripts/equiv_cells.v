// Flop and clock-gate models for the register-paired equivalence

// Each flop holds its true state in 'state', the name that the check pairs on.
module DFFHQNx1_ASAP7_75t_L (input CLK, input D, output QN);
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module DFFHQNx2_ASAP7_75t_L (input CLK, input D, output QN);
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module DFFHQNx3_ASAP7_75t_L (input CLK, input D, output QN);
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module DFFHQNx1_ASAP7_75t_SL (input CLK, input D, output QN);
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module DFFHQNx2_ASAP7_75t_SL (input CLK, input D, output QN);
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module DFFHQNx3_ASAP7_75t_SL (input CLK, input D, output QN);
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module SDFHx1_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx2_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx3_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx4_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx1_ASAP7_75t_SL (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx2_ASAP7_75t_SL (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx3_ASAP7_75t_SL (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx4_ASAP7_75t_SL (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

// clock gate, compared at its pins
(* blackbox *)
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
