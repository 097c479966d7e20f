# Scan chains by location: seven on clk and one on s_axil_aclk, none across clocks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set clock_chains {clk {0 1 2 3 4 5 6} s_axil_aclk {7}}
set stripe_height [expr {round(5.0 * $dbu)}]

source $::env(DESIGN_DIR)/scan_procs.tcl

# Flops by clock
set flops [dict create]
set orphans {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if { ![dict exists $clock_chains $root] } {
    lappend orphans "[$inst getName] ($root)"
    continue
  }
  dict lappend flops $root $inst
}
if { [llength $orphans] > 0 } {
  utl::error FLW 740 "Scan flops on no known clock: [join [lrange $orphans 0 19] {, }]"
}

# Serpentine order over horizontal stripes, so consecutive flops sit close
proc scan_order {insts stripe_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {$y / $stripe_height}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Net at a scan-in port, made if the netlist leaves the port unconnected
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 741 "No port $name."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan-out ports are tied low in the netlist. The tie's load on the way
# to the port moves to the chain's last QN, and an idle tie cell goes.
proc scan_drive_port {block name source} {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 742 "No port $name."
  }
  set net [$bterm getNet]
  set load $bterm
  while { $net != "NULL" } {
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      break
    }
    set load [lindex $inputs 0]
    set net [$load getNet]
  }
  if { $net != "NULL" } {
    set driver [scan_driver $net]
    if { $driver != "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
      utl::error FLW 743 "$name is driven by [[$driver getInst] getName], not by a tie cell."
    }
  }
  if { [$load getNet] != "NULL" } {
    $load disconnect
  }
  $load connect $source
  if { $net != "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0 } {
    set driver [scan_driver $net]
    if { $driver != "NULL" } {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Centre of a port's first pin shape
proc scan_port_location {block name} {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 745 "No port $name."
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 746 "Port $name has no pin shape."
}

# Chain ends
# In functional mode each chain's last flop drives its scan_out pin, so the
# flop nearest the pin ends the chain. Only the shift path takes the long hop
# from the rest of the chain to it.
proc scan_chain_ends {block insts chains} {
  set ends {}
  foreach chain $chains {
    lassign [scan_port_location $block "scan_out\[$chain\]"] pin_x pin_y
    set best NULL
    set best_distance 0
    foreach inst $insts {
      if { [lsearch -exact $ends $inst] >= 0 } {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if { $best == "NULL" || $distance < $best_distance } {
        set best $inst
        set best_distance $distance
      }
    }
    lappend ends $best
  }
  return $ends
}

# Stitch
set lengths {}
dict for {clock chains} $clock_chains {
  if { ![dict exists $flops $clock] } {
    utl::error FLW 744 "No scan flops on $clock."
  }
  set ends [scan_chain_ends $block [dict get $flops $clock] $chains]
  set body {}
  foreach inst [dict get $flops $clock] {
    if { [lsearch -exact $ends $inst] < 0 } {
      lappend body $inst
    }
  }
  set ordered [scan_order $body $stripe_height]
  set count [llength $ordered]
  set chain_count [llength $chains]
  for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]
    set first [expr {$c * $count / $chain_count}]
    set last [expr {($c + 1) * $count / $chain_count - 1}]
    set source [scan_port_net $block "scan_in\[$chain\]"]
    foreach inst [concat [lrange $ordered $first $last] [list [lindex $ends $c]]] {
      set scan_input [$inst findITerm SI]
      if { [$scan_input getNet] != "NULL" } {
        $scan_input disconnect
      }
      $scan_input connect $source
      set source [[$inst findITerm QN] getNet]
      if { $source == "NULL" } {
        set source [odb::dbNet_create $block "[$inst getName]__qn"]
        [$inst findITerm QN] connect $source
      }
    }
    scan_drive_port $block "scan_out\[$chain\]" $source
    lappend lengths "$chain:[expr {$last - $first + 2}]"
  }
}

puts "Scan chains (chain:flops): [join $lengths { }]"
