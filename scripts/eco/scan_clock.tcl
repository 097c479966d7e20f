# Clock leaves and scan chains for the ECO's new flops

set block [ord::get_db_block]
set new_flops [concat $eco_flops $spare_flops]

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc eco_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}

# Root of a clock net through buffers and inverters; "gated" behind a clock gate
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [eco_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return gated
    }
    if { ![eco_is_buffer $inst] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Old flops on ungated clk leaves, binned by place
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round(10.0 * $dbu)}]
set bins [dict create]
set leaf_sinks [dict create]
set leaf_added [dict create]
set leaf_limit 4
set leaf_roots [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0 } {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set name [$leaf getName]
  if { ![dict exists $leaf_roots $name] } {
    dict set leaf_roots $name [eco_clock_root $leaf]
  }
  if { [dict get $leaf_roots $name] ne "clk" } {
    continue
  }
  dict incr leaf_sinks $name
  dict set leaf_added $name 0
  lassign [$inst getLocation] x y
  dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
}

proc eco_nearest_flops {x y count} {
  set found {}
  set bx [expr {$x / $::bin}]
  set by [expr {$y / $::bin}]
  for {set radius 0} {$radius < 60 && [llength $found] < $count} {incr radius} {
    for {set i [expr {$bx - $radius}]} {$i <= $bx + $radius} {incr i} {
      for {set j [expr {$by - $radius}]} {$j <= $by + $radius} {incr j} {
        if { abs($i - $bx) != $radius && abs($j - $by) != $radius } {
          continue
        }
        if { [dict exists $::bins "$i,$j"] } {
          lappend found {*}[dict get $::bins "$i,$j"]
        }
      }
    }
  }
  set keyed {}
  foreach inst $found {
    lassign [$inst getLocation] fx fy
    lappend keyed [list [expr {abs($fx - $x) + abs($fy - $y)}] $inst]
  }
  set nearest {}
  foreach item [lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]] {
    lappend nearest [lindex $item 1]
  }
  return $nearest
}

# Chains as they stand: order, successor and the net into each scan input
proc eco_next_flop {net depth} {
  if { $depth > 16 } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [eco_is_buffer $inst] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        set next [eco_next_flop $output [expr {$depth + 1}]]
        if { $next != "NULL" } {
          return $next
        }
      }
    }
  }
  return NULL
}

proc eco_chain_source {port} {
  set net [[$::block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
        return $net
      }
      if { [$iterm isInputSignal] && [eco_is_buffer [$iterm getInst]] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  utl::error FLW 830 "ECO: no scan input behind $port."
}

set clk_chains {0 1 2 3 4 5 6}
set chain_of [dict create]
set bodies [dict create]
set chain_ends [dict create]
set hop_net [dict create]
foreach chain $clk_chains {
  set source [eco_chain_source "scan_in\[$chain\]"]
  set inst [eco_next_flop $source 0]
  dict set hop_net "source $chain" [[$inst findITerm SI] getNet]
  set body {}
  while { $inst != "NULL" } {
    dict set chain_of [$inst getName] $chain
    set next [eco_next_flop [[$inst findITerm QN] getNet] 0]
    if { $next != "NULL" } {
      lappend body [$inst getName]
      dict set hop_net [$inst getName] [[$next findITerm SI] getNet]
    } else {
      dict set chain_ends $chain [$inst getName]
    }
    set inst $next
  }
  dict set bodies $chain $body
}

# Leaves, and a place behind an old flop on the same leaf
set keyed {}
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set stripe [expr {$y / round(20.0 * $dbu)}]
  lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
}
set behind [dict create]
set hops_in_leaf 0
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  set inst [lindex $item 2]
  lassign [$inst getLocation] x y
  set nearest [eco_nearest_flops $x $y 12]
  if { [llength $nearest] == 0 } {
    utl::error FLW 832 "ECO: no clk flop near [$inst getName]."
  }

  # An ECO flop takes the nearest flop's leaf, unless the ECO has given that
  # leaf four sinks already. A spare flop takes the leaf whose buffer is
  # nearest to its group's point, each new sink already on a leaf counting as
  # 20 um more, and moves to the free sites beside that buffer. A group point between macros can lie tens of um from
  # any sink, and a sink that far out broke the clock-path slew limit.
  set leaf ""
  if { [lsearch -exact $spare_flops $inst] < 0 } {
    foreach flop [concat $nearest [eco_nearest_flops $x $y 400]] {
      set name [[[$flop findITerm CLK] getNet] getName]
      if { [dict get $leaf_added $name] < $leaf_limit } {
        set leaf $name
        break
      }
    }
  } else {
    set best -1
    foreach flop [eco_nearest_flops $x $y 1000] {
      set name [[[$flop findITerm CLK] getNet] getName]
      if { [dict get $leaf_added $name] >= $leaf_limit } {
        continue
      }
      lassign [[[eco_driver [$block findNet $name]] getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y) + [dict get $leaf_added $name] * 20 * $dbu}]
      if { $best < 0 || $distance < $best } {
        set best $distance
        set leaf $name
        set driver_x $dx
        set driver_y $dy
      }
    }
    if { $leaf ne "" } {
      lassign [spare_free_place $driver_x $driver_y [[$inst getMaster] getWidth]] cost row place
      lassign [lindex $row_boxes $row] x0 y0 x1 y1 site_width orient
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation $place $y0
      $inst setPlacementStatus LOCKED
      dict lappend occupied $row [list $place [expr {$place + [[$inst getMaster] getWidth]}]]
      set x $place
      set y $y0
      set nearest [eco_nearest_flops $x $y 12]
    }
  }
  if { $leaf eq "" } {
    utl::error FLW 834 "ECO: no clk leaf with room near [$inst getName]."
  }
  [$inst findITerm CLK] connect [$block findNet $leaf]
  dict incr leaf_sinks $leaf
  dict incr leaf_added $leaf

  # nearest chained flop on that leaf, else the nearest chained flop; chain
  # ends keep their place at the scan outputs
  set previous NULL
  foreach flop $nearest {
    set name [$flop getName]
    if { ![dict exists $chain_of $name] || [lsearch -exact [dict values $chain_ends] $name] >= 0 } {
      continue
    }
    if { [[[$flop findITerm CLK] getNet] getName] eq $leaf } {
      set previous $flop
      incr hops_in_leaf
      break
    }
    if { $previous == "NULL" } {
      set previous $flop
    }
  }
  if { $previous == "NULL" } {
    utl::error FLW 833 "ECO: no chain place near [$inst getName]."
  }
  dict lappend behind [$previous getName] [$inst getName]
  dict set chain_of [$inst getName] [dict get $chain_of [$previous getName]]
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  if { [[$inst findITerm QN] getNet] == "NULL" } {
    [$inst findITerm QN] connect [odb::dbNet_create $block "[$inst getName]_qn"]
  }
}

# New order of each chain's body
foreach chain $clk_chains {
  set body {}
  foreach name [dict get $bodies $chain] {
    lappend body $name
    if { [dict exists $behind $name] } {
      lappend body {*}[dict get $behind $name]
    }
  }
  dict set bodies $chain $body
}

# Cut points move along the serpentine order until the seven chains end
# within one flop of each other: a chain over its share hands its last flops
# to the head of the next chain, one under it takes the next chain's first.
set total 0
foreach chain $clk_chains {
  incr total [expr {[llength [dict get $bodies $chain]] + 1}]
}
set share [expr {$total / 7}]
set extra [expr {$total % 7}]
for {set index 0} {$index < 6} {incr index} {
  set chain [lindex $clk_chains $index]
  set following [lindex $clk_chains [expr {$index + 1}]]
  set target [expr {$share - 1 + ($index < $extra ? 1 : 0)}]
  set body [dict get $bodies $chain]
  set next_body [dict get $bodies $following]
  set surplus [expr {[llength $body] - $target}]
  if { $surplus > 0 } {
    set next_body [concat [lrange $body end-[expr {$surplus - 1}] end] $next_body]
    set body [lrange $body 0 end-$surplus]
  } elseif { $surplus < 0 } {
    set body [concat $body [lrange $next_body 0 [expr {-$surplus - 1}]]]
    set next_body [lrange $next_body [expr {-$surplus}] end]
  }
  dict set bodies $chain $body
  dict set bodies $following $next_body
}

# A new hop that leaves a flop's QN net for a flop more than 10 um off gets a
# buffer beside the driving flop, since that net may carry a functional path
# that the long scan wire would slow.
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_buffers {}
proc eco_scan_hop {net load} {
  set driver [eco_driver $net]
  if { $driver == "NULL" || [$driver getMTerm] == "NULL" || [[$driver getMTerm] getName] ne "QN" } {
    return $net
  }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [$load getLocation] x1 y1
  if { abs($x1 - $x0) + abs($y1 - $y0) <= 10 * $::dbu } {
    return $net
  }
  set index [llength $::scan_buffers]
  set buffer [odb::dbInst_create $::block $::scan_buffer "eco1_scan_$index"]
  set hop [odb::dbNet_create $::block "eco1_scan_net_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop
  $buffer setLocation $x0 $y0
  lappend ::scan_buffers $buffer
  return $hop
}

# Stitch: the flop behind each scan output takes that output's old hop net,
# buffers and all; a new flop's output is its own QN net
set rewired 0
set report {}
foreach chain $clk_chains {
  set previous "source $chain"
  foreach name [concat [dict get $bodies $chain] [list [dict get $chain_ends $chain]]] {
    set inst [$block findInst $name]
    if { [dict exists $hop_net $previous] } {
      set net [dict get $hop_net $previous]
    } else {
      set net [[[$block findInst $previous] findITerm QN] getNet]
    }
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] != $net } {
      if { [$scan_input getNet] != "NULL" } {
        $scan_input disconnect
      }
      set net [eco_scan_hop $net $inst]
      $scan_input connect $net
      incr rewired
    }
    set previous $name
  }
  lappend report "$chain:[expr {[llength [dict get $bodies $chain]] + 1}]"
}
puts "ECO: clk chains now [join $report { }], $hops_in_leaf of [llength $new_flops] new flops behind a flop of their leaf, $rewired scan inputs rewired, [llength $scan_buffers] of them through a buffer"
