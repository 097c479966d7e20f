# Abstract LEF of the block and its netlist with supplies, from the routed DEF
#
#   DESIGN_DEF=.../6_final.def PLATFORM_DIR=build/platform/asap7_m7 \
#     LEF_OUT=build/views/dasyure_fpn.lef NETLIST_OUT=build/views/dasyure_fpn.pg.v \
#     openroad -no_init -exit scripts/views/abstract.tcl

source [file join [file dirname [info script]] outline.tcl]

# Layout
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Netlist with supplies
# Every instance stays, taps, fillers and decaps too, so that the netlist
# matches the GDS for a comparison at the top.
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)

# Supply pins on the top layer only
# The grid also leaves pin shapes at the die edge on M1, M2 and M6, where
# the top must not connect. The bumps land on the M7 bundles.
set top_layer M7
if { [info exists ::env(TOP_LAYER)] } {
  set top_layer $::env(TOP_LAYER)
}
set pin_layer [$tech findLayer $top_layer]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "the layout has no $name pin"
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] == $top_layer } {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if { [llength $shapes] == 0 } {
    error "$name has no pin shape on $top_layer"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    odb::dbBox_create $bpin $pin_layer {*}$shape
  }
  $bpin setPlacementStatus FIRM
  puts "$name: [llength $shapes] pin shapes on $top_layer"
}

# Abstract
set lef_out $::env(LEF_OUT)
write_abstract_lef -bloat_occupied_layers $lef_out.full

# Obstructions over the L
# The abstract writer covers the whole bounding box, notch included, on every
# layer. The notch belongs to the neighbouring block, so the obstructions are
# written again as slabs of the die polygon, on M1 to the top layer only.
lassign [die_polygon $::env(DESIGN_DEF)] units corners
if { $units != $dbu } {
  error "the DEF has $units units a micron and the technology $dbu"
}
set slabs [die_slabs $corners]
set area [slabs_area $slabs $units]

set obstruction_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] >= 1
       && [$layer getRoutingLevel] <= [$pin_layer getRoutingLevel] } {
    lappend obstruction_layers [$layer getName]
  }
}

set obstructions [list "  OBS"]
foreach layer $obstruction_layers {
  lappend obstructions "    LAYER $layer ;"
  foreach slab $slabs {
    lappend obstructions [format "      RECT %.3f %.3f %.3f %.3f ;" \
      {*}[lmap value $slab { expr {double($value) / $dbu} }]]
  }
}
lappend obstructions "  END"

set stream [open $lef_out.full]
set lines [split [read $stream] "\n"]
close $stream
set result {}
set replaced 0
set skipping 0
foreach line $lines {
  if { $skipping } {
    if { [string trim $line] == "END" } {
      set skipping 0
    }
  } elseif { [string trim $line] == "OBS" } {
    set skipping 1
    lappend result {*}$obstructions
    incr replaced
  } else {
    lappend result $line
  }
}
if { $replaced != 1 } {
  error "the abstract has $replaced OBS sections, not one"
}
set stream [open $lef_out w]
puts -nonewline $stream [join $result "\n"]
close $stream
file delete $lef_out.full

puts [format "outline: %d slabs, %.3f um2 in the L, obstructions on %s" \
  [llength $slabs] $area [join $obstruction_layers " "]]
