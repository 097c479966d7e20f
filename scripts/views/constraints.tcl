# Stand-alone constraints of one mode at one corner, written by the timer from the routed layout
#
#   DESIGN_DEF=.../6_final.def PLATFORM_DIR=build/platform/asap7_m7 CORNER=SS LIB_FILES="..." \
#     SPEF=build/views/dasyure_fpn_SS.spef SDC=constraints/func.sdc \
#     SDC_OUT=build/views/dasyure_fpn_func_SS.sdc openroad -no_init -exit scripts/views/constraints.tcl
#
# The mode's SDC places its port budgets at the register nearest the mean
# clock arrival, with a procedure that the chip team does not have. Once it
# has run on the routed layout, every budget is a plain value against that
# register's clock pin, so the timer writes the mode out again with no
# procedure and no file outside the block. The register is chosen at each
# corner in a session of its own, as sign-off times each corner alone.

# Layout and its parasitics
source [file join [file dirname [info script]] load.tcl]
read_spef $::env(SPEF)

# Constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Stand-alone copy
# The writer's own head names the tool and the Liberty files it read, and
# set_driving_cell names the corner's library. Both are left out, because
# the cell's name alone finds the driver at any corner.
set sdc_out $::env(SDC_OUT)
write_sdc -no_timestamp -digits 4 $sdc_out.full

set stream [open $sdc_out.full]
set lines {}
while { [gets $stream line] >= 0 } {
  if { [regexp {^# (generated-by|libraries):} $line] } {
    continue
  }
  if { [string match "set_driving_cell *" $line] } {
    regsub { -library \S+} $line {} line
  }
  lappend lines $line
}
close $stream
file delete $sdc_out.full

set mode [file rootname [file tail $::env(SDC)]]
set text "# dasyure_fpn, mode $mode at $::env(CORNER) (ps, fF), written by the timer from the routed layout\n"
append text [join $lines "\n"] "\n"
set stream [open $sdc_out w]
puts -nonewline $stream $text
close $stream
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
puts "references: [llength $references]"
foreach reference $references {
  puts "  $reference"
}
