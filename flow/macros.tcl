# Macro tiers and pin channels

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set master_name fakeram_256x128

# Pin channel between facing macros, first estimate
set channel 14.0

proc mp_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc mp_snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc mp_snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Core shape from the rows
set core_left 1e9
set core_right -1e9
set core_bottom 1e9
set arm_top -1e9
set arm_right -1e9
set lower_top -1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_left [expr {min($core_left, [mp_um [$box xMin]])}]
  set core_right [expr {max($core_right, [mp_um [$box xMax]])}]
  set core_bottom [expr {min($core_bottom, [mp_um [$box yMin]])}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [mp_um [$box xMax]] > $core_right - 1e-3 } {
    set lower_top [expr {max($lower_top, [mp_um [$box yMax]])}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [mp_um [$box yMin]] >= $lower_top - 1e-3 } {
    set arm_top [expr {max($arm_top, [mp_um [$box yMax]])}]
    set arm_right [expr {max($arm_right, [mp_um [$box xMax]])}]
  }
}

# Grids
# Macro origins sit on the M4 pitch, which puts the macro's M4 pins on
# tracks, and on the site grid across.
set master [[ord::get_db] findMaster $master_name]
if { $master == "NULL" } {
  utl::error FLW 710 "Master $master_name is not loaded."
}
set macro_width [mp_um [$master getWidth]]
set macro_height [mp_um [$master getHeight]]
set grid_y [mp_um [[$tech findLayer M4] getPitch]]
set grid_x [mp_um [[[lindex [$block getRows] 0] getSite] getWidth]]

# Pair: MY macro, channel, R0 macro, so both pin edges face the channel.
# Pairs stand back to back, with the wide-metal spacing between the M4
# obstructions of neighbouring macros and the next one on a site. The router
# marks a narrower sliver.
set back_gap [mp_um [[$tech findLayer M4] findV55Spacing [$master getWidth] 0]]
set facing_offset [mp_snap_up [expr {$macro_width + $channel}] $grid_x]
set pair_width [expr {$facing_offset + $macro_width}]
set pair_pitch [mp_snap_up [expr {$pair_width + $back_gap}] $grid_x]
set channel [expr {$facing_offset - $macro_width}]

proc mp_group_width {pairs pair_pitch pair_width} {
  return [expr {($pairs - 1) * $pair_pitch + $pair_width}]
}
foreach pairs {2 4 5} {
  set group_width($pairs) [mp_group_width $pairs $pair_pitch $pair_width]
}

# Tiers
set tier_y(1) [mp_snap_up $core_bottom $grid_y]
set tier_y(2) [mp_snap_down [expr {$lower_top - $macro_height}] $grid_y]
set tier_y(3) [mp_snap_down [expr {$arm_top - $macro_height}] $grid_y]
set tier_gap [expr {$tier_y(2) - $tier_y(1) - $macro_height}]
set band [expr {$tier_y(3) - $lower_top}]

# Columns: statistics at the left edge, line buffer at the right edge,
# offsets centred in the arm
set statistics_x [mp_snap_up $core_left $grid_x]
set line_buffer_x [mp_snap_down [expr {$core_right - $group_width(5)}] $grid_x]
set offset_x [mp_snap_down [expr {$core_left + ($arm_right - $core_left - $group_width(4)) / 2.0}] $grid_x]
set middle_width [expr {$line_buffer_x - $statistics_x - $group_width(2)}]

puts [format "Macro fit: channel %.3f, pair pitch %.3f, tiers at %.3f %.3f %.3f um" \
  $channel $pair_pitch $tier_y(1) $tier_y(2) $tier_y(3)]
puts [format "Macro fit: lower body %.3f um high holds two tiers of %.3f with %.3f between them" \
  [expr {$lower_top - $core_bottom}] $macro_height $tier_gap]
puts [format "Macro fit: correction band %.3f um under the arm tier" $band]
puts [format "Macro fit: statistics %.3f wide, middle column %.3f, line buffer %.3f from %.3f to %.3f" \
  $group_width(2) $middle_width $group_width(5) $line_buffer_x \
  [expr {$line_buffer_x + $group_width(5)}]]
puts [format "Macro fit: arm %.3f wide holds %.3f of macros from %.3f" \
  [expr {$arm_right - $core_left}] $group_width(4) $offset_x]

set misfits {}
if { $tier_gap < 0 } {
  lappend misfits [format "two tiers need %.3f um, the lower body has %.3f" \
    [expr {2 * $macro_height}] [expr {$lower_top - $core_bottom}]]
}
if { $band < 0 } {
  lappend misfits [format "the arm tier overlaps the lower body by %.3f um" [expr {-$band}]]
}
if { $middle_width <= 0 } {
  lappend misfits [format "statistics and line buffer overlap by %.3f um" [expr {-$middle_width}]]
}
if { $group_width(4) > $arm_right - $core_left } {
  lappend misfits [format "the arm is %.3f um wide and its macros need %.3f" \
    [expr {$arm_right - $core_left}] $group_width(4)]
}
if { [llength $misfits] > 0 } {
  utl::error FLW 711 "Macros do not fit: [join $misfits {; }]."
}

# Placement
proc mp_place {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Quarters 0 and 1 face each other in the lower tier, 2 and 3 in the upper.
set quarter_tier {1 1 2 2}
set side_offset(left) 0.0
set side_offset(right) $facing_offset
set side_orient(left) MY
set side_orient(right) R0
set quarter_side {left right left right}
set index {\\?\[([0-9]+)\\?\]}
set placed 0
set unmatched {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $master_name } {
    continue
  }
  set name [$inst getName]
  if { [regexp "u_line_buffer.*g_slot${index}.*g_quarter${index}.*u_sram.*u_macro" $name -> slot quarter] } {
    set pair_x [expr {$line_buffer_x + $slot * $pair_pitch}]
    set tier [lindex $quarter_tier $quarter]
    set side [lindex $quarter_side $quarter]
  } elseif { [regexp "u_column_stats.*g_bank${index}.*g_quarter${index}.*u_sram.*u_macro" $name -> bank quarter] } {
    # At 4 lanes the one bank holds eight macros in two pair positions.
    set pair_x [expr {$statistics_x + ($bank + $quarter / 4) * $pair_pitch}]
    set tier [lindex $quarter_tier [expr {$quarter % 4}]]
    set side [lindex $quarter_side [expr {$quarter % 4}]]
  } elseif { [regexp "u_offset_store.*g_quarter${index}.*u_(offset|variance)_sram.*u_macro" $name -> quarter kind] } {
    set pair_x [expr {$offset_x + $quarter * $pair_pitch}]
    set tier 3
    set side [expr {$kind == "offset" ? "left" : "right"}]
  } else {
    lappend unmatched $name
    continue
  }
  mp_place $inst [expr {$pair_x + $side_offset($side)}] $tier_y($tier) $side_orient($side)
  incr placed
  puts "Macro [format %-64s $name] [$inst getOrient] [format {%8.3f %8.3f} \
    [mp_um [lindex [$inst getLocation] 0]] [mp_um [lindex [$inst getLocation] 1]]]"
}

if { [llength $unmatched] > 0 } {
  utl::error FLW 712 "Macros outside the plan: [join $unmatched {, }]"
}
if { $placed != 36 } {
  utl::error FLW 713 "Placed $placed of 36 macros."
}
