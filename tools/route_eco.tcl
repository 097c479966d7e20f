# Timing repair on the routed layout, as the stage's last step
# Only ends that miss the flow's hold margin get buffers.
repair_routed_timing -setup_margin 5 -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max
report_worst_slack -min
report_tns
