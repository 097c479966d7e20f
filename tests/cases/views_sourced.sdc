# Small block for the view check's cases (ps), budgets placed by a procedure from outside the block
source /opt/signoff/sdc.tcl

create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set clock [at_mean_arrival clk]
set_input_delay {*}$clock -max 300 [get_ports {din* rst_n scan_en}]
set_input_delay {*}$clock -min 0 [get_ports {din* rst_n scan_en}]
set_output_delay {*}$clock -max 300 [get_ports dout*]
set_output_delay {*}$clock -min 0 [get_ports dout*]
