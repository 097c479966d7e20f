# Port buffers after global routing
# Sign-off wants a buffer between every switching port and the logic. The
# repairs are free to remove the buffers that the placement stage put on the
# ports, so any port that lost its buffer gets one back here, and all port
# buffers are then kept as they are through detailed routing.
set block [ord::get_db_block]

proc port_buffer {bterm} {
  set net [$bterm getNet]
  set others [$net getITerms]
  if { [llength $others] != 1 || [llength [$net getBTerms]] != 1 } {
    return NULL
  }
  set inst [[lindex $others 0] getInst]
  if { [string match BUF* [[$inst getMaster] getName]] } {
    return $inst
  }
  return NULL
}

global_route -start_incremental
set restored 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set buffer [port_buffer $bterm]
  if { $buffer == "NULL" } {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
    set buffer [$block findInst [get_full_name $buffer]]
    incr restored
  }
  $buffer setDoNotTouch 1
  incr kept
}
detailed_placement
global_route -end_incremental
puts "port buffers: $kept kept, $restored restored"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
