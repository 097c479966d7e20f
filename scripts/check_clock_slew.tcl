# Slew at every pin of the clock trees of the routed layout, at one corner in one mode
#
#   DESIGN_DEF=build/.../6_final.def PLATFORM_DIR=build/platform/asap7_m7 CORNER=SS MODE=func \
#     openroad -no_init -exit -threads 1 scripts/check_clock_slew.tcl
#
# CORNER is SS, TT or FF and MODE names an SDC in constraints/. SPEF_OUT
# names the file for the extracted parasitics, which is deleted once read,
# and SPEF a file to read instead of extracting. CHECK_CASE names a script
# that alters the design before the slews are measured (the bad inputs in
# tests/cases).

set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]

set passed 0
set failed 0

proc report {status name detail} {
  global passed failed
  if { $status } {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

proc give_up {detail} {
  report 0 run $detail
  finish
}

proc setting {name} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    give_up "$name is not set"
  }
  return $::env($name)
}

proc grouped {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

set corner [setting CORNER]
set mode [setting MODE]
set platform [setting PLATFORM_DIR]
set design_def [setting DESIGN_DEF]
set sdc [file join $project_dir constraints $mode.sdc]
set where "$corner $mode"

# Clock-path limit
# The limit is read from the clock-tree stage of the flow, so the check
# follows any change there. The flow sets it for the slow corner, and every
# corner is held to it here.
set limit_file [file join $project_dir flow cts_prepare.tcl]
set limits {}
if { [catch {
  set stream [open $limit_file]
  set text [read $stream]
  close $stream
  set limits [regexp -all -inline -line {^\s*set\s+::clock_slew_limit\s+(\S+)\s*$} $text]
} message] } {
  give_up "the clock-path limit could not be read: $message"
}
if { [llength $limits] != 2 || ![string is double -strict [lindex $limits 1]] } {
  give_up "[file tail $limit_file] does not set one clock-path limit (clock_slew_limit)"
}
set limit [lindex $limits 1]

# Liberty of the corner
# The flow's threshold voltages come from its settings. Every group of the
# kit's Liberty must be there for each of them, because a cell without a
# timing model stops the clock and hides the pins behind it.
set flow_config [file join $project_dir flow config.mk]
set vt_list {}
if { [catch {
  set stream [open $flow_config]
  foreach line [split [read $stream] "\n"] {
    regexp {^\s*export\s+ASAP7_USE_VT\s*\??=\s*(.*\S)} $line -> vt_list
  }
  close $stream
} message] } {
  give_up "the flow settings could not be read: $message"
}
if { [llength $vt_list] == 0 } {
  give_up "[file tail $flow_config] names no threshold voltages in ASAP7_USE_VT"
}

set lib_dir [file join $platform lib NLDM]
set lib_files {}
set missing {}
foreach vt $vt_list {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain -directory $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_\[0-9\]*.lib*]
    if { [llength $found] != 1 } {
      lappend missing "$group $vt ([llength $found] files)"
    } else {
      lappend lib_files [lindex $found 0]
    }
  }
}
set sram_lib [file join $lib_dir fakeram_256x128.lib]
if { ![file readable $sram_lib] } {
  lappend missing fakeram_256x128
}
lappend lib_files $sram_lib
if { [llength $missing] > 0 } {
  give_up "Liberty at $corner is missing in $lib_dir: [join $missing {, }]"
}
if { [catch {
  foreach lib $lib_files {
    read_liberty $lib
  }
} message] } {
  give_up "the Liberty at $corner could not be read: $message"
}
if { abs([sta::unit_scale time] - 1e-12) > 1e-15 } {
  give_up "the session's time unit is [sta::unit_scale time] s, not the ps of the flow's limit"
}

# Layout
if { [catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $design_def
} message] } {
  give_up "the design could not be read: $message"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  give_up "no design loaded"
}

# Cells without a timing model
# Fillers, decaps and taps have no Liberty and connect to the supplies only.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set unmodelled {}
dict for {name master} $masters {
  if { [get_lib_cells -quiet */$name] != "" } {
    continue
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      lappend unmodelled $name
      break
    }
  }
}
if { [llength $unmodelled] > 0 } {
  give_up "[llength $unmodelled] cells with signal pins have no Liberty at $corner: [join [lrange $unmodelled 0 9] {, }]"
}

# Constraints
# The port budgets in the SDC take their reference from the routed tree.
if { [catch {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message] } {
  give_up "the constraints of mode $mode could not be read: $message"
}
set clocks [all_clocks]
if { [llength $clocks] == 0 } {
  give_up "mode $mode defines no clock"
}

# Parasitics
# By default OpenRCX extracts the routed DEF with the platform's rules, as
# the flow's final report does, and the timer reads the result back as SPEF,
# because extract_parasitics alone leaves the timer without wire loads. SPEF
# names a file to read instead, such as the flow's 6_final.spef, which the
# router wrote once for all corners.
if { [info exists ::env(SPEF)] && $::env(SPEF) != "" } {
  if { [catch {read_spef $::env(SPEF)} message] } {
    give_up "the parasitics could not be read: $message"
  }
} else {
  set spef [expr {[info exists ::env(SPEF_OUT)] && $::env(SPEF_OUT) != "" ? $::env(SPEF_OUT) : \
                    [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
                       "clock_slew_[pid].spef"]}]
  if { [catch {
    source $platform/setRC.tcl
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  } message] } {
    file delete -force $spef
    give_up "the parasitics could not be extracted and read: $message"
  }
  file delete -force $spef
}

# Bad inputs
# A case alters the design once the parasitics are read, because the
# extraction loses the wires at a pin whose shape a swapped cell has moved.
if { [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) != "" } {
  puts "Case: $::env(CHECK_CASE)"
  if { [catch {source $::env(CHECK_CASE)} message] } {
    give_up "the case could not be applied: $message"
  }
}

# Clock pins
# Every instance pin that the timer puts on a clock network counts: tree
# buffers and inverters, clock gates, delay cells and the clock pins of the
# flops and macros.
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if { [sta::is_clock $pin] } {
    lappend clock_pins $pin
  }
}
if { [llength $clock_pins] == 0 } {
  give_up "no pin of the design is on a clock network in mode $mode"
}
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}

# Parasitics on the clock nets
# The timer lists every driver whose net the SPEF left bare or incomplete.
# Names are compared without their escapes.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
set headers 0
foreach line [split $annotation "\n"] {
  if { [regexp {^Found \d+ (partially )?unannotated drivers} $line] } {
    incr headers
  } elseif { [string match " *" $line] && [string trim $line] != "" } {
    dict set unannotated [string map {\\ ""} [string trim $line]] 1
  }
}
if { $headers != 2 } {
  give_up "the parasitic annotation report did not parse"
}
set bare {}
foreach pin $clock_pins {
  if { [get_property $pin direction] == "output" && [dict exists $unannotated [string map {\\ ""} [get_full_name $pin]]] } {
    lappend bare [get_full_name $pin]
  }
}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    if { [dict exists $unannotated [string map {\\ ""} [get_full_name $source]]] } {
      lappend bare [get_full_name $source]
    }
  }
}
if { [llength $bare] > 0 } {
  give_up "[llength $bare] clock nets have no parasitics, driven by [join [lrange $bare 0 9] {, }]"
}

# Slew by clock
# The ports count too, with the slew that the SDC's driving cell gives them.
proc pin_label {kind pin} {
  if { $kind == "port" } {
    return "port [get_full_name $pin]"
  }
  return "[get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
}

set entries [dict create]
foreach clock $clocks {
  dict set entries [get_name $clock] {}
  foreach source [get_property $clock sources] {
    dict lappend entries [get_name $clock] [list port $source [get_property $source slew_max]]
  }
}
foreach pin $clock_pins {
  set kind [expr {[dict exists $sinks [get_full_name $pin]] ? "sink" : "tree"}]
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    dict lappend entries [get_name $clock] [list $kind $pin $slew]
  }
}

dict for {name items} $entries {
  if { [llength [lsearch -all -index 0 -exact $items port]] == [llength $items] } {
    report 0 "$name $where" "no instance pin on its tree"
    continue
  }
  set items [lsort -real -decreasing -index 2 $items]
  set over {}
  foreach item $items {
    lassign $item kind pin slew
    if { $slew > $limit } {
      lappend over [format "%s %.2f ps" [pin_label $kind $pin] $slew]
    }
  }
  set sink_count [llength [lsearch -all -index 0 -exact $items sink]]
  lassign [lindex $items 0] kind pin slew
  set summary [format "%s pins (%s register and macro clock pins), worst %.2f ps at %s" \
                 [grouped [llength $items]] [grouped $sink_count] $slew [pin_label $kind $pin]]
  if { [llength $over] == 0 } {
    report 1 "$name $where" "$summary, limit $limit ps"
  } else {
    report 0 "$name $where" "[llength $over] pins over $limit ps: [join [lrange $over 0 4] {, }]; $summary"
  }
}

# Registers reached
# A register or macro clock pin outside every tree would escape the count.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if { ![sta::is_clock $pin] } {
    lappend unclocked [get_full_name $pin]
  }
}
report [expr {[dict size $sinks] > 0 && [llength $unclocked] == 0}] "registers $where" \
  [expr {[llength $unclocked] == 0 ? "[grouped [dict size $sinks]] register and macro clock pins, each on a clock tree" : \
     "[llength $unclocked] of [grouped [dict size $sinks]] register and macro clock pins carry no clock: [join [lrange $unclocked 0 9] {, }]"}]

finish
