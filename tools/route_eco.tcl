# Timing repair on the routed layout, as the stage's last step
# The router's own repair on extracted wires: each round repairs setup, hold
# and slew, routes again and extracts again, and a round that loses is
# undone. The margins cover what the sign-off timer reads worse than this
# extraction (setup 1 to 2 ps, hold up to 11 ps at the SRAM pins).
repair_routed_timing -setup_margin 5 -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max
report_worst_slack -min
report_tns
