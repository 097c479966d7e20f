# Parasitics of the routed DEF at one corner
#
#   DESIGN_DEF=.../6_final.def PLATFORM_DIR=build/platform/asap7_m7 CORNER=SS LIB_FILES="..." \
#     SPEF_OUT=build/views/dasyure_fpn_SS.spef openroad -no_init -exit scripts/views/parasitics.tcl
#
# The extraction is OpenROAD's with the kit's rules and the via resistances
# of setRC.tcl, which is how sign-off extracts the layout, so that the
# views and the port budgets' reference pins agree with sign-off. The
# Liberty is read only because set_layer_rc needs its units.

source [file join [file dirname [info script]] load.tcl]
source $platform/setRC.tcl

# Extraction
# The kit has one set of extraction rules, so every corner takes model 0.
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
