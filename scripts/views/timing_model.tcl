# Liberty timing model of the block for one mode and corner
#
#   DESIGN_DEF=.../6_final.def PLATFORM_DIR=build/platform/asap7_m7 LIB_FILES="..." \
#     SPEF=build/views/dasyure_fpn_SS.spef SDC=build/views/work/func.sdc \
#     LIBRARY=dasyure_fpn_func_SS LIB_OUT=build/views/dasyure_fpn_func_SS.lib \
#     openroad -no_init -exit scripts/views/timing_model.tcl
#
# One corner a session, because with several corners loaded the fast model
# gets the slow corner's clock-to-output times.

source [file join [file dirname [info script]] outline.tcl]

# Layout and its parasitics
source [file join [file dirname [info script]] load.tcl]
read_spef $::env(SPEF)

# Constraints
# The SDC is the mode's own without set_driving_cell, because the model
# would count the clock port's driver into every arc. The port budgets
# count from the routed clock tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Model
set lib_out $::env(LIB_OUT)
write_timing_model -library_name $::env(LIBRARY) -cell_name dasyure_fpn $lib_out.full

# Area of the L
# The model's area is that of the cells inside. The top wants the footprint,
# which is the L without the notch.
lassign [die_polygon $::env(DESIGN_DEF)] units corners
set area [slabs_area [die_slabs $corners] $units]
set stream [open $lib_out.full]
set text [read $stream]
close $stream
set count [regsub {(\n\s*cell\s*\(\s*"?dasyure_fpn"?\s*\)\s*\{\s*\n\s*area\s*:\s*)[0-9.eE+-]+} $text \
             [format {\1%.3f} $area] text]
if { $count != 1 } {
  error "the model has no area line in its cell group"
}
set stream [open $lib_out w]
puts -nonewline $stream $text
close $stream
file delete $lib_out.full
puts [format "area: %.3f um2" $area]
