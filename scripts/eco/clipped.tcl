# CLIPPED patch logic into the 1.0 database

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH_CELLS)

set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]

# Names in the database escape their brackets, as the flow's netlist reader
# leaves them.
proc eco_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# 1.0 registers by name, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set registers [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
  }
}

proc eco_register {name} {
  if { ![dict exists $::registers $name] } {
    utl::error FLW 801 "ECO: register $name is not in the database."
  }
  return [dict get $::registers $name]
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 802 "ECO: [$inst getName]/$pin has no net."
  }
  return $net
}

# The net that the logic reads behind an input port's buffer
proc eco_port_input {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    return [eco_pin_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

# taps: patch input -> 1.0 register whose QN it reads
set tap_registers {
  rst_stream_in_n  rst_stream_in
  in_valid_n       u_stream_in.in_valid
  in_user_n        u_stream_in.in_user
  in_close_n       u_stream_in.in_close
  state_n          u_stream_in.state
  rst_correction_n rst_correction
  e2_data_n        u_correction.e2_data
  rst_status_n     rst_status
  reset_pin_n      reset_pin
  reset_tree_n     reset_tree
  rst_axil_n       rst_axil
  read_ready_n     u_axil_regs.read_ready
  read_address_n   u_axil_regs.read_address
  write_ready_n    u_axil_regs.write_ready
  write_address_n  u_axil_regs.write_address
}

# patched next state: patch port pair -> 1.0 register
set patched_registers {
  rdata_next u_axil_regs.s_axil_rdata
  rresp_next u_axil_regs.s_axil_rresp[1]
  bresp_next u_axil_regs.s_axil_bresp[1]
}

proc eco_port_split {port} {
  if { [regexp {^([A-Za-z0-9_]+)\[(\d+)\]$} $port -> base bit] } {
    return [list $base $bit]
  }
  return [list $port ""]
}

proc eco_patched_register {base bit} {
  set name [dict get $::patched_registers $base]
  if { $bit ne "" } {
    append name "\[$bit\]"
  }
  return [eco_register $name]
}

# A tap on a register output goes through a buffer beside the register, so
# that the register, whose other loads may lie far off already, drives one
# short wire more rather than the wire to the patch logic.
set tap_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set tap_cells {}
proc eco_tap {register} {
  set output [eco_pin_net $register QN]
  set index [llength $::tap_cells]
  set buffer [odb::dbInst_create $::block $::tap_buffer "eco1_tap_$index"]
  set net [odb::dbNet_create $::block "eco1_tap_net_$index"]
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $net
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  lappend ::tap_cells $buffer
  return $net
}

# Input ports to existing nets
set port_nets [dict create]
foreach {port direction} $patch_ports {
  if { $direction ne "input" || $port eq "clk" } {
    continue
  }
  lassign [eco_port_split $port] base bit
  if { [dict exists $tap_registers $base] } {
    set name [dict get $tap_registers $base]
    if { $bit ne "" } {
      append name "\[$bit\]"
    }
    dict set port_nets $port [eco_tap [eco_register $name]]
  } elseif { $base eq "e2_adjust_n" } {
    set name "u_correction.e2_adjust\[[expr {$bit / 12}]\]\[[expr {$bit % 12}]\]"
    dict set port_nets $port [eco_tap [eco_register $name]]
  } elseif { [string match s_axil_* $base] } {
    dict set port_nets $port [eco_port_input $port]
  } elseif { [regexp {^(.*)_1v0$} $base -> patched] } {
    dict set port_nets $port [eco_pin_net [eco_patched_register $patched $bit] D]
  } else {
    utl::error FLW 803 "ECO: patch input $port has no tap."
  }
}

proc eco_net {name} {
  if { [dict exists $::port_nets $name] } {
    return [dict get $::port_nets $name]
  }
  set net [$::block findNet [eco_name "eco1_$name"]]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block [eco_name "eco1_$name"]]
  }
  return $net
}

# Cells
set eco_cells {}
set eco_flops {}
foreach cell $patch_cells {
  lassign $cell name master pins
  if { [string match DFF* $master] } {
    set inst [odb::dbInst_create $block $scan_flop [eco_name $name]]
    lappend eco_flops $inst
  } else {
    set library_cell [$db findMaster $master]
    if { $library_cell == "NULL" } {
      utl::error FLW 804 "ECO: no master $master."
    }
    set inst [odb::dbInst_create $block $library_cell [eco_name "eco1_$name"]]
  }
  lappend eco_cells $inst
  foreach {pin net} $pins {
    if { $net eq "clk" } {
      continue
    }
    [$inst findITerm $pin] connect [eco_net $net]
  }
}

# Patched next state onto the D pins
foreach {port direction} $patch_ports {
  if { $direction ne "output" } {
    continue
  }
  lassign [eco_port_split $port] base bit
  set data [[eco_patched_register $base $bit] findITerm D]
  $data disconnect
  $data connect [eco_net $port]
}

puts "ECO: [llength $eco_cells] patch cells, [llength $eco_flops] of them scan flops, and [llength $tap_cells] tap buffers"
