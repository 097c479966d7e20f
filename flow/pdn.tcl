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
set core_right [expr {[$core xMax] / double($dbu)}]

# Notch corner from the rows: the arm's rows end at its inner edge, and the
# lower body's rows right of it end at its lower edge.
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
set notch_x [expr {$notch_x / double($dbu)}]
set notch_edge [expr {$lower_top / double($dbu)}]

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

# M5 pairs
# M5 has no track limit, so it carries much of the vertical current beside
# M7 and feeds the macros' M4 rails from close by.
set m5_width 0.408
set m5_spacing 0.072
set m5_pitch 2.688
set m5_offset 2.700
set m5_pair [expr {2 * $m5_width + $m5_spacing}]

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset

# Extra M5 of one net
# Two spans lie far from their own net's bumps. Right of x = 370 um the VDD
# sites at y = 180 um fall in the notch, so VDD comes from y = 100 and
# 140 um only. Over the first 38 um right of the notch's inner edge the
# nearest VSS sites are at y = 60 um in the bundle there and 40 um away to
# the sides. One strap of the net between each pair of the span evens the
# drop out with the rest of the lower body.
set extra_width 0.6
set last_column [expr {$bump_start + floor(($core_right - $bump_start) / $bump_pitch) * $bump_pitch}]
set extra_spans [list VDD [expr {$last_column - 50.0}] $core_right \
                      VSS $notch_x [expr {$notch_x + 38.0}]]
foreach {net from to} $extra_spans {
  set first_pair [expr {ceil(($from - $core_x - $m5_offset) / $m5_pitch)}]
  set offset [expr {$m5_offset + $first_pair * $m5_pitch + $m5_pair + ($m5_pitch - $m5_pair - $extra_width) / 2}]
  set count [expr {int(($to - $core_x - $offset - $extra_width) / $m5_pitch) + 1}]
  add_pdn_stripe -grid core -layer M5 -width $extra_width -pitch $m5_pitch -nets $net \
    -offset [format %.3f $offset] -number_of_straps $count
}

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

# Extra M6 under the notch
# The lower body right of the notch has no bump sites above y = 140 um, and
# its macros draw most of the block's power. A VDD and VSS pair halfway
# between the regular bundles in the three intervals below the notch halves
# the M6 pitch there. The arm needs no such pairs now that M5 is wide.
set halfway_count 3
set halfway_first [expr {$first + ($m6_per_net - 0.5) * $bundle_pitch + $m6_pitch / 2 - $bundle_pitch / 2}]
while { $halfway_first + $halfway_count * $m6_pitch < $notch_edge } {
  set halfway_first [expr {$halfway_first + $m6_pitch}]
}
set halfway_first [expr {$halfway_first - $m6_pitch}]
foreach net {VDD VSS} wire {0 1} {
  set centre [expr {$halfway_first - ($halfway_count - 1) * $m6_pitch + $wire * $bundle_pitch}]
  add_pdn_stripe -grid core -layer M6 -width $wide -pitch $m6_pitch -nets $net \
    -offset [format %.3f [expr {$centre - $core_y}]] -number_of_straps $halfway_count
}

# Extra M6 below the notch
# The regular bundle nearest the notch's lower edge is cut by it, which
# leaves the top 16 um of the lower body right of the notch without a VSS
# strap on M6. A VDD and VSS pair just below that edge takes its place.
set regular_below [expr {$first + floor(($notch_edge - $first) / $m6_pitch) * $m6_pitch}]
set edge_first [expr {$regular_below - 2 * $bundle_pitch}]
set edge_first [expr {$m6_track_offset + round(($edge_first - $m6_track_offset) / $m6_track_pitch) * $m6_track_pitch}]
foreach net {VDD VSS} wire {0 1} {
  set centre [expr {$edge_first + $wire * $bundle_pitch}]
  add_pdn_stripe -grid core -layer M6 -width $wide -pitch $m6_pitch -nets $net \
    -offset [format %.3f [expr {$centre - $core_y}]] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
# Two columns of cuts from the rails to M5 leave the M3 and M4 tracks under
# the wide straps free for signals.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array stands 34 nm apart and the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Macros: the M5 straps cross the M4 rails of every macro.
define_pdn_grid -name macros -macro -cells fakeram_256x128 -voltage_domains CORE \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
