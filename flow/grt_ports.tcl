# Port buffers after global routing
# A port that lost its buffer in the repairs gets one back, its wires are
# routed again, and every port buffer is kept through detailed routing.
source $::env(DESIGN_DIR)/port_buffers.tcl

global_route -start_incremental
if { [restore_port_buffers 0] > 0 } {
  estimate_parasitics -global_routing
  repair_design
}
restore_port_buffers 1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
