# Synthesis of the release 1.1 ECO's patch logic, run from the repository
# root as gatesyn tools/eco_synth.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set platform [setting PLATFORM_DIR build/platform/asap7_m7]
set results [setting ECO_SYNTH_DIR build/eco/patch]
file mkdir $results

set_thread_count [setting NUM_CORES 4]

set libraries $platform/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lsort [glob $libraries/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]]
    }
}

# the block's own rules: plain flops that the ECO turns into scan flops
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRH* DHLx* DLLx*}

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
flow_source $platform/setRC.tcl

read_rtl -top fpn_eco_clipped \
    eco/logic/fpn_eco_stream_in.sv eco/logic/fpn_eco_correction.sv \
    eco/logic/fpn_eco_axil_regs.sv [setting ECO_CLIP_COUNT build/eco/src/rtl/fpn_clip_count.sv] \
    eco/logic/fpn_eco_clipped.sv

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc eco/logic/fpn_eco_clipped.sdc

synthesize -effort high

report_cell_usage -flat > $results/patch_cells.txt
report_checks -path_count 5 > $results/patch_checks.txt
write_netlist -flat -paths $results/fpn_eco_clipped.v
