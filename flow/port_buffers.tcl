# Port buffers
# Sign-off wants a buffer between every switching port and the logic, and
# the repairs may remove the ones that the placement stage put there. This
# puts a buffer back on every port that lost its own, and with freeze set
# keeps all port buffers as they are from then on.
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

proc switching_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" && [llength [$net getITerms]] > 0 } {
      lappend ports $bterm
    }
  }
  return $ports
}

proc restore_port_buffers {freeze} {
  set block [ord::get_db_block]
  set restored 0
  foreach bterm [switching_ports $block] {
    if { [port_buffer $bterm] == "NULL" } {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
        -buffer_name port_buffer -net_name port_net
      incr restored
    }
  }
  set kept 0
  if { $freeze } {
    foreach bterm [switching_ports $block] {
      set buffer [port_buffer $bterm]
      if { $buffer != "NULL" } {
        $buffer setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "port buffers: $restored restored, $kept frozen"
  return $restored
}
