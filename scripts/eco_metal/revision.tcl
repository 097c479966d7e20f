# Release 1.2 patch onto the spare cells of the 1.1 database

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH_CELLS)

proc eco_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# registers by name, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set registers [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
  }
}

proc eco_register {name} {
  if { ![dict exists $::registers $name] } {
    utl::error FLW 811 "ECO: register $name is not in the database."
  }
  return [dict get $::registers $name]
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 812 "ECO: [$inst getName]/$pin has no net."
  }
  return $net
}

# Held layers
# A net that gains or loses a pin is routed again whole, so a net with a
# shape on M6 or M7, or a via to them, can't be changed.
proc eco_net_held {net} {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_TECH_VIA } {
      set via [$decoder getTechVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } elseif { $op == $odb::dbWireDecoder_VIA } {
      set via [$decoder getVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$decoder getLayer] getName]]
    }
    foreach layer $layers {
      if { $layer in {M6 M7} } {
        return 1
      }
    }
  }
  return 0
}

# A register is read behind a buffer among its loads where there is one (a
# tap of 1.1 beside it), so that its own output drives no more wire. A net
# with wires on M6 or M7 is read behind buffers or inverters among its loads,
# up to three cells deep, at the first free copy of the polarity asked for.
proc eco_readable {net {polarity 0} {buffered 0}} {
  set front [list [list $net 0]]
  for {set depth 0} {$depth <= 3} {incr depth} {
    set next {}
    foreach candidate $front {
      lassign $candidate copy inverted
      foreach iterm [$copy getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} $master -> kind] } {
          lappend next [list [eco_pin_net $inst Y] [expr {$inverted ^ ($kind eq "INV")}]]
        }
      }
    }
    if { $depth == 0 && $buffered } {
      foreach candidate $next {
        lassign $candidate copy inverted
        if { $inverted == $polarity && ![eco_net_held $copy] } {
          puts "ECO: [$net getName] read behind a buffer, as [$copy getName]"
          return $copy
        }
      }
    }
    foreach candidate $front {
      lassign $candidate copy inverted
      if { $inverted == $polarity && ![eco_net_held $copy] } {
        if { $copy != $net } {
          puts "ECO: [$net getName] has wires on M6 or M7, read as [$copy getName]"
        }
        return $copy
      }
    }
    set front $next
  }
  utl::error FLW 813 "ECO: [$net getName] has wires on M6 or M7 and no free copy."
}

# The net that the logic reads behind an input port's buffer
proc eco_port_input {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      return [eco_pin_net $inst Y]
    }
  }
  return $net
}

# The source of a net behind buffers and inverters: a register's QN or a
# port, and whether the net holds its complement
proc eco_source {net} {
  set inverted 0
  while { 1 } {
    if { [llength [$net getBTerms]] } {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV)} $master -> kind] } {
      set inverted [expr {$inverted ^ ($kind eq "INV")}]
      set net [eco_pin_net $inst A]
    } elseif { [string match SDFH* $master] } {
      # QN holds the complement of the register
      return [list [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] [expr {!$inverted}]]
    } else {
      return [list "" $inverted]
    }
  }
}

# The read accepted outside reset (read_ready, arvalid and not rst_axil) is
# an AND gate of 1.0 beside the read data. It is found among the loads of
# arvalid's buffer chain by the sources of its inputs.
proc eco_read_accept {} {
  set wanted [lsort [list {s_axil_arvalid 0} {u_axil_regs.read_ready 0} {rst_axil 1}]]
  set front [list [[$::block findBTerm s_axil_arvalid] getNet]]
  while { [llength $front] } {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV)} $master] } {
        lappend front [eco_pin_net $inst Y]
      } elseif { [regexp {^AND[0-9]x} $master] } {
        set sources {}
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] } {
            lappend sources [eco_source [$input getNet]]
          }
        }
        if { [lsort $sources] eq $wanted } {
          puts "ECO: read accept is [$inst getName]"
          return [eco_pin_net $inst Y]
        }
      }
    }
  }
  utl::error FLW 819 "ECO: no gate of read_ready, s_axil_arvalid and not rst_axil."
}

# taps: patch input -> register whose QN it reads
set tap_registers {
  rst_axil_n       rst_axil
  read_address_n   u_axil_regs.read_address
  write_ready_n    u_axil_regs.write_ready
  write_address_n  u_axil_regs.write_address
  write_strobe_n   u_axil_regs.write_strobe[0]
  write_data_n     u_axil_regs.write_data[3]
  s_axil_bvalid_n  u_axil_regs.s_axil_bvalid
  rst_status_n     rst_status
  reset_pin_n      reset_pin
  reset_tree_n     reset_tree
  rst_correction_n rst_correction
  e3_clip_flags_n  u_correction.e3_clip_flags
}

# patched next state: patch output -> register
set patched_registers {
  rdata_1_next u_axil_regs.s_axil_rdata[1]
  rdata_3_next u_axil_regs.s_axil_rdata[3]
  rdata_8_next u_axil_regs.s_axil_rdata[8]
  rresp_next   u_axil_regs.s_axil_rresp[1]
  bresp_next   u_axil_regs.s_axil_bresp[1]
}

proc eco_port_split {port} {
  if { [regexp {^([A-Za-z0-9_]+)\[(\d+)\]$} $port -> base bit] } {
    return [list $base $bit]
  }
  return [list $port ""]
}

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
    dict set port_nets $port [eco_readable [eco_pin_net [eco_register $name] QN] 0 1]
  } elseif { $port eq "read_accept" } {
    dict set port_nets $port [eco_readable [eco_read_accept]]
  } elseif { [string match s_axil_* $port] } {
    dict set port_nets $port [eco_readable [eco_port_input $port]]
  } elseif { [regexp {^(.*)_1v1$} $port -> patched] } {
    dict set port_nets $port [eco_readable [eco_pin_net [eco_register [dict get $patched_registers $patched]] D]]
  } else {
    utl::error FLW 814 "ECO: patch input $port has no tap."
  }
}

# Spares by kind
set spare_kinds {
  NAND2x1_ASAP7_75t_L nand2 NOR2x1_ASAP7_75t_L nor2 INVx1_ASAP7_75t_L inv BUFx2_ASAP7_75t_L buf
  AOI21x1_ASAP7_75t_L aoi21 OAI21x1_ASAP7_75t_L oai21 XOR2x1_ASAP7_75t_L xor2
  SDFHx1_ASAP7_75t_L flop DFFHQNx1_ASAP7_75t_L flop
}
# A group whose tie net runs on M6 or M7 (to a spare flop beside a far leaf
# buffer) can't be used, since its tie net would be routed again.
set spares {}
set spare_free [dict create]
set tie_held [dict create]

# Spares whose pins the route found shut in by held metal, from earlier tries
set excluded {}
if { [info exists ::env(ECO_EXCLUDE)] && [file exists $::env(ECO_EXCLUDE)] } {
  set handle [open $::env(ECO_EXCLUDE)]
  set excluded [split [string trim [read $handle]]]
  close $handle
  puts "ECO: [llength $excluded] spares left out, their pins shut in: $excluded"
}

foreach inst [$block getInsts] {
  if { ![regexp {^spare_(\d+)_} [$inst getName] -> digits] || [$inst getName] in $excluded } {
    continue
  }
  scan $digits %d group
  set master [[$inst getMaster] getName]
  if { ![dict exists $spare_kinds $master] } {
    continue
  }
  set tie [[$inst findITerm [expr {[string match SDF* $master] ? "D" : [string match *21* $master] ? "A1" : "A"}]] getNet]
  if { ![dict exists $tie_held [$tie getName]] } {
    dict set tie_held [$tie getName] [eco_net_held $tie]
  }
  if { [dict get $tie_held [$tie getName]] } {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  lappend spares [list $inst [dict get $spare_kinds $master] $group \
                    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  dict set spare_free [$inst getName] 1
}
set held_groups 0
dict for {name held} $tie_held {
  incr held_groups $held
}
puts "ECO: [dict size $tie_held] spare tie nets, $held_groups of them with wires on M6 or M7"
set spares_by_kind [dict create]
foreach spare $spares {
  dict lappend spares_by_kind [lindex $spare 1] $spare
}

# What a patch cell may use: the spare kind, its pins and the level of each
# input that the function doesn't use. A tie must not control the gate, so
# an unused input of a NOR2 used as an inverter, of an OAI21 used as a NAND2
# (A2) and of an XOR2 used as a buffer stays on the group's TIELO. Uses that
# need a high input (a NAND2 or XOR2 as an inverter, an AOI21 as a NOR2) are
# left out: a TIEHI that gains its first connection counts as an added cell
# in the frozen check, which compares connected cells.
set substitution_penalty 10.0
set uses {
  inv   {{inv {A A Y Y} {} 0} {nor2 {A A Y Y} {B lo} 1}}
  buf   {{buf {A A Y Y} {} 0} {xor2 {A A Y Y} {B lo} 1}}
  nand2 {{nand2 {A A B B Y Y} {} 0} {oai21 {A A1 B B Y Y} {A2 lo} 1}}
  nor2  {{nor2 {A A B B Y Y} {} 0}}
  aoi21 {{aoi21 {A1 A1 A2 A2 B B Y Y} {} 0}}
  oai21 {{oai21 {A1 A1 A2 A2 B B Y Y} {} 0}}
  xor2  {{xor2 {A A B B Y Y} {} 0}}
  flop  {{flop {D D QN QN} {} 0}}
}
dict for {kind choices} $uses {
  foreach choice $choices {
    foreach {pin level} [lindex $choice 2] {
      if { $level ne "lo" } {
        utl::error FLW 820 "ECO: $kind on [lindex $choice 0] would need $pin at $level."
      }
    }
  }
}

# Fixed ends: the tapped drivers and the patched D pins
proc eco_iterm_point {iterm} {
  set box [$iterm getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0 / $::dbu}] [expr {($y0 + $y1) / 2.0 / $::dbu}]]
}

proc eco_net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [eco_iterm_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2.0 / $::dbu}] [expr {($y0 + $y1) / 2.0 / $::dbu}]]
  }
  utl::error FLW 815 "ECO: [$net getName] has no driver."
}

set fixed_points [dict create]
dict for {port net} $port_nets {
  dict set fixed_points $port [list [eco_net_driver_point $net]]
}
foreach {port register} $patched_registers {
  dict set fixed_points $port [list [eco_iterm_point [[eco_register $register] findITerm D]]]
}

# patch cells and the nets they share
set cell_kind [dict create]
set cell_nets [dict create]
set net_cells [dict create]
foreach cell $patch_cells {
  lassign $cell name master pins
  dict set cell_kind $name [dict get $spare_kinds $master]
  foreach {pin net} $pins {
    if { $net eq "clk" } {
      continue
    }
    dict lappend cell_nets $name $net
    dict lappend net_cells $net $name
  }
}

# Net weights for the choice. The flops' fan-in runs from registers of both
# clocks to a clk edge, and the handshake inputs arrive late, so those nets
# count four times as much as the read decode, which has a register clock
# cycle. The response registers' old next state comes from 1.1's logic near
# the end of that cycle: run release-1.1 left 102 to 107 ps on the read data
# bits and 201 ps on rresp. So the read data's old and patched next state
# count forty times, and the responses' twelve times.
set net_driver [dict create]
set cell_inputs [dict create]
set cell_output [dict create]
foreach cell $patch_cells {
  lassign $cell name master pins
  foreach {pin net} $pins {
    if { $pin in {Y QN} } {
      dict set net_driver $net $name
      dict set cell_output $name $net
    } elseif { $net ne "clk" } {
      dict lappend cell_inputs $name $net
    }
  }
}
set net_weight [dict create]
foreach net [dict keys $net_cells] {
  dict set net_weight $net 1
}
set front {}
foreach cell $patch_cells {
  lassign $cell name master pins
  if { [string match DFF* $master] } {
    lappend front [dict get $pins D]
  }
}
while { [llength $front] } {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if { [dict exists $net_weight $net] && [dict get $net_weight $net] == 4 } {
    continue
  }
  dict set net_weight $net 4
  if { [dict exists $net_driver $net] && ![string match *_SDFF* [dict get $net_driver $net]] &&
       ![string match *_DFF* [dict get $net_driver $net]] } {
    lappend front {*}[dict get $cell_inputs [dict get $net_driver $net]]
  }
}
set front [list read_accept s_axil_awvalid s_axil_wvalid]
while { [llength $front] } {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if { ![dict exists $net_cells $net] } {
    continue
  }
  dict set net_weight $net 4
  foreach cell [dict get $net_cells $net] {
    if { [dict exists $cell_output $cell] && [lsearch -exact [dict get $cell_inputs $cell] $net] >= 0 } {
      lappend front [dict get $cell_output $cell]
    }
  }
}

# A tapped net is routed again whole, and its old loads see the new wire:
# 1.1's tap buffers also drive 1.1's gates, one of which had the design's
# worst slew in run release-1.1 (eco1__0536_/B, 305 ps against 320). So
# every tapped net counts four times at least.
foreach {port direction} $patch_ports {
  if { $direction eq "input" && [dict exists $net_weight $port] && [dict get $net_weight $port] < 4 } {
    dict set net_weight $port 4
  }
}
foreach {port direction} $patch_ports {
  if { [string match rdata_* $port] } {
    dict set net_weight $port 40
  } elseif { [string match *_1v1 $port] || $direction eq "output" } {
    dict set net_weight $port 12
  }
}

# Placement estimate: each cell at the mean of its nets' other ends
proc eco_estimate {placed rounds} {
  set points [dict create]
  dict for {name kind} $::cell_kind {
    dict set points $name [list 190.0 130.0]
  }
  dict for {name point} $placed {
    dict set points $name $point
  }
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name kind} $::cell_kind {
      if { [dict exists $placed $name] } {
        continue
      }
      set sx 0.0
      set sy 0.0
      set count 0
      foreach net [dict get $::cell_nets $name] {
        set ends {}
        if { [dict exists $::fixed_points $net] } {
          set ends [dict get $::fixed_points $net]
        }
        foreach other [dict get $::net_cells $net] {
          if { $other ne $name } {
            lappend ends [dict get $points $other]
          }
        }
        foreach end $ends {
          set sx [expr {$sx + [lindex $end 0]}]
          set sy [expr {$sy + [lindex $end 1]}]
          incr count
        }
      }
      if { $count > 0 } {
        dict set points $name [list [expr {$sx / $count}] [expr {$sy / $count}]]
      }
    }
  }
  return $points
}

# Choice: the cell whose best spare is nearest goes first, then the rest
# are estimated again around it.
set placed [dict create]
set choice [dict create]
while { [dict size $placed] < [dict size $cell_kind] } {
  set points [eco_estimate $placed 40]
  set best {}
  set best_cost 1e30
  dict for {name kind} $cell_kind {
    if { [dict exists $placed $name] } {
      continue
    }
    lassign [dict get $points $name] px py
    foreach use [dict get $uses $kind] {
      lassign $use spare_kind pin_map ties substituted
      foreach spare [dict get $spares_by_kind $spare_kind] {
        lassign $spare inst skind group sx sy
        if { ![dict get $spare_free [$inst getName]] } {
          continue
        }
        set cost [expr {abs($sx - $px) + abs($sy - $py) + $substituted * $substitution_penalty}]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best [list $name $spare $use]
        }
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 816 "ECO: no spare left for the patch."
  }
  lassign $best name spare use
  lassign $spare inst skind group sx sy
  dict set spare_free [$inst getName] 0
  dict set placed $name [list $sx $sy]
  dict set choice $name [list $spare $use]
}

# Improvement: moves to free spares and swaps of two cells, while the sum of
# the patch nets' half perimeters, with the substitution penalty, falls
proc eco_net_cost {net} {
  set xs {}
  set ys {}
  if { [dict exists $::fixed_points $net] } {
    foreach point [dict get $::fixed_points $net] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  foreach cell [dict get $::net_cells $net] {
    lassign [dict get $::placed $cell] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[dict get $::net_weight $net] * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc eco_cells_cost {cells} {
  set nets [dict create]
  set cost 0.0
  foreach cell $cells {
    foreach net [dict get $::cell_nets $cell] {
      dict set nets $net 1
    }
    set cost [expr {$cost + [lindex [dict get $::choice $cell] 1 3] * $::substitution_penalty}]
  }
  foreach net [dict keys $nets] {
    set cost [expr {$cost + [eco_net_cost $net]}]
  }
  return $cost
}

proc eco_use_of {kind spare_kind} {
  foreach use [dict get $::uses $kind] {
    if { [lindex $use 0] eq $spare_kind } {
      return $use
    }
  }
  return ""
}

proc eco_assign {cell spare use} {
  dict set ::placed $cell [list [lindex $spare 3] [lindex $spare 4]]
  dict set ::choice $cell [list $spare $use]
}

for {set pass 0} {$pass < 20} {incr pass} {
  set gained 0.0
  foreach cell [lsort [dict keys $cell_kind]] {
    set kind [dict get $cell_kind $cell]
    lassign [dict get $choice $cell] spare use
    # moves
    foreach candidate_use [dict get $uses $kind] {
      foreach candidate [dict get $spares_by_kind [lindex $candidate_use 0]] {
        if { ![dict get $spare_free [[lindex $candidate 0] getName]] } {
          continue
        }
        lassign [dict get $choice $cell] spare use
        set before [eco_cells_cost [list $cell]]
        eco_assign $cell $candidate $candidate_use
        set after [eco_cells_cost [list $cell]]
        if { $after < $before - 0.01 } {
          dict set spare_free [[lindex $spare 0] getName] 1
          dict set spare_free [[lindex $candidate 0] getName] 0
          set gained [expr {$gained + $before - $after}]
        } else {
          eco_assign $cell $spare $use
        }
      }
    }
    # swaps
    foreach other [lsort [dict keys $cell_kind]] {
      if { $other eq $cell } {
        continue
      }
      lassign [dict get $choice $cell] spare use
      lassign [dict get $choice $other] other_spare other_use
      set use_here [eco_use_of $kind [lindex $other_spare 1]]
      set use_there [eco_use_of [dict get $cell_kind $other] [lindex $spare 1]]
      if { $use_here eq "" || $use_there eq "" } {
        continue
      }
      set before [eco_cells_cost [list $cell $other]]
      eco_assign $cell $other_spare $use_here
      eco_assign $other $spare $use_there
      set after [eco_cells_cost [list $cell $other]]
      if { $after < $before - 0.01 } {
        set gained [expr {$gained + $before - $after}]
      } else {
        eco_assign $cell $spare $use
        eco_assign $other $other_spare $other_use
      }
    }
  }
  if { $gained < 0.5 } {
    break
  }
}
set total 0.0
foreach net [dict keys $net_cells] {
  set total [expr {$total + [eco_net_cost $net]}]
}
puts [format "ECO: spares chosen after %d passes, patch nets %.0f um by weighted half perimeter" [expr {$pass + 1}] $total]

# Nets: taps, the flops' own outputs, and new nets for the rest
set changed_nets [dict create]
set patch_nets [dict create]
dict for {port net} $port_nets {
  dict set patch_nets $port $net
}
dict for {name picked} $choice {
  lassign $picked spare use
  lassign $use spare_kind pin_map
  if { $spare_kind eq "flop" } {
    foreach {pin net} [lindex [lsearch -exact -inline -index 0 $patch_cells $name] 2] {
      if { $pin eq "QN" } {
        dict set patch_nets $net [eco_pin_net [lindex $spare 0] QN]
      }
    }
  }
}
proc eco_patch_net {name} {
  if { ![dict exists $::patch_nets $name] } {
    dict set ::patch_nets $name [odb::dbNet_create $::block [eco_name "eco2_$name"]]
  }
  return [dict get $::patch_nets $name]
}

proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if { $old != "NULL" } {
    if { $old == $net } {
      return
    }
    dict set ::changed_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] $net
}

dict for {name picked} $choice {
  lassign $picked spare use
  lassign $spare inst skind group sx sy
  lassign $use spare_kind pin_map ties substituted
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  foreach {pin net} [lindex [lsearch -exact -inline -index 0 $patch_cells $name] 2] {
    if { $net eq "clk" } {
      continue
    }
    eco_connect [$inst findITerm [dict get $pin_map $pin]] [eco_patch_net $net]
  }
}

# Patched next state onto the D pins
foreach {port register} $patched_registers {
  eco_connect [[eco_register $register] findITerm D] [eco_patch_net $port]
}

# Old wiring of every changed net goes; the route stage lays it again.
foreach name [lsort [dict keys $changed_nets]] {
  set net [dict get $changed_nets $name]
  if { [$net isSpecial] } {
    utl::error FLW 817 "ECO: special net $name would change."
  }
  if { [eco_net_held $net] } {
    utl::error FLW 818 "ECO: $name has wires on a held layer."
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

set out [open $::env(ECO_RESULTS)/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $out $name
}
close $out

# Report: each patch cell's spare, and the farthest driver of its inputs and
# load of its output, by Manhattan distance between pins
proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set out [open $::env(ECO_RESULTS)/eco_spares.txt w]
puts $out [format "%-28s %-6s %-22s %5s %-6s %9s %7s %7s %7s" \
             cell kind spare group used driver_um load_um x_um y_um]
foreach name [lsort -dictionary [dict keys $choice]] {
  lassign [dict get $choice $name] spare use
  lassign $spare inst skind group sx sy
  set driver 0.0
  set load 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]] } {
      continue
    }
    set here [eco_iterm_point $iterm]
    if { [$iterm isInputSignal] } {
      set driver [expr {max($driver, [eco_distance $here [eco_net_driver_point $net]])}]
    } elseif { [$iterm isOutputSignal] } {
      foreach other [$net getITerms] {
        if { $other != $iterm && [$other isInputSignal] } {
          set load [expr {max($load, [eco_distance $here [eco_iterm_point $other]])}]
        }
      }
    }
  }
  puts $out [format "%-28s %-6s %-22s %5d %-6s %9.1f %7.1f %7.1f %7.1f" $name [dict get $cell_kind $name] \
               [$inst getName] $group [lindex $use 0] $driver $load $sx $sy]
}
close $out

# Pairs for the equivalence proof: spare flop and the patched RTL's register
set rtl_registers {
  clip_seen       u_axil_regs.clip_seen
  clip_write_seen u_axil_regs.clip_write_seen
  e4_clip_any     u_correction.e4_clip_any
}
set out [open $::env(ECO_RESULTS)/eco_registers.txt w]
foreach name [lsort [dict keys $choice]] {
  lassign [dict get $choice $name] spare use
  if { [lindex $use 0] eq "flop" } {
    puts $out "[[lindex $spare 0] getName] [dict get $rtl_registers [lindex [split $name \$] 0]]"
  }
}
close $out

puts "ECO: [dict size $choice] patch cells on spares, [dict size $changed_nets] nets changed"
