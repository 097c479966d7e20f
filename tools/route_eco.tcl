# Timing repair on the routed layout, as the stage's last step
# The router's own repair on extracted wires: each round repairs setup, hold
# and slew, routes again and extracts again, and a round that loses is
# undone. The hold margin is the flow's (ROUTE_HOLD_MARGIN, with the SRAM
# allowance of the layout constraints on top), and only ends that miss it
# get buffers.
repair_routed_timing -setup_margin 5 -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max
report_worst_slack -min
report_tns
