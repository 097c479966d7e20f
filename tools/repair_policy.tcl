# Sourced by every layout stage ahead of its libraries (PLATFORM_TCL)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Hold repair pads only the ends that miss the hold margin. By default
# laypnr's repair_timing also pads ends that meet it narrowly, which at
# global route took 4,960 buffers for 392 failing ends, against 569 with
# -hold_missed_only.
if { [info commands repair_timing_padding] eq "" } {
  rename repair_timing repair_timing_padding
  proc repair_timing {args} {
    if { "-recover_power" in $args || ("-setup" in $args && "-hold" ni $args) } {
      return [uplevel 1 [list repair_timing_padding {*}$args]]
    }
    return [uplevel 1 [list repair_timing_padding {*}$args -hold_missed_only]]
  }
}
