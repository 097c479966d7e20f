# Metal-only ECO: route the listed nets with every other wire held

set def_in $::env(ECO_DEF_IN)
set def_out $::env(ECO_DEF_OUT)
set top_layer $::env(ECO_TOP_LAYER)
set bottom_layer M2
if { [info exists ::env(ECO_BOTTOM_LAYER)] } {
  set bottom_layer $::env(ECO_BOTTOM_LAYER)
}
set work [file rootname $def_out]
set scratch_def $work.scratch.def
set drc_report $work.drc.rpt
set_thread_count $::env(ECO_THREADS)

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $def_in
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# listed nets
set listed [dict create]
set handle [open $::env(ECO_NETS)]
foreach name [split [read $handle] "\n"] {
  set name [string trim $name]
  if { $name eq "" } {
    continue
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 901 "ECO route: net $name is not in $def_in."
  }
  if { [$net isSpecial] } {
    utl::error FLW 902 "ECO route: net $name is a special net."
  }
  dict set listed $name $net
}
close $handle
if { [dict size $listed] == 0 } {
  utl::error FLW 903 "ECO route: no nets in $::env(ECO_NETS)."
}

# Shapes of a wire
# Each item is {rect layer x1 y1 x2 y2 rule} or {via via x y rule}, where rule
# is the net's non-default rule on a path under it and NULL elsewhere, TAPER
# included. A segment is its centre line widened by the path's width and
# extended by half that width, or by the point's own extension.
proc rule_width {rule layer} {
  if { $rule ne "NULL" } {
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule ne "NULL" } {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

proc wire_shapes {net decoder} {
  set shapes {}
  set rule NULL
  $decoder begin [$net getWire]
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    switch $op {
      0 {
        # path
        set layer [$decoder getLayer]
        set rule NULL
        set width [$layer getWidth]
        set points 0
      }
      11 {
        # rule
        set rule [$net getNonDefaultRule]
        set width [[$decoder getRule] getWidth]
      }
      4 -
      5 {
        lassign [$decoder getPoint_ext] x y ext
        if { $op == 4 } {
          set ext [expr { $width / 2 }]
        }
        if { $points > 0 } {
          set half [expr { $width / 2 }]
          if { $x == $last_x } {
            lappend shapes [list rect $layer [expr { $x - $half }] \
                              [expr { min($y, $last_y) - ($y < $last_y ? $ext : $last_ext) }] \
                              [expr { $x + $half }] \
                              [expr { max($y, $last_y) + ($y < $last_y ? $last_ext : $ext) }] $rule]
          } elseif { $y == $last_y } {
            lappend shapes [list rect $layer [expr { min($x, $last_x) - ($x < $last_x ? $ext : $last_ext) }] \
                              [expr { $y - $half }] \
                              [expr { max($x, $last_x) + ($x < $last_x ? $last_ext : $ext) }] \
                              [expr { $y + $half }] $rule]
          } else {
            utl::error FLW 904 "ECO route: diagonal segment in net [$net getName]."
          }
        }
        set last_x $x
        set last_y $y
        set last_ext $ext
        incr points
      }
      6 -
      7 {
        lassign [$decoder getPoint] x y
        if { $op == 7 } {
          lappend shapes [list via [$decoder getTechVia] $x $y $rule]
        } else {
          lappend shapes [list via [$decoder getVia] $x $y $rule]
        }
        # a path goes on from a via on the via's other layer
        set layer [$decoder getLayer]
        set width [rule_width $rule $layer]
        set last_x $x
        set last_y $y
        set last_ext [expr { $width / 2 }]
        set points 1
      }
      8 {
        # patch, relative to the last point
        lassign [$decoder getRect] x1 y1 x2 y2
        lappend shapes [list rect $layer [expr { $last_x + min($x1, $x2) }] [expr { $last_y + min($y1, $y2) }] \
                          [expr { $last_x + max($x1, $x2) }] [expr { $last_y + max($y1, $y2) }] $rule]
      }
      9 -
      10 {
      }
      default {
        utl::error FLW 905 "ECO route: wire opcode $op in net [$net getName] is not handled."
      }
    }
  }
  return $shapes
}

# Metal boxes of a shape, {layer x1 y1 x2 y2} each
proc shape_boxes {shape} {
  if { [lindex $shape 0] eq "rect" } {
    return [list [lrange $shape 1 5]]
  }
  lassign $shape kind via x y
  set boxes {}
  foreach box [$via getBoxes] {
    if { [[$box getTechLayer] getType] eq "ROUTING" } {
      lappend boxes [list [$box getTechLayer] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
                       [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    }
  }
  return $boxes
}

# Held nets
# Every other net becomes special, its wiring copied shape by shape into
# special wires, so that global_route skips it and detailed_route sees fixed
# metal that it cannot move. Shapes under a rule are kept aside with the
# rule's spacing for the check after routing.
set start [clock milliseconds]
set decoder [odb::dbWireDecoder]
set held 0
set held_shapes 0
set ruled_boxes {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $listed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if { $wire eq "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $net $decoder] {
    if { [lindex $shape 0] eq "rect" } {
      odb::dbSBox_create $swire {*}[lrange $shape 1 5] NONE
    } else {
      odb::dbSBox_create $swire {*}[lrange $shape 1 3] NONE
    }
    incr held_shapes
    set rule [lindex $shape end]
    if { $rule ne "NULL" } {
      foreach box [shape_boxes $shape] {
        set layer_rule [$rule getLayerRule [lindex $box 0]]
        if { $layer_rule ne "NULL" && [[lindex $box 0] getRoutingLevel] <= $top_level } {
          lappend ruled_boxes [list {*}$box [$layer_rule getSpacing] [$net getName]]
        }
      }
    }
  }
  odb::dbWire_destroy $wire
}
puts "ECO route: $held nets held as special, $held_shapes shapes,\
  [expr { [clock milliseconds] - $start }] ms"

# Wiring left on a listed net is dropped, so that each is routed whole.
dict for {name net} $listed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# Spacing of the held rules
# A held clock net keeps its rule's spacing only while it is routed as a
# regular net. The listed nets without a rule of their own get one with the
# default widths and the widest spacing of the design's rules, so that they
# keep that spacing from every held wire, clock trunks included.
set rules [concat [$block getNonDefaultRules] [$tech getNonDefaultRules]]
set spacing_rule [odb::dbTechNonDefaultRule_create $block eco_held_spacing]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if { $level < $bottom_level || $level > $top_level } {
    continue
  }
  set spacing [$layer getSpacing]
  foreach rule $rules {
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule ne "NULL" } {
      set spacing [expr { max($spacing, [$layer_rule getSpacing]) }]
    }
  }
  if { $spacing > [$layer getSpacing] } {
    set layer_rule [odb::dbTechLayerRule_create $spacing_rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing $spacing
    puts "ECO route: listed nets keep [$layer getName] spacing $spacing"
  }
}
dict for {name net} $listed {
  if { [$net getNonDefaultRule] eq "NULL" } {
    $net setNonDefaultRule $spacing_rule
  }
}

# route
set start [clock milliseconds]
set_routing_layers -signal $bottom_layer-$top_layer
global_route -allow_congestion -critical_nets_percentage 0
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $drc_report
set violations [drt::detailed_route_num_drvs]
puts "ECO route: routed in [expr { [clock milliseconds] - $start }] ms, $violations violations"
write_def $scratch_def
if { $violations > 0 } {
  utl::error FLW 906 "ECO route: $violations violations left, see $drc_report."
}

# New wiring
# Every listed net with two pins or more has wiring, none of it above the top
# layer, and none of it nearer to a held wire under a rule than that rule's
# spacing. The TAPER ends next to pins keep only the default spacing, so
# they are checked here too.
set too_close 0
dict for {name net} $listed {
  if { [$net getWire] eq "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      utl::error FLW 907 "ECO route: net $name has no wiring."
    }
    continue
  }
  foreach shape [wire_shapes $net $decoder] {
    if { [lindex $shape 0] eq "via" && [[[lindex $shape 1] getTopLayer] getRoutingLevel] > $top_level } {
      utl::error FLW 908 "ECO route: net $name has a via to [[[lindex $shape 1] getTopLayer] getName]."
    }
    foreach box [shape_boxes $shape] {
      lassign $box layer x1 y1 x2 y2
      if { [$layer getRoutingLevel] > $top_level } {
        utl::error FLW 908 "ECO route: net $name has wiring on [$layer getName]."
      }
      foreach ruled $ruled_boxes {
        lassign $ruled held_layer hx1 hy1 hx2 hy2 spacing held_net
        if { $held_layer ne $layer } {
          continue
        }
        set dx [expr { max(0, max($hx1 - $x2, $x1 - $hx2)) }]
        set dy [expr { max(0, max($hy1 - $y2, $y1 - $hy2)) }]
        if { $dx * $dx + $dy * $dy < $spacing * $spacing } {
          puts "ECO route: $name on [$layer getName] at ($x1 $y1) ($x2 $y2) is within $spacing of $held_net"
          incr too_close
        }
      }
    }
  }
}
if { $too_close > 0 } {
  utl::error FLW 909 "ECO route: $too_close shapes of the listed nets within a held rule's spacing."
}

# splice
exec python3 [file join [file dirname [info script]] splice_def.py] $def_in $scratch_def \
  $::env(ECO_NETS) $def_out --top-layer $top_layer >@ stdout
