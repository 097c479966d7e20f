# Hold slack by endpoint class, and hold buffers by the pin they protect
#
#   HOLD_DB=.../6_final.odb HOLD_OUT=DIR [HOLD_STAGE=cts] PLATFORM_DIR=... \
#     <OpenROAD-compatible tool> -exit scripts/hold_report.tcl
#
# HOLD_STAGE=cts builds the clock tree on a placed database first, as the
# flow does, and repairs nothing, so that the slacks are those of the
# design before any hold repair, and HOLD_HOOK names a script that runs on
# the tree before timing (the stitch after the tree). A routed database is
# extracted; a placed one takes placement estimates. Timing is read at the
# fast corner in the functional mode, with no margin beyond the
# constraints' own.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out_dir $::env(HOLD_OUT)
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "final"}]
file mkdir $out_dir

# Libraries and design
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
    if { [llength $lib] != 1 } {
      puts "FAIL run: no single fast $group $vt library in $lib_dir"
      exit 1
    }
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(HOLD_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The port delays count from the clock's mean arrival at the registers, so
# a routed design's wires are read before the constraints.
if { $stage ne "cts" } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_dir/extracted.spef
  read_spef $out_dir/extracted.spef
  set ::clock_tree_built 1
}
read_sdc $project_dir/constraints/func.sdc

# Clock tree as the flow builds it
if { $stage eq "cts" } {
  set ::env(DESIGN_DIR) $project_dir/flow
  source $project_dir/flow/cts_prepare.tcl
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
  set ::clock_tree_built 1
  read_sdc $project_dir/constraints/func.sdc
  if { [info exists ::env(HOLD_HOOK)] } {
    source $::env(HOLD_HOOK)
  }
}
set_propagated_clock [all_clocks]
if { $stage eq "cts" } {
  estimate_parasitics -placement
}

# Every endpoint's hold slack, one line each
report_checks -path_delay min -format end -group_path_count 1000000 \
  -endpoint_path_count 1 > $out_dir/hold_ends.txt
report_worst_slack -min

# Hold buffers: follow each one's fanout through further hold buffers to the
# pins it protects
set block [ord::get_db_block]
set table [open $out_dir/hold_buffers.tsv w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match hold* $name] } {
    continue
  }
  set ends {}
  set queue [list $inst]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set load_inst [$load getInst]
        set load_name [$load_inst getName]
        if { [string match hold* $load_name] } {
          if { ![dict exists $seen $load_name] } {
            dict set seen $load_name 1
            lappend queue $load_inst
          }
        } else {
          lappend ends "$load_name/[[$load getMTerm] getName]:[[$load_inst getMaster] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend ends "port:[$bterm getName]"
      }
    }
  }
  puts $table "$name\t[[$inst getMaster] getName]\t[join $ends { }]"
}
close $table
puts "hold report written to $out_dir"
