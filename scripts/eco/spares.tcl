# Spare cell groups for metal-only fixes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_group {
  flop    SDFHx1_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0  NOR2x1_ASAP7_75t_L
  nor2_1  NOR2x1_ASAP7_75t_L
  inv_0   INVx1_ASAP7_75t_L
  inv_1   INVx1_ASAP7_75t_L
  buf     BUFx2_ASAP7_75t_L
  aoi21   AOI21x1_ASAP7_75t_L
  oai21   OAI21x1_ASAP7_75t_L
  xor2    XOR2x1_ASAP7_75t_L
  tiehi   TIEHIx1_ASAP7_75t_L
  tielo   TIELOx1_ASAP7_75t_L
}
set sparse_pitch [expr {round(20.0 * $dbu)}]
set dense_pitch [expr {round(10.0 * $dbu)}]
set dense_units {u_axil_regs. u_clip_count. u_correction. u_stream_out.}

# Dense areas: the middle 80% of each unit's cells in x and in y
proc spare_percentile {values fraction} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set unit_x [dict create]
set unit_y [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach unit $dense_units {
    if { [string first $unit $name] == 0 } {
      lassign [$inst getLocation] x y
      dict lappend unit_x $unit $x
      dict lappend unit_y $unit $y
    }
  }
}
set dense_boxes {}
foreach unit $dense_units {
  if { ![dict exists $unit_x $unit] } {
    utl::error FLW 820 "ECO: no cells of $unit for the spare grid."
  }
  set xs [dict get $unit_x $unit]
  set ys [dict get $unit_y $unit]
  lappend dense_boxes [list [spare_percentile $xs 0.1] [spare_percentile $ys 0.1] \
                           [spare_percentile $xs 0.9] [spare_percentile $ys 0.9]]
}

proc spare_in_dense {x y} {
  foreach box $::dense_boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# A site is a grid point in a row with room for a group either side, away
# from macros
set margin [expr {round(4.0 * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
proc spare_site_ok {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 0
    }
  }
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    if { $y >= $y0 && $y < $y1 && $x >= $x0 + $::margin && $x <= $x1 - $::margin } {
      return 1
    }
  }
  return 0
}

set die [$block getDieArea]
set sites {}
for {set y [expr {[$die yMin] + $sparse_pitch / 2}]} {$y < [$die yMax]} {incr y $sparse_pitch} {
  for {set x [expr {[$die xMin] + $sparse_pitch / 2}]} {$x < [$die xMax]} {incr x $sparse_pitch} {
    if { ![spare_in_dense $x $y] && [spare_site_ok $x $y] } {
      lappend sites [list $x $y]
    }
  }
}
set dense_sites 0
for {set y [expr {[$die yMin] + $dense_pitch / 2}]} {$y < [$die yMax]} {incr y $dense_pitch} {
  for {set x [expr {[$die xMin] + $dense_pitch / 2}]} {$x < [$die xMax]} {incr x $dense_pitch} {
    if { [spare_in_dense $x $y] && [spare_site_ok $x $y] } {
      lappend sites [list $x $y]
      incr dense_sites
    }
  }
}

# Free sites by row. Spare cells are put into them here, each on the nearest
# free sites to its group's point, and then locked and kept from repair, so
# that the router neither spreads a group nor rebuilds its tie net.
set row_boxes {}
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [llength $row_boxes]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set eco_new [dict create]
foreach inst $eco_cells {
  dict set eco_new [$inst getName] 1
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $eco_new [$inst getName]] || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $rows_at [$box yMin]] } {
    continue
  }
  foreach index [dict get $rows_at [$box yMin]] {
    lassign [lindex $row_boxes $index] x0 y0 x1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 } {
      dict lappend occupied $index [list [$box xMin] [$box xMax]]
    }
  }
}

# Nearest free place of a given width to (x, y), in the rows within a few row
# heights
proc spare_free_place {x y width} {
  set best {}
  foreach index [dict keys $::rows_at] {
    if { abs($index - $y) > 1200 } {
      continue
    }
    foreach row [dict get $::rows_at $index] {
      lassign [lindex $::row_boxes $row] x0 y0 x1 y1 site
      set spans [lsort -integer -index 0 [expr {[dict exists $::occupied $row] ? [dict get $::occupied $row] : {}}]]
      set left $x0
      foreach span [concat $spans [list [list $x1 $x1]]] {
        lassign $span start end
        if { $start - $left >= $width } {
          set place [expr {min(max($x - $width / 2, $left), $start - $width)}]
          set place [expr {$x0 + (($place - $x0 + $site - 1) / $site) * $site}]
          if { $place + $width <= $start } {
            set cost [expr {abs($place + $width / 2 - $x) + 2 * abs($y0 - $y)}]
            if { $best eq {} || $cost < [lindex $best 0] } {
              set best [list $cost $row $place]
            }
          }
        }
        set left [expr {max($left, $end)}]
      }
    }
  }
  return $best
}

# Groups, each cell on the free sites nearest to the group's point
set spare_cells {}
set spare_flops {}
set spare_displacement 0
set group_index 0
foreach site $sites {
  lassign $site x y
  set prefix [format "spare_%03d" $group_index]
  set tie [odb::dbNet_create $block "${prefix}_tie"]
  set members {}
  foreach {role master} $spare_group {
    set library_cell [$db findMaster $master]
    set width [$library_cell getWidth]
    set place [spare_free_place $x $y $width]
    if { $place eq {} } {
      utl::error FLW 821 "ECO: no free sites near ($x, $y) for ${prefix}_$role."
    }
    lassign $place cost row left
    lassign [lindex $row_boxes $row] x0 y0 x1 y1 site_width orient
    set inst [odb::dbInst_create $block $library_cell "${prefix}_$role"]
    $inst setOrient $orient
    $inst setLocation $left $y0
    $inst setPlacementStatus LOCKED
    dict lappend occupied $row [list $left [expr {$left + $width}]]
    set spare_displacement [expr {max($spare_displacement, $cost)}]
    lappend members $inst
    lappend spare_cells $inst
  }
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if { [string match TIELO* $master] } {
      [$inst findITerm L] connect $tie
      continue
    }
    if { [string match SDFH* $master] } {
      [$inst findITerm D] connect $tie
      lappend spare_flops $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie
      }
    }
  }
  incr group_index
}

# Kept from repair and resizing: the gates and their tie nets, not the flops,
# whose scan and clock nets the ECO still wires
foreach inst $spare_cells {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
for {set index 0} {$index < $group_index} {incr index} {
  set_dont_touch [get_nets [format "spare_%03d_tie" $index]]
}

puts "ECO: [llength $sites] spare groups ($dense_sites on the dense grid), [llength $spare_cells] spare cells, farthest [expr {$spare_displacement / $dbu}] um from its group's point"
