# Fillers around the ECO

proc eco_fillers_remove {} {
  set block [ord::get_db_block]
  set ::eco_fillers {}
  set ::eco_locked {}
  set ::eco_start_cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_SPACER" } {
      lappend ::eco_fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    } else {
      dict set ::eco_start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
      # Start cells are locked so that placement and repair move none of them.
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend ::eco_locked $inst
      }
    }
  }
  foreach record $::eco_fillers {
    odb::dbInst_destroy [$block findInst [lindex $record 0]]
  }
  puts "ECO: [llength $::eco_fillers] fillers taken out"
}

proc eco_fillers_restore {fill_masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }

  # cells that are new, resized or moved, by row
  set changed [dict create]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_SPACER" } {
      continue
    }
    set name [$inst getName]
    if { [dict exists $::eco_start_cells $name] && \
         [dict get $::eco_start_cells $name] eq [list [$master getName] {*}[$inst getLocation]] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend changed [$box yMin] [list [$box xMin] [$box xMax]]
    incr count
  }

  set kept 0
  set dropped {}
  foreach record $::eco_fillers {
    lassign $record name master x y orient
    set library_cell [$db findMaster $master]
    set x1 [expr {$x + [$library_cell getWidth]}]
    set covered 0
    # Every cell is one row high, so a filler is checked against its own row only.
    if { [dict exists $changed $y] } {
      foreach span [dict get $changed $y] {
        lassign $span cx0 cx1
        if { $cx0 < $x1 && $cx1 > $x } {
          set covered 1
          break
        }
      }
    }
    if { $covered } {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create $block $library_cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }

  filler_placement -prefix ECO_FILL_ $fill_masters
  global_connect

  set ::eco_fillers_dropped $dropped
  puts "ECO: $count cells new, resized or moved; $kept fillers put back, [llength $dropped] left out under them"
}
