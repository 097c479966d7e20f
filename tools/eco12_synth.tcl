# Release 1.2 patch logic, mapped to the kinds that a spare group holds
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set platform [setting PLATFORM_DIR build/platform/asap7_m7]
set results [setting ECO_SYNTH_DIR build/eco12/patch]
file mkdir $results

set_thread_count [setting NUM_CORES 4]

foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]]
}

# The kinds that every spare group holds twice, a buffer, which the mapper
# needs, and a plain flop for each
# spare scan flop. The edit may still put a NAND2 on an OAI21 or a NOR2 on an
# AOI21, since a group holds one of each.
set_dont_use {*}
unset_dont_use {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L}

read_lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
flow_source $platform/setRC.tcl

read_rtl -top fpn_eco_revision eco/1.2/logic/fpn_eco_revision.sv

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc eco/1.2/logic/fpn_eco_revision.sdc

synthesize -effort high

report_cell_usage -flat > $results/patch_cells.txt
report_checks -path_count 5 > $results/patch_checks.txt
write_netlist -flat -paths $results/fpn_eco_revision.v
