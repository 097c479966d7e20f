# Patch logic of release 1.2, in ps
create_clock -name clk -period 689.6 [get_ports clk]

# Taps leave registers of both clocks, whose edges meet every second clk
# edge, and the long wires to the spares take a share of the cycle.
set_input_delay 250 -clock clk [delete_from_list [all_inputs] [get_ports clk]]

# The read accept and the handshake inputs come from the ports with 760 ps of
# the register clock's 1,379 ps gone, and the response registers' old next
# state comes late too, so they go in last.
set_input_delay 550 -clock clk [get_ports {read_accept s_axil_awvalid s_axil_wvalid *_1v1}]
set_output_delay 120 -clock clk [all_outputs]
set_load 2 [all_outputs]
