# Share of the M6 and M7 routing tracks that the power grid takes
#
#   DESIGN_DEF=build/.../2_floorplan.def PLATFORM_DIR=build/platform/asap7_m7 \
#     openroad -no_init -exit scripts/grid_tracks.tcl
#
# A track counts as taken wherever a minimum-width signal wire on it would
# break the spacing rule to a supply wire, with the spacing that the supply
# wire's width sets. Track length is counted inside the L-shaped die.
# SHARE_LAYERS names more layers whose share is printed without a limit.
# CHECK_CASE names a script that alters the design first (the bad inputs in
# tests/cases).

set limits {M6 20.0 M7 25.0}
set layer_limits $limits
if { [info exists ::env(SHARE_LAYERS)] } {
  foreach name $::env(SHARE_LAYERS) {
    if { ![dict exists $limits $name] } {
      lappend layer_limits $name none
    }
  }
}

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

if { [catch {
  if { [info exists ::env(DESIGN_ODB)] && $::env(DESIGN_ODB) != "" } {
    read_db $::env(DESIGN_ODB)
  } elseif { [info exists ::env(DESIGN_DEF)] && $::env(DESIGN_DEF) != "" } {
    if { ![info exists ::env(PLATFORM_DIR)] } {
      error "PLATFORM_DIR is not set"
    }
    foreach lef [concat [glob $::env(PLATFORM_DIR)/lef/*tech*.lef] \
                   [lsort [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef]] \
                   [list $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef]] {
      read_lef $lef
    }
    read_def $::env(DESIGN_DEF)
  } else {
    error "neither DESIGN_DEF nor DESIGN_ODB is set"
  }
} message] } {
  report 0 run "the design could not be read: $message"
  finish
}

if { [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) != "" } {
  puts "Case: $::env(CHECK_CASE)"
  if { [catch {source $::env(CHECK_CASE)} message] } {
    report 0 run "the case could not be applied: $message"
    finish
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The L: a vertical track above the notch's lower edge ends there, and so
# does a horizontal one right of the notch's inner edge.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set vertices {}
if { [string match "_*_p_std__vector*" $points] } {
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend vertices [list [$point x] [$point y]]
  }
} else {
  set vertices $points
}
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach vertex $vertices {
  lassign $vertex x y
  if { $x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax] } {
    set notch_x $x
    set notch_y $y
  }
}
if { $notch_x == [$die xMax] } {
  report 0 run "the die has no notch"
  finish
}

proc merged_length {intervals lo hi} {
  set total 0
  set end $lo
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval from to
    set from [expr {max($from, $end)}]
    set to [expr {min($to, $hi)}]
    if { $to > $from } {
      set total [expr {$total + $to - $from}]
      set end $to
    }
  }
  return $total
}

foreach {layer_name limit} $layer_limits {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $layer == "NULL" || $grid == "NULL" } {
    report 0 $layer_name "no layer or no track grid"
    continue
  }
  set vertical [expr {[$layer getDirection] == "VERTICAL"}]
  # Tracks of every pattern on the layer (M2 has several), in order
  set tracks {}
  if { $vertical } {
    set patterns [$grid getNumGridPatternsX]
  } else {
    set patterns [$grid getNumGridPatternsY]
  }
  for {set pattern 0} {$pattern < $patterns} {incr pattern} {
    if { $vertical } {
      lassign [$grid getGridPatternX $pattern] origin pattern_count step
    } else {
      lassign [$grid getGridPatternY $pattern] origin pattern_count step
    }
    for {set k 0} {$k < $pattern_count} {incr k} {
      lappend tracks [expr {$origin + $k * $step}]
    }
  }
  set tracks [lsort -integer -unique $tracks]
  set count [llength $tracks]
  set track_width [$layer getWidth]

  # Supply wires on the layer, widened by the keep-out each one sets
  set blocked [dict create]
  set wires 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] != $layer } {
          continue
        }
        incr wires
        set width [expr {min([$box getDX], [$box getDY])}]
        set length [expr {max([$box getDX], [$box getDY])}]
        set keep [expr {[$layer findV55Spacing $width $length] + $track_width / 2}]
        if { $vertical } {
          set across_lo [expr {[$box xMin] - $keep}]
          set across_hi [expr {[$box xMax] + $keep}]
          set along [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
        } else {
          set across_lo [expr {[$box yMin] - $keep}]
          set across_hi [expr {[$box yMax] + $keep}]
          set along [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
        }
        set first [lsearch -sorted -integer -bisect $tracks $across_lo]
        for {set k [expr {max(0, $first)}]} {$k < $count} {incr k} {
          set track [lindex $tracks $k]
          if { $track >= $across_hi } {
            break
          }
          if { $track > $across_lo } {
            dict lappend blocked $k $along
          }
        }
      }
    }
  }

  set total 0.0
  set taken 0.0
  for {set k 0} {$k < $count} {incr k} {
    set track [lindex $tracks $k]
    if { $vertical } {
      set lo [$die yMin]
      set hi [expr {$track < $notch_x ? [$die yMax] : $notch_y}]
    } else {
      set lo [$die xMin]
      set hi [expr {$track < $notch_y ? [$die xMax] : $notch_x}]
    }
    set total [expr {$total + $hi - $lo}]
    if { [dict exists $blocked $k] } {
      set taken [expr {$taken + [merged_length [dict get $blocked $k] $lo $hi]}]
    }
  }
  set share [expr {100.0 * $taken / $total}]
  set figures [format "%.1f%% of the track length (%.0f of %.0f um, %d tracks, %d supply wires)" \
                 $share [expr {$taken / $dbu}] [expr {$total / $dbu}] $count $wires]
  if { $limit == "none" } {
    puts "SHARE $layer_name: $figures"
  } else {
    report [expr {$wires > 0 && $share <= $limit}] $layer_name \
      [format "%s; the specification allows %.0f%%" $figures $limit]
  }
}

finish
