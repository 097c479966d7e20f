# Scan chains in clock-leaf order, once the tree is built
#
# A scan hop from one leaf of the clock tree to another carries that
# leaf-to-leaf skew into its hold check, and the hop itself is a single
# short wire, so most such hops need hold buffers. Each chain keeps its
# ports, its clock and its last flop; the flops before that are taken leaf
# by leaf, the leaves in serpentine order over the die.

source $::env(DESIGN_DIR)/scan_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_stripe [expr {round(20.0 * $dbu)}]
set flop_stripe [expr {round(5.0 * $dbu)}]

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Buffers, and the inverter pairs that the repair puts in their place
proc restitch_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master]}
}

# The flop that drives a scan-out port, through buffers
proc restitch_chain_end {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    set driver [restitch_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      return $inst
    }
    if { ![restitch_is_buffer $inst] } {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 750 "No scan flop drives $port through buffers."
}

# The net that feeds a chain's first scan input, behind the port's buffers
proc restitch_chain_source {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [restitch_is_buffer [$iterm getInst]] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
      } elseif { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
        return $net
      }
    }
    set net $next
  }
  utl::error FLW 751 "No scan input behind $port."
}

proc restitch_leaf {inst} {
  set driver [restitch_driver [[$inst findITerm CLK] getNet]]
  if { $driver == "NULL" } {
    return ""
  }
  return [[$driver getInst] getName]
}

proc restitch_serpentine {items stripe_height} {
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set stripe [expr {$y / $stripe_height}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $payload]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Chains by clock, each found from its own ports
set clock_chains {clk {0 1 2 3 4 5 6} s_axil_aclk {7}}
set chain_ends [dict create]
set chain_sources [dict create]
foreach chain {0 1 2 3 4 5 6 7} {
  dict set chain_ends $chain [restitch_chain_end $block "scan_out\[$chain\]"]
  dict set chain_sources $chain [restitch_chain_source $block "scan_in\[$chain\]"]
}

# Flops by clock and leaf
set flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if { ![dict exists $clock_chains $root] } {
    utl::error FLW 752 "Scan flop [$inst getName] on no known clock ($root)."
  }
  dict lappend flops $root $inst
}

set lengths {}
set leaf_hops 0
dict for {clock chains} $clock_chains {
  set ends {}
  foreach chain $chains {
    lappend ends [dict get $chain_ends $chain]
  }

  # Leaves in serpentine order by their flops' centre, flops within a leaf
  # by location
  set leaves [dict create]
  foreach inst [dict get $flops $clock] {
    if { [lsearch -exact $ends $inst] >= 0 } {
      continue
    }
    dict lappend leaves [restitch_leaf $inst] $inst
  }
  set leaf_items {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend leaf_items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
  }
  set ordered {}
  foreach leaf [restitch_serpentine $leaf_items $leaf_stripe] {
    set flop_items {}
    foreach inst [dict get $leaves $leaf] {
      lassign [$inst getLocation] x y
      lappend flop_items [list $x $y $inst]
    }
    lappend ordered {*}[restitch_serpentine $flop_items $flop_stripe]
  }

  # Stitch
  set count [llength $ordered]
  set chain_count [llength $chains]
  for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]
    set first [expr {$c * $count / $chain_count}]
    set last [expr {($c + 1) * $count / $chain_count - 1}]
    set source [dict get $chain_sources $chain]
    set previous_leaf ""
    foreach inst [concat [lrange $ordered $first $last] [list [lindex $ends $c]]] {
      set scan_input [$inst findITerm SI]
      if { [$scan_input getNet] != $source } {
        if { [$scan_input getNet] != "NULL" } {
          $scan_input disconnect
        }
        $scan_input connect $source
      }
      set leaf [restitch_leaf $inst]
      if { $previous_leaf ne "" && $leaf ne $previous_leaf } {
        incr leaf_hops
      }
      set previous_leaf $leaf
      set source [[$inst findITerm QN] getNet]
      if { $source == "NULL" } {
        set source [odb::dbNet_create $block "[$inst getName]__qn"]
        [$inst findITerm QN] connect $source
      }
    }
    lappend lengths "$chain:[expr {$last - $first + 2}]"
  }
}

# Buffers and inverters that fed only old scan hops, and those behind them
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![restitch_is_buffer $inst] || [$inst isFixed] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output != "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}

puts "Scan chains in leaf order (chain:flops): [join $lengths { }], $leaf_hops hops between leaves, $removed idle buffers removed"
