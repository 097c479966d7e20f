# Dasyure-FPN layout additions, read after the functional mode's constraints

# Scan enable
# The layout steps time scan_en from the port, so that its buffer tree
# reaches every flop within the cycle and keeps to the slew limit. The hold
# repair after the tree holds it low (flow/cts_repair.tcl).
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]

# SRAM hold allowance
# The router's extraction reads hold at the SRAM data inputs up to 9 ps
# further from sign-off's than at flop inputs (run route-2, 99th
# percentile), so the SRAM clock pins take that much more hold uncertainty
# in the layout steps only. A pin's uncertainty replaces the clock's.
set_clock_uncertainty -hold 17 [get_pins -hierarchical *u_macro/clk]
