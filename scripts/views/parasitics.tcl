# Parasitics of the routed DEF at one corner, extracted as the flow's final report does
#
#   DESIGN_DEF=.../6_final.def PLATFORM_DIR=build/platform/asap7_m7 CORNER=SS LIB_FILES="..." \
#     SDC=build/views/work/func.sdc SPEF_OUT=build/views/dasyure_fpn_SS.spef \
#     openroad -no_init -exit scripts/views/parasitics.tcl
#
# The extraction runs with the corner's Liberty and the constraints loaded,
# as in the flow's final report. Without them the wires came out with about
# 40% less resistance than in the flow's 6_final.spef.

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Extraction
# The kit has one set of extraction rules, so every corner takes model 0.
# setRC.tcl gives the via and wire resistances that the rules leave out.
set model_index 0
if { [info exists ::env(RC_MODEL_INDEX)] } {
  set model_index $::env(RC_MODEL_INDEX)
}
source $platform/setRC.tcl
define_process_corner -ext_model_index $model_index $::env(CORNER)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
