# Dasyure-FPN layout additions, read after the functional mode's constraints

# Scan enable
# The layout steps leave scan_en free, so that the shift paths (each scan
# flop's scan input from the flop before it) get hold repair too. Sign-off's
# two modes hold it by case analysis and never time it, so here it only needs
# a buffer tree that reaches every flop within the cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
