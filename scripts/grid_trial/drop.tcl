# Grid trial: static drop of one supply net fed at the bump sites
#
#   TRIAL_ODB=trial.odb POWERS_TCL=powers.tcl SOURCES_TCL=sources.tcl NET=VSS \
#     VOLTAGE_CSV=VSS.csv openroad -no_init -exit drop.tcl
#
# Instance powers come from the sign-off power report of a layout
# (powers.py), and the feeds from the bump list (sources.py). The result is
# an estimate for comparing grids; the sign-off command measures the drop.

read_db $::env(TRIAL_ODB)
source $::env(POWERS_TCL)
source $::env(SOURCES_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet and via resistances of the kit's extraction rules
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2
                      M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [dict exists $::trial_watts $name] } {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::trial_watts $name]
  }
}

# The net is fed only at its bump sites: one pin with a box at each.
set net [$block findNet $::env(NET)]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if { $port eq "" } {
  set port [odb::dbBTerm_create $net bumps]
}
set pin [odb::dbBPin_create $port]
set m7 [$tech findLayer M7]
set half [expr {round(0.272 * $dbu)}]
foreach site [dict get $::trial_sources $::env(NET)] {
  lassign $site x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $pin $m7 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $::env(NET) -voltage_file $::env(VOLTAGE_CSV)
