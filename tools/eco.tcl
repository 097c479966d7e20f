# Release 1.1 ECO on the 1.0 routed database, in laypnr

set platform $::env(PLATFORM_DIR)
set start $::env(ECO_FROM)
set results $::env(ECO_RESULTS)
set rules $platform/rcx_patterns.rules

# both corners, as the flow's stages load them
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $start/6_final.odb
read_sdc $start/6_final.sdc
source $platform/setRC.tcl

# fillers out, and the incremental session opened before the edits
source scripts/eco/fillers.tcl
eco_fillers_remove
follow_edits

# edits
source scripts/eco/clipped.tcl
source scripts/eco/place_near.tcl
eco_place_near $eco_cells
set eco_cells [concat $eco_cells $tap_cells]
source scripts/eco/spares.tcl
source scripts/eco/scan_clock.tcl

# place, route and extract the changed cells and nets
set edits [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
puts "ECO edits: $edits"
write_db $results/5_eco_edits.odb

# Repair on extracted wires. Only ends that miss get buffers, which after the
# edits are the changed paths and those on leaves that gained sinks.
repair_routed_timing -setup_margin 5 -hold_margin $::env(ECO_HOLD_MARGIN) \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $rules]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}

# fillers back, saved as the flow's fill stage of this variant
eco_fillers_restore $::env(FILL_CELLS)
write_db $results/6_1_fill.odb
