# Start places of new cells, between their drivers and loads

proc eco_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Old pins weigh four times as much, so that a tap's first gate stays beside
# the register it reads and does not load it with a long wire.
proc eco_place_near {insts {rounds 20} {old_weight 4}} {
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] 1
  }

  # old pins of every net that a new cell touches
  set anchors [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set name [$net getName]
      if { [dict exists $anchors $name] } {
        continue
      }
      set points {}
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if { ![dict exists $new [$owner getName]] } {
          lappend points [eco_inst_centre $owner]
        }
      }
      dict set anchors $name $points
    }
  }

  # rounds: old anchors fixed, new cells at their nets' means
  set places [dict create]
  foreach inst $insts {
    dict set places [$inst getName] {}
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set next [dict create]
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        foreach point [dict get $anchors [$net getName]] {
          set sum_x [expr {$sum_x + $old_weight * [lindex $point 0]}]
          set sum_y [expr {$sum_y + $old_weight * [lindex $point 1]}]
          incr count $old_weight
        }
        foreach other [$net getITerms] {
          set owner [[$other getInst] getName]
          if { $owner ne [$inst getName] && [dict exists $places $owner] && [dict get $places $owner] ne {} } {
            lassign [dict get $places $owner] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
      }
      if { $count > 0 } {
        dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      } else {
        dict set next [$inst getName] [dict get $places [$inst getName]]
      }
    }
    set places $next
  }

  set unplaced 0
  foreach inst $insts {
    set place [dict get $places [$inst getName]]
    if { $place eq {} } {
      incr unplaced
      continue
    }
    lassign $place x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
  }
  if { $unplaced > 0 } {
    utl::error FLW 810 "ECO: $unplaced new cells have no connection to place them by."
  }
}
