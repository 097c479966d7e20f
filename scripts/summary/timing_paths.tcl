# Worst paths of the routed layout by group, at one corner in one mode
#
#   DESIGN_DEF=.../6_final.def PLATFORM_DIR=build/platform/asap7_m7 LIB_FILES="..." \
#     SPEF=build/signoff/release/parasitics/SS.spef MODE=func CORNER=SS \
#     openroad -no_init -exit scripts/summary/timing_paths.tcl
#
# Prints one line a path: check, group, slack in ps, startpoint, endpoint.
# The groups are port inputs, port outputs, paths into and out of the SRAMs,
# register to register, and the paths from each clock to the other.

source [file join [file dirname [info script]] .. views load.tcl]
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. constraints $::env(MODE).sdc]
set_propagated_clock [all_clocks]

set shown 3
if { [info exists ::env(PATHS)] } {
  set shown $::env(PATHS)
}

# Groups
set macros [get_cells -filter "ref_name == fakeram_256x128" *]
if { [llength $macros] == 0 } {
  error "the layout has no SRAM"
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set registers [all_registers -cells]
set register_data [all_registers -data_pins]
set groups [list \
  inputs  [list -from [all_inputs]] \
  outputs [list -to [all_outputs]] \
  sram_in [list -to $macro_inputs] \
  sram_out [list -from $macros] \
  registers [list -from $registers -to $register_data] \
  clk_to_s_axil_aclk [list -from [get_clocks clk] -to [get_clocks s_axil_aclk]] \
  s_axil_aclk_to_clk [list -from [get_clocks s_axil_aclk] -to [get_clocks clk]]]

puts [format "registers %d, SRAMs %d, SRAM input pins %d" [llength $registers] [llength $macros] [llength $macro_inputs]]
puts [format "summary %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $::env(MODE) $::env(CORNER) \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]

foreach {check delay} {setup max hold min} {
  foreach {group arguments} $groups {
    set paths [find_timing_paths -path_delay $delay {*}$arguments -group_path_count $shown \
                 -endpoint_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      puts "path $check $group none"
      continue
    }
    foreach path [lrange $paths 0 [expr {$shown - 1}]] {
      puts [format "path %s %s %.1f %s %s" $check $group [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
