# Die polygon of a DEF, as horizontal slabs, for the abstract and the timing models

# The die polygon reaches Tcl in different forms between tool versions, so it
# is read from the DEF's own DIEAREA statement. Returns the DEF's units per
# micron and the corners in those units.
proc die_polygon {def} {
  set stream [open $def]
  set units 0
  set corners {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units] } continue
    if { [regexp {^\s*DIEAREA\s+(.*);} $line -> points] } {
      foreach {x y} [regexp -all -inline -- {-?\d+} $points] {
        lappend corners [list $x $y]
      }
      break
    }
    if { [regexp {^\s*(COMPONENTS|NETS)\s} $line] } break
  }
  close $stream
  if { $units == 0 || [llength $corners] < 2 } {
    error "no UNITS and DIEAREA at the head of $def"
  }
  if { [llength $corners] == 2 } {
    lassign $corners low high
    set corners [list $low [list [lindex $low 0] [lindex $high 1]] \
                   $high [list [lindex $high 0] [lindex $low 1]]]
  }
  return [list $units $corners]
}

# Rectangles {x0 y0 x1 y1} that tile a rectilinear polygon, one row of them
# between each pair of neighbouring corner heights.
proc die_slabs {corners} {
  set edges {}
  foreach from $corners to [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $from x0 y0
    lassign $to x1 y1
    if { $x0 == $x1 && $y0 != $y1 } {
      lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } elseif { $x0 != $x1 && $y0 != $y1 } {
      error "the die has an edge that is neither horizontal nor vertical"
    }
  }

  set heights [lsort -integer -unique [lmap corner $corners { lindex $corner 1 }]]
  set slabs {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach edge $edges {
      lassign $edge x low high
      if { $low < $middle && $middle < $high } {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend slabs [list $left $bottom $right $top]
    }
  }
  return $slabs
}

proc slabs_area {slabs units} {
  set area 0.0
  foreach slab $slabs {
    lassign $slab x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  return [expr {$area / $units / $units}]
}
