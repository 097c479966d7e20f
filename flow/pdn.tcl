# Power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Wide M6 and M7 wires come in one width only, so a bundle is a row of them.
# pdngen drops a strap that comes within twice the wide-metal spacing
# (2 x 0.072 um) of another, so the closest pitch on the tracks is 11 tracks.
set wide 0.544
set bundle_pitch 0.704

# Bump columns every 40 um from 20 um, each with a VDD bundle and a VSS bundle
set bump_pitch 40.0
set bump_start 20.0
set m7_per_net 7
set m7_track_offset 0.016
set m7_track_pitch 0.064

# M6 bundles across the columns
set m6_per_net 2
set m6_pitch 16.896
set m6_start 8.448
set m6_track_offset 0.016
set m6_track_pitch 0.064

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 2.700

# The bundle's wires are centred on tracks. add_pdn_stripe places a wire's
# centre at its offset from the core's lower left.
set first [expr {$bump_start - ($m7_per_net - 0.5) * $bundle_pitch}]
set first [expr {$m7_track_offset + round(($first - $m7_track_offset) / $m7_track_pitch) * $m7_track_pitch}]
for {set wire 0} {$wire < 2 * $m7_per_net} {incr wire} {
  set net [expr {$wire < $m7_per_net ? "VDD" : "VSS"}]
  set centre [expr {$first + $wire * $bundle_pitch}]
  add_pdn_stripe -grid core -layer M7 -width $wide -pitch $bump_pitch -nets $net \
    -offset [format %.3f [expr {$centre - $core_x}]]
}

set first [expr {$m6_track_offset + round(($m6_start - $m6_track_offset) / $m6_track_pitch) * $m6_track_pitch}]
for {set wire 0} {$wire < 2 * $m6_per_net} {incr wire} {
  set net [expr {$wire < $m6_per_net ? "VDD" : "VSS"}]
  set centre [expr {$first + $wire * $bundle_pitch}]
  add_pdn_stripe -grid core -layer M6 -width $wide -pitch $m6_pitch -nets $net \
    -offset [format %.3f [expr {$centre - $core_y}]]
}

# Extra M6 in the arm
# The arm's last bump column stands up to 40 um from the notch edge, which is
# then fed from one side only. A VDD and VSS pair between the regular M6
# bundles halves the M6 pitch at the arm's height.
set notch_x [$core xMin]
set lower_top [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] == [$core yMax] } {
    set notch_x [expr {max($notch_x, [$box xMax])}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] > $notch_x } {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  }
}
set arm_bottom [expr {$lower_top / double($dbu)}]
set arm_top [expr {[$core yMax] / double($dbu)}]
set extra_first [expr {$first + ($m6_per_net - 0.5) * $bundle_pitch + $m6_pitch / 2 - $bundle_pitch / 2}]
while { $extra_first - $wide < $arm_bottom } {
  set extra_first [expr {$extra_first + $m6_pitch}]
}
set extra_count [expr {int(($arm_top - $wide - $bundle_pitch - $extra_first) / $m6_pitch) + 1}]
foreach net {VDD VSS} wire {0 1} {
  set centre [expr {$extra_first + $wire * $bundle_pitch}]
  add_pdn_stripe -grid core -layer M6 -width $wide -pitch $m6_pitch -nets $net \
    -offset [format %.3f [expr {$centre - $core_y}]] -number_of_straps $extra_count
}

# Extra M6 below the notch
# The regular bundle nearest the notch's lower edge is cut by it, which
# leaves the top 16 um of the lower body right of the notch without a VSS
# strap on M6. A VDD and VSS pair just below that edge takes its place.
set notch_edge [expr {$lower_top / double($dbu)}]
set regular_below [expr {$first + floor(($notch_edge - $first) / $m6_pitch) * $m6_pitch}]
set edge_first [expr {$regular_below - 2 * $bundle_pitch}]
set edge_first [expr {$m6_track_offset + round(($edge_first - $m6_track_offset) / $m6_track_pitch) * $m6_track_pitch}]
foreach net {VDD VSS} wire {0 1} {
  set centre [expr {$edge_first + $wire * $bundle_pitch}]
  add_pdn_stripe -grid core -layer M6 -width $wide -pitch $m6_pitch -nets $net \
    -offset [format %.3f [expr {$centre - $core_y}]] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array stands 34 nm apart and the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Macros: the M5 straps cross the M4 rails of every macro.
define_pdn_grid -name macros -macro -cells fakeram_256x128 -voltage_domains CORE \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
