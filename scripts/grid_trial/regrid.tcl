# Grid trial: a routed database with its supply wiring rebuilt by another grid script
#
#   BASE_ODB=final.odb GRID_TCL=flow/pdn.tcl OUT_ODB=trial.odb openroad -no_init -exit regrid.tcl

read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# Signal wires and the old supply wiring and pins go, so that the grid
# script sees the same free layers as at the floorplan.
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && $wire ne "" } {
    odb::dbWire_destroy $wire
  }
}

source $::env(GRID_TCL)
pdngen
write_db $::env(OUT_ODB)
