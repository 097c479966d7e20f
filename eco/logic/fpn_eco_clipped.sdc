# Patch logic of the release 1.1 ECO, in ps
create_clock -name clk -period 689.6 [get_ports clk]

# taps leave 1.0 registers and port buffers; the patched response bits go to
# D pins on s_axil_aclk, one clk cycle after the clk registers that feed them
set_input_delay 160 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 120 -clock clk [all_outputs]
set_load 2 [all_outputs]
