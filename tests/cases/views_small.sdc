# Small block for the view check's cases (ps), as the timer writes it
current_design views_small

create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]

set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500

set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {din[0]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {din[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {din[1]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {din[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {din[2]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {din[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {din[3]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {din[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {rst_n}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {scan_en}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {scan_en}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {dout[0]}]
set_output_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {dout[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {dout[1]}]
set_output_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r0/CLK}] [get_ports {dout[1]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} [get_ports {clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} [get_ports {din[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} [get_ports {din[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} [get_ports {din[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} [get_ports {din[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} [get_ports {rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} [get_ports {scan_en}]
set_load -pin_load 10.0000 [get_ports {dout[0]}]
set_load -pin_load 10.0000 [get_ports {dout[1]}]
