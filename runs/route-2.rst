route-2: a grid with wide M5, and the whole sign-off
=====================================================

The first whole sign-off (full-2, record route-1) missed the static IR
drop on both rails, VDD 4.34% and VSS 5.69% against 3%. This run finds where
the drop came from, rebuilds the grid, and signs the new layout off. The
layout is that of commit dca0fe9 (``make layout``, eight threads, about five
minutes from synthesis to GDS). The synthesized netlist is byte-identical to
route-1's (SHA-256 ``6a2a808e2dd1...``), so only the grid and what follows it
changed.

Where the drop came from
------------------------

``scripts/grid_trial/run.sh`` takes a routed database, strips its supply
and signal wiring, builds a grid from a given grid script, feeds each net at
its bump sites and solves the static drop with OpenROAD's
``analyze_power_grid``, with each instance's power from the sign-off power
report of full-2 and the macros charged 4 mW more, as the sign-off
configuration charges them. It is an estimate to compare grids with, and
it is not a sign-off check. On route-1's own grid it gives the sign-off
figures exactly (4.34% and 5.69%). Setting the resistance of some layers to
almost zero in that trial shows each layer's share of the worst drop:

=============================================  ========  ========
layers made ideal, route-1 grid                VDD       VSS
=============================================  ========  ========
none                                           4.34%     5.69%
M7 and V6                                      2.86%     3.28%
and M6                                         2.05%     2.59%
and M5 and V5                                  0.96%     1.21%
and V4                                         0.87%     1.09%
=============================================  ========  ========

So the thin M5 straps (0.12 um every 5.376 um) and their vias took about
1.4 points, besides what M6 and M7 took, whose track shares are at their
limits. M5 has no limit.

Grids tried
-----------

Each row is a trial on the full-2 database with the full-2 powers. M5 pairs
are VDD and VSS straps 0.072 um apart.

================================================  =======  =======  ======
grid                                              VDD      VSS      M6
================================================  =======  =======  ======
route-1 (M5 0.12 um every 5.376 um)               4.34%    5.69%    19.1%
M5 0.504 um every 5.376 um                        5.21%    3.29%    19.1%
M5 0.216 um every 2.688 um                        3.27%    3.04%    19.1%
M5 0.312 um every 2.688 um                        3.17%    2.82%    19.1%
M5 0.408 um every 2.688 um                        3.05%    2.66%    19.1%
and an M6 pair at the bottom edge                 3.04%    2.55%    19.7%
and the arm's M6 pairs moved under the notch      2.86%    2.50%    19.4%
and an extra VDD M5 strap right of x = 385 um     2.55%    2.50%    19.4%
M5 0.12 um, 0.6 um pairs right of the notch only  3.44%    3.18%    18.8%
M5 0.408 um, two-column rail vias, no bottom      2.98%    2.70%    18.8%
pair, M6 pairs under the notch
and one 0.504 um strap of VDD right of x = 385    2.56%    2.29%    18.8%
and of VSS right of the notch's inner edge
final (flow/pdn.tcl), those straps 0.6 um         2.20%    2.31%    18.8%
================================================  =======  =======  ======

With 0.504 um straps every 5.376 um the grid script dropped the rail vias
of several straps, which left VDD worse. With wide M5 only right of the
notch the worst spot moved into the logic left of it (x = 187 to 219 um), so
the pairs cover the whole core. The final grid spreads the drop evenly: no
3 um square of the lower body reads more than about 18 mV.

Routing
-------

The first flow run with 0.408 um pairs (full via stacks from the rails, the
bottom M6 pair) failed global routing: 2,897 edges over capacity, with M5's
routing resource down by a third and M3's by a fifth, because each rail
crossing of a strap had a via stack as wide as the strap. The tightest spot
was the bottom edge between the middle column and the line buffer (x = 214
to 231 um), where the bottom M6 pair also sat. With two columns of cuts
from the rails to M5 and no bottom pair, global routing ends with 188 edges
over the adjusted capacity, all with free tracks, and detailed routing with
0 violations. That is the grid in ``flow/pdn.tcl``.

Results
-------

On the new layout (``make layout`` from commit dca0fe9) the first global
route has 297 edges over the adjusted capacity (by 299 tracks). After the
repairs' incremental routing, 1,314 edges are over it by 1,871 tracks, all
with free tracks, and detailed routing ends with 0 violations. The whole sign-off on it (full-3,
``signoff run signoff/dasyure_fpn.toml -j 8 --out build/signoff/full3
--record``, 68 minutes) passes every check and wrote ``runs/signoff.csv``.

=====================================  ==============  ==============
figure                                 full-2          full-3
=====================================  ==============  ==============
IR drop VDD / VSS (limit 3%)           4.34 / 5.69%    2.42 / 2.49%
power at the workload (typical)        361 mW          360 mW
setup slack, worst mode and corner     +11.5 ps        +10.0 ps
hold slack, worst mode and corner      +13.5 ps        +5.8 ps
M6 / M7 track share (20 / 25%)         19.1 / 24.8%    18.8 / 24.8%
first global route overflow (edges)    154             297
router violations                      0               0
standard cells after layout            134,407         131,857
SLVT share                             9.03%           9.83%
hold buffers                           about 37,000    34,372
mutants caught, all / control          29/30, 17/20    29/30, 18/20
checks passed                          27, ir open     28
=====================================  ==============  ==============

Sign-off lines from full-3::

  PASS  ir           2 of 2 items passed, 3192 s
  PASS  slack        36 of 36 items passed, 1818 s
  PASS  routing      6 of 6 items passed, 3367 s
  PASS  mutants      2 of 2 items passed, 3897 s
  PASS  drc          3 of 3 items passed, 4070 s
  SIGNOFF PASS dasyure_fpn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR log of full-3 reads a worst drop of 17.0 mV on VDD and 17.4 mV on
VSS at 360 mW, close to the trial's 2.20% and 2.31% on the full-2 layout. The
worst 3 um squares of the drop maps (``scripts/ir_map.py`` on the
sign-off's voltage files) lie at (273, 36) um for VDD, in the first line
buffer channel, and at (195, 18) um for VSS, at the bottom of the middle
column.
The hold slack is now set by the fast corner at +5.8 ps; the flow repairs
hold with a 20 ps margin and the routed repair keeps 10 ps, so the rest went
in extraction of the new wiring. The mutant survivors are 8, 92 and 103, the
same reasoning as before applies (README), and 99 was set aside by the
sign-off command's rule.

Own checks on this layout: GDS layers pass (no object on V7, M8, V8, M9 or
V9), SLVT 9.83% of 131,857 standard cells, grid tracks M6 18.8% and M7
24.8%, and the floorplan check on the placed design (utilization 66.2% over
the L, target 62 +- 5%).

From a clean checkout
---------------------

A clean clone of commit 71fd642 rebuilt the layout with ``make ci``, and
its ``6_final.def`` and ``6_final.v`` are byte-identical to the ones full-3
signed off (SHA-256 ``757911b549bf...`` and ``3ef2d3ce285b...``). ``make
ci`` there ended with 17 passed, 0 failed in 65 minutes. ``make signoff`` in
the same clone then ran all eight of its steps (technology, layout, placed
DEF, own checks, four-state and scan shift simulations, the equivalence proof
and the whole sign-off, run signoff-clean) and ended::

  SIGNOFF PASS dasyure_fpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  8 passed, 0 failed

with the same setup, hold, IR, power and mutant figures as full-3.

What is open
------------

Only the sign-off figures of full-3 stand for this layout. The grid trials
are estimates on the full-2 layout and were used to choose the grid. The
layout still carries about 34,000 hold buffers, most of them on scan paths,
because the flow repairs hold with ``scan_en`` free.

Pictures: ``runs/route-2/layout.png``, and the drop maps
``runs/route-2/ir_vdd.png`` and ``runs/route-2/ir_vss.png``.
