# Before the clock tree
# The platform estimates clock wires at the resistance of the lowest layers;
# the tree is routed from M4 up, and its trunks on M5, so its estimates take
# M5's values.
set_wire_rc -clock -layer M5

# Clock slew
# Sign-off holds clock pins to 60 ps at the typical corner, and the flow
# holds every clock path to 70 ps at the slow corner, where edges are about
# a fifth slower. The tree is built for 0.85 of that limit, because routing
# took the tree's inner nets up to 15% over their placement estimate (71.3
# against 62.4 ps, run hold-4); flow/cts_repair.tcl sets the limit back.
set ::clock_slew_limit 70
set_max_transition -clock_path [expr {0.85 * $::clock_slew_limit}] [all_clocks]

# Placement regions
# The regions only steer global placement. Clock and repair buffers join no
# region's group, and the placer keeps them out of any region that holds
# cells, so leaf buffers would stand outside the output and input stages and
# drive long wires. The cells stay where they are; the regions go.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
