# Placed design against the floorplan and scan targets
#
#   DESIGN_DEF=build/.../3_place.def PLATFORM_DIR=build/platform/asap7_m7 \
#     openroad -no_init -exit scripts/check_floorplan.tcl
#
# DESIGN_ODB may stand in for DESIGN_DEF when the tool that wrote the
# database runs the check. FLOW_CONFIG defaults to flow/config.mk, and
# CHECK_CASE names a script that alters the design before the checks
# (the bad inputs in tests/cases).

set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]

set passed 0
set failed 0

proc report {status name detail} {
  global passed failed
  if { $status } {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

proc give_up {detail} {
  report 0 run $detail
  finish
}

# Targets
set utilization_target 62.0
set utilization_band 5.0
set aspect_target 1.6
set notch_width_share 0.40
set notch_height_share 0.35
set shape_tolerance 0.02
set channel_min 10.0
set channel_max 20.0
set middle_min 50.0
# pins on the notch's edge may stop this far short of it (um)
set notch_reach 0.2
set clock_chains {clk {0 1 2 3 4 5 6} s_axil_aclk {7}}
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set forbidden_layers {M8 M9 V7 V8}

# Design
if { [catch {
  if { [info exists ::env(DESIGN_ODB)] && $::env(DESIGN_ODB) != "" } {
    read_db $::env(DESIGN_ODB)
  } elseif { [info exists ::env(DESIGN_DEF)] && $::env(DESIGN_DEF) != "" } {
    if { ![info exists ::env(PLATFORM_DIR)] } {
      error "PLATFORM_DIR is not set"
    }
    set lefs [glob $::env(PLATFORM_DIR)/lef/*tech*.lef]
    lappend lefs {*}[lsort [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef]]
    lappend lefs $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $::env(DESIGN_DEF)
  } else {
    error "neither DESIGN_DEF nor DESIGN_ODB is set"
  }
} message] } {
  give_up "the design could not be read: $message"
}

set block [ord::get_db_block]
if { $block == "NULL" } {
  give_up "no design loaded"
}
set dbu [$block getDbUnitsPerMicron]

if { [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) != "" } {
  puts "Case: $::env(CHECK_CASE)"
  if { [catch {source $::env(CHECK_CASE)} message] } {
    give_up "the case could not be applied: $message"
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Polygon vertices as {x y} pairs; openroad and the router's own Tcl
# return them differently.
proc vertices {polygon} {
  set points [$polygon getPoints]
  set result {}
  if { [string match "_*_p_std__vector*" $points] } {
    for {set i 0} {$i < [$points size]} {incr i} {
      set point [$points get $i]
      lappend result [list [$point x] [$point y]]
    }
  } else {
    set result $points
  }
  if { [lindex $result 0] == [lindex $result end] } {
    set result [lrange $result 0 end-1]
  }
  return $result
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# A routed wire's shapes as {layers x1 y1 x2 y2}. The router's own Tcl has an
# iterator over the shapes. openroad has only the decoder, which gives the
# path points (as zero-size shapes) and the layers, and that serves here
# because a wire cannot reach into the notch without a point inside it.
proc wire_shapes {wire} {
  set result {}
  if { [info commands odb::new_dbWireShapeItr] != "" } {
    set shape [odb::new_dbShape]
    set iterator [odb::new_dbWireShapeItr]
    $iterator begin $wire
    while { [$iterator next $shape] } {
      lappend result [shape_record $shape]
    }
    return $result
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  while { [set opcode [$decoder next]] != 12 } {
    if { $opcode in {0 1 2 3} } {
      set layer [[$decoder getLayer] getName]
    } elseif { $opcode in {4 5} } {
      lassign [$decoder getPoint] x y
      lappend result [list [list $layer] $x $y $x $y]
    } elseif { $opcode in {6 7} } {
      set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [[$decoder getLayer] getName]
      lappend result [list [lmap box [$via getBoxes] {[$box getTechLayer] getName}] $x $y $x $y]
    }
  }
  return $result
}

proc shape_record {shape} {
  if { [$shape isVia] } {
    set via [$shape getTechVia]
    if { $via == "NULL" } {
      set via [$shape getVia]
    }
    set layers [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
  } else {
    set layers [list [[$shape getTechLayer] getName]]
  }
  return [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# A check that stops with an error fails.
if { [catch {

# Outline
set die [$block getDieArea]
set die_points [vertices [$block getDieAreaPolygon]]
set inner {}
foreach point $die_points {
  lassign $point x y
  if { $x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax] } {
    lappend inner $point
  }
}
if { [llength $die_points] != 6 || [llength $inner] != 1 } {
  give_up "the die is not an L ([llength $die_points] vertices, [llength $inner] inner corners)"
}
lassign [lindex $inner 0] notch_x notch_y
set notch_box [list $notch_x $notch_y [$die xMax] [$die yMax]]
set has_notch_point 0
foreach point $die_points {
  if { $point == [list $notch_x [$die yMax]] || $point == [list [$die xMax] $notch_y] } {
    incr has_notch_point
  }
}
set width [expr {double([$die dx])}]
set height [expr {double([$die dy])}]
set aspect [expr {$width / $height}]
set notch_w [expr {([$die xMax] - $notch_x) / $width}]
set notch_h [expr {([$die yMax] - $notch_y) / $height}]
report [expr {$has_notch_point == 2 && abs($aspect - $aspect_target) <= $shape_tolerance * $aspect_target
              && abs($notch_w - $notch_width_share) <= $shape_tolerance
              && abs($notch_h - $notch_height_share) <= $shape_tolerance}] outline \
  [format "%s x %s um (%.3f:1), notch at the upper right %.3f W x %.3f H from (%s, %s)" \
     [um $width] [um $height] $aspect $notch_w $notch_h [um $notch_x] [um $notch_y]]

# Utilization over the L's core: cells, taps and macros, fill left out.
# The core is the L between the lowest and highest rows, whose margins the
# rows show (a DEF carries no core outline).
set row_bottom [$die yMax]
set row_top [$die yMin]
set lower_top [$die yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
  set row_top [expr {max($row_top, [$box yMax])}]
  if { [$box xMax] > $notch_x } {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  }
}
set core_area [expr {([$die dx] * double($lower_top - $row_bottom)
                      + ($notch_x - [$die xMin]) * double($row_top - $lower_top)) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { $type == "BLOCK" } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { $type == "CORE_SPACER" } {
    incr fillers
  } elseif { [string match CORE* $type] } {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_detail [format "%.1f%% (cells with taps and ties %.0f um2, macros %.0f um2, L core %.0f um2" \
  $utilization $cell_area $macro_area $core_area]

# The target is the starting utilization, a figure of the placement. A
# routed layout (one with fillers) has the tree, hold buffers and any ECO on
# top, so its figure is given but judged on the placed design only.
if { $fillers == 0 } {
  report [expr {abs($utilization - $utilization_target) <= $utilization_band}] utilization \
    "$utilization_detail; target [format %.0f $utilization_target]% +- [format %.0f $utilization_band])"
} else {
  puts "NOTE utilization: $utilization_detail), routed layout with $fillers fillers: not judged, the placed design is"
}

# Keep-outs: nothing of ours in the notch
set intruders {}
foreach inst [$block getInsts] {
  if { [overlaps [$inst getBBox] {*}$notch_box] } {
    lappend intruders "instance [$inst getName]"
  }
}
foreach row [$block getRows] {
  if { [overlaps [$row getBBox] {*}$notch_box] } {
    lappend intruders "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [overlaps $box {*}$notch_box] } {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
lassign $notch_box notch_x1 notch_y1 notch_x2 notch_y2
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [overlaps $box {*}$notch_box] } {
        lappend intruders "supply wire of [$net getName] at ([um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    foreach record [wire_shapes $wire] {
      lassign $record layers x1 y1 x2 y2
      if { $x1 < $notch_x2 && $x2 > $notch_x1 && $y1 < $notch_y2 && $y2 > $notch_y1 } {
        lappend intruders "wire of [$net getName] at ([um $x1], [um $y1])"
        break
      }
    }
  }
}
report [expr {[llength $intruders] == 0}] keepout \
  [expr {[llength $intruders] == 0 ? "nothing in the notch" : \
     "[llength $intruders] objects in the notch: [join [lrange $intruders 0 9] {, }]"}]

# Pin sides and layers
set misplaced {}
set bottom {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 } {
    lappend misplaced "$name has [llength $bpins] pins"
    continue
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  incr pin_count
  if { [lsearch -exact $routing_layers $layer] < 0 } {
    lappend misplaced "$name on $layer"
  }
  if { [string match s_axis_* $name] } {
    set side [expr {[$box xMax] <= $notch_x && [$box xMax] >= $notch_x - $notch_reach * $dbu
                    && [$box yMin] >= $notch_y}]
    set want "the notch's inner edge"
  } elseif { [string match m_axis_* $name] } {
    set side [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $notch_y}]
    set want "the left edge beside the arm"
  } else {
    set side [expr {[$box yMin] == [$die yMin]}]
    set want "the bottom edge"
    lappend bottom $name [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if { !$side } {
    lappend misplaced "$name at ([um [$box xMin]], [um [$box yMin]]) is not on $want"
  }
}
if { [llength $bottom] > 0 } {
  set xs [dict values $bottom]
  set lo [tcl::mathfunc::min {*}$xs]
  set hi [tcl::mathfunc::max {*}$xs]
  set centre [expr {($lo + $hi) / 2.0}]
  foreach name {clk rst_n} {
    if { ![dict exists $bottom $name] } {
      lappend misplaced "$name is not on the bottom edge"
    } elseif { abs([dict get $bottom $name] - $centre) > 0.1 * ($hi - $lo) } {
      lappend misplaced "$name at [um [dict get $bottom $name]] is not in the middle of the bottom group ([um $lo] to [um $hi])"
    }
  }
}
report [expr {[llength $misplaced] == 0}] pins \
  [expr {[llength $misplaced] == 0 ? "$pin_count signal pins on their sides, on M1 to M7" : \
     "[llength $misplaced] faults: [join [lrange $misplaced 0 9] {; }]"}]

# Macros: upright, in three tiers of facing pairs, each group in its region
set index {\\?\[([0-9]+)\\?\]}
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set orient [$inst getOrient]
  if { $orient != "R0" && $orient != "MY" } {
    lappend faults "$name is $orient"
  }
  if { [regexp "u_line_buffer.*g_slot${index}.*g_quarter${index}.*u_macro" $name -> slot quarter] } {
    set group "line_buffer $slot"
  } elseif { [regexp "u_column_stats.*g_bank${index}.*g_quarter${index}.*u_macro" $name -> bank quarter] } {
    set group "statistics $bank"
  } elseif { [regexp "u_offset_store.*g_quarter${index}.*u_(offset|variance)_sram.*u_macro" $name -> quarter kind] } {
    set group "offsets $quarter"
  } else {
    lappend faults "$name is in no macro group"
    continue
  }
  lappend macros [list $group $inst]
}
if { [llength $macros] != 36 } {
  lappend faults "[llength $macros] of 36 macros found"
}
set lower_tiers {}
set arm_tiers {}
set extent [dict create]
foreach item $macros {
  lassign $item group inst
  set box [$inst getBBox]
  set kind [lindex $group 0]
  if { $kind == "offsets" } {
    lappend arm_tiers [$box yMin]
    if { [$box yMin] < $notch_y } {
      lappend faults "[$inst getName] is below the arm"
    }
  } else {
    lappend lower_tiers [$box yMin]
    if { [$box yMax] > $notch_y } {
      lappend faults "[$inst getName] reaches above the lower body"
    }
  }
  dict lappend extent $kind [$box xMin] [$box xMax]
  dict lappend pairs "$group [$box yMin]" $inst
}
set lower_tiers [lsort -unique -integer $lower_tiers]
set arm_tiers [lsort -unique -integer $arm_tiers]
if { [llength $lower_tiers] != 2 } {
  lappend faults "the lower body has [llength $lower_tiers] tiers"
}
if { [llength $arm_tiers] != 1 } {
  lappend faults "the arm has [llength $arm_tiers] tiers"
}
if { [dict exists $extent statistics] && [dict exists $extent line_buffer] } {
  set statistics_right [tcl::mathfunc::max {*}[dict get $extent statistics]]
  set line_buffer_left [tcl::mathfunc::min {*}[dict get $extent line_buffer]]
  if { $line_buffer_left - $statistics_right < $middle_min * $dbu } {
    lappend faults "the middle column is [um [expr {$line_buffer_left - $statistics_right}]] um wide"
  }
}
if { [info exists pairs] } {
  dict for {key members} $pairs {
    if { [llength $members] != 2 } {
      lappend faults "$key holds [llength $members] macros, not a facing pair"
      continue
    }
    set members [lsort -command {apply {{a b} {
      expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    lassign $members left right
    set channel [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) / double($dbu)}]
    if { [$left getOrient] != "MY" || [$right getOrient] != "R0" } {
      lappend faults "$key does not face its channel ([$left getOrient] [$right getOrient])"
    } elseif { $channel < $channel_min || $channel > $channel_max } {
      lappend faults "$key has a channel of [format %.3f $channel] um"
    }
  }
}
report [expr {[llength $faults] == 0}] macros \
  [expr {[llength $faults] == 0 ? \
     "36 macros upright in facing pairs, tiers at [join [lmap y [concat $lower_tiers $arm_tiers] {um $y}] {, }] um" : \
     "[llength $faults] faults: [join [lrange $faults 0 9] {; }]"}]

# Scan chains
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {none}
}

# The flop or port behind a net, through buffers and inverters
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    set driver [net_driver $net]
    if { [lindex $driver 0] != "inst" } {
      return $driver
    }
    set inst [lindex $driver 1]
    set inputs [single_input $inst]
    if { [[$inst getMaster] isSequential] || [llength $inputs] != 1 } {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {none}
}

# The clock port behind a clock pin, through the tree and the clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    set driver [net_driver $net]
    if { [lindex $driver 0] != "inst" } {
      return [lindex $driver 1]
    }
    set inst [lindex $driver 1]
    set next NULL
    foreach iterm [single_input $inst] {
      if { [[$iterm getMTerm] getName] in {CLK A} } {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

set scan_faults {}
set flops {}
set successor [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    lappend flops $inst
    set source [source_of [[$inst findITerm SI] getNet]]
    if { [lindex $source 0] == "inst" && [string match SDFH* [[[lindex $source 1] getMaster] getName]] } {
      dict lappend successor [[lindex $source 1] getName] $inst
    } elseif { [lindex $source 0] == "port" } {
      dict lappend successor "port:[lindex $source 1]" $inst
    } else {
      lappend scan_faults "[$inst getName] has no scan input from a flop or a port"
    }
    set enable [source_of [[$inst findITerm SE] getNet]]
    if { $enable != {port scan_en} } {
      lappend scan_faults "[$inst getName] SE is not driven by scan_en"
    }
  } elseif { [[$inst getMaster] getType] == "CORE" && [[$inst getMaster] isSequential]
             && ![string match ICG* $master] } {
    lappend scan_faults "[$inst getName] ($master) is not a scan flop"
  }
}
set on_chain [dict create]
set lengths {}
dict for {clock chains} $clock_chains {
  foreach chain $chains {
    set key "port:scan_in\[$chain\]"
    if { ![dict exists $successor $key] || [llength [dict get $successor $key]] != 1 } {
      lappend scan_faults "scan_in\[$chain\] does not start one chain"
      continue
    }
    set inst [lindex [dict get $successor $key] 0]
    set length 0
    while { 1 } {
      if { [dict exists $on_chain [$inst getName]] } {
        lappend scan_faults "[$inst getName] is on two chains or a loop"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set root [clock_root [[$inst findITerm CLK] getNet]]
      if { $root != $clock } {
        lappend scan_faults "[$inst getName] on chain $chain is clocked by '$root', not $clock"
      }
      set next [expr {[dict exists $successor [$inst getName]] ? [dict get $successor [$inst getName]] : {}}]
      if { [llength $next] > 1 } {
        lappend scan_faults "[$inst getName] feeds [llength $next] scan inputs"
        break
      }
      if { [llength $next] == 0 } {
        break
      }
      set inst [lindex $next 0]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tail [expr {$out == "NULL" || [$out getNet] == "NULL" ? {none} : [source_of [$out getNet]]}]
    if { [lindex $tail 0] != "inst" || [lindex $tail 1] != $inst } {
      lappend scan_faults "chain $chain does not end at scan_out\[$chain\]"
    }
    dict lappend lengths $clock $length
  }
}
set missing [expr {[llength $flops] - [dict size $on_chain]}]
if { $missing > 0 } {
  lappend scan_faults "$missing scan flops are on no chain"
}
if { [dict exists $lengths clk] } {
  set clk_lengths [dict get $lengths clk]
  if { [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1 } {
    lappend scan_faults "the clk chains are unbalanced: $clk_lengths"
  }
}
report [expr {[llength $scan_faults] == 0 && [llength $flops] > 0}] scan \
  [expr {[llength $scan_faults] == 0 ? \
     "[llength $flops] flops on 8 chains ([join [dict values $lengths] { }] flops)" : \
     "[llength $scan_faults] faults: [join [lrange $scan_faults 0 9] {; }]"}]

# Routing layers: the flow's setting and the shapes
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$project_dir/flow/config.mk"}]
set top_layer ""
if { [file readable $config] } {
  set channel [open $config r]
  foreach line [split [read $channel] "\n"] {
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> top_layer
  }
  close $channel
}
set layer_faults {}
set forbidden_in_tech 0
foreach layer $forbidden_layers {
  if { [[ord::get_db_tech] findLayer $layer] != "NULL" } {
    set forbidden_in_tech 1
  }
}
if { $top_layer != "M7" } {
  lappend layer_faults "MAX_ROUTING_LAYER in $config is '$top_layer'"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layers {}
      if { [$box isVia] } {
        set via [expr {[$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if { $via != "NULL" } {
          foreach via_box [$via getBoxes] {
            lappend layers [[$via_box getTechLayer] getName]
          }
        }
      } else {
        lappend layers [[$box getTechLayer] getName]
      }
      foreach layer $layers {
        if { [lsearch -exact $forbidden_layers $layer] >= 0 } {
          lappend layer_faults "supply shape of [$net getName] on $layer"
        }
      }
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" && $forbidden_in_tech } {
    foreach record [wire_shapes $wire] {
      set layer [lsearch -inline -regexp [lindex $record 0] "^([join $forbidden_layers |])\$"]
      if { $layer != "" } {
        lappend layer_faults "wire of [$net getName] on $layer"
        break
      }
    }
  }
}
report [expr {[llength $layer_faults] == 0}] layers \
  [expr {[llength $layer_faults] == 0 ? "MAX_ROUTING_LAYER is M7 and no shape lies on M8, M9, V7 or V8" : \
     "[llength $layer_faults] faults: [join [lrange $layer_faults 0 9] {; }]"}]

} message] } {
  report 0 run "the check stopped: $message"
}

finish
