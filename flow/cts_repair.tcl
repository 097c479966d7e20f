# Timing repair behind the clock tree
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built: the constraints are read again with the
# tree marked as built, so that each port delay takes its reference register.
# The flow's own repair in the tree step is skipped (SKIP_CTS_REPAIR_TIMING),
# so that this repair is the first to see those budgets.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_max_transition -clock_path $::clock_slew_limit [all_clocks]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register clock to core clock
# Paths between the two clocks are timed as synchronous, so the register
# interface's small tree is delayed at its root until its mean arrival is
# within 5 ps of the core tree's, at the slow corner.
set slow_corner [[lindex [sta::scenes] 0] name]
proc clock_gap {corner} {
  expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival s_axil_aclk $corner]}
}
puts "clock gap before balancing: [format %.1f [clock_gap $slow_corner]] ps"
for {set count 0} {$count < 24 && [clock_gap $slow_corner] > 5.0} {incr count} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets s_axil_aclk] \
    -buffer_name s_axil_aclk_delay -net_name s_axil_aclk_delayed
  estimate_parasitics -placement
}
puts "clock gap after balancing: [format %.1f [clock_gap $slow_corner]] ps with $count delay buffers"

# Scan chains in clock-leaf order
source $::env(DESIGN_DIR)/scan_restitch.tcl

# Ports that lost their buffer in the placement repair get it back before
# this repair, which then times them.
source $::env(DESIGN_DIR)/port_buffers.tcl
restore_port_buffers 0
repair_design

# Functional hold, with scan_en held low
puts "hold repair: functional mode"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Shift hold
# The scan flop's library gives its scan-input checks no condition on the
# enable, so the functional mode above already times every scan hop. The
# shift constraints differ at the ports and clock periods only, and this
# pass mends what they alone find.
puts "hold repair: shift mode"
read_sdc $::env(DESIGN_DIR)/../constraints/shift.sdc
read_sdc $::env(DESIGN_DIR)/../constraints/flow.sdc
set_case_analysis 1 [get_ports scan_en]
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# From here on scan_en is free again, as at placement, so that the later
# repairs keep its buffer tree within the slew limit. Held low through
# routing, 27 enable pins ended over the limit at sign-off (run hold-3).
# The enable pins have over 20 ps of hold slack, so this adds no hold
# buffers.
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
