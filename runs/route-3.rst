route-3: hold repair at its cause
=================================

Route-2 signed off with 34,372 hold buffers, 39% of the 87,921 synthesized
cells, and most of them sat on scan hops. This run finds where they came
from, repairs hold with a margin taken from measurement, stitches the scan
chains along the clock tree, and signs the new layout off. The RTL, the
synthesized netlist (SHA-256 ``6a2a808e2dd1...``), the outline, the macros
and the grid are those of route-2.

Where the hold buffers came from
--------------------------------

``make hold-report`` (``scripts/hold_report.tcl`` and
``scripts/hold_classes.py``) follows each hold buffer through any further
hold buffers to the pins it protects, and lists every end's hold slack at
the fast corner in the functional mode with the router's extraction. On the
route-2 layout:

================  ============
protected pin     hold buffers
================  ============
scan input (SI)   22,707
functional data   3,561
SRAM input        3,255
several classes   4,849
================  ============

Three causes add up.

- The scan flop's library has no condition on its setup and hold arcs, so
  both modes time every scan input, whether ``scan_en`` is held or free. A
  scan hop is one short wire, so its hold slack is the flop's clock to
  output less the skew between the two flops' leaves of the clock tree. In
  the placement order 3,054 of the 30,253 scan inputs had under 5 ps of
  hold slack with the tree built and nothing repaired, and 22,000 had under
  20 ps.
- ``HOLD_SLACK_MARGIN`` was 20 ps for every end, on top of the 8 ps hold
  uncertainty, because three SRAM data inputs had missed sign-off by 1 ps
  at a margin of 10 (route-1).
- The router's hold repair also pads ends that meet the margin narrowly.
  At global route in run hold-1 it took 4,960 buffers for 392 failing ends,
  and 569 once only the failing ends were padded.

Fix
---

- The margin is the difference between the router's routed hold slack and
  sign-off's, end by end, on route-2 against full-3: 5.3 ps at the 99th
  percentile into flops and ports, 13.9 ps into SRAMs. The margin is 5 ps,
  and the layout constraints give the SRAM clock pins 17 ps of hold
  uncertainty in place of 8, so the SRAM data inputs get 9 ps more. The
  derivation is in the floorplan notes, under Hold.
- Every hold repair pads only the ends that miss the margin
  (``tools/repair_policy.tcl``, ``tools/route_eco.tcl``).
- Once the tree is built, ``flow/scan_restitch.tcl`` stitches each chain
  again leaf by leaf, keeping its ports and last flop. With the tree built
  and nothing repaired, scan inputs under 5 ps fell from 3,054 to 126
  (route-2's placement, ``make hold-report HOLD_STAGE=cts``).
- The hold repair after the tree runs in the functional mode with
  ``scan_en`` held low, then in the shift mode, which found no further end.

Trials
------

Each trial ran the whole flow on eight threads in about five minutes.

==========  ===============================================  ===================================================
run         change                                           result
==========  ===============================================  ===================================================
hold-1      margin 5 ps, SRAM allowance, ``scan_en`` held    global route failed after the repair (GRT-0232)
            from placement on
hold-2      and only failing ends padded, chains in leaf     8,947 to 2,148 buffers at the tree, but global
            order                                            route failed in the same place
hold-3      ``scan_en`` timed at placement again, held from  routed clean; sign-off slack passed, 27 enable pins
            the tree on                                      over the slew limit at SS
hold-4      ``scan_en`` held for the hold repair only        slack, slew and clocks passed; 3,537 hold buffers;
                                                             two tree pins at 71.3 and 70.4 ps at SS
route-3     tree built for 0.85 of the 70 ps clock limit     this record
==========  ===============================================  ===================================================

Hold-1 and hold-2 failed where route-1's trial with ``scan_en`` held at
placement had left 63 router violations. The global router's report names
the place::

  [WARNING GRT-1285] 1144 nets must cross the edge of the area from (216.6, 0.0) to
  (231.4, 20.5) um, but at these settings the router counts 862 tracks across it, so the
  route can't finish. Macros there: u_line_buffer.g_slot\[0\].g_quarter\[0\].u_sram.u_macro,
  u_line_buffer.g_slot\[0\].g_quarter\[1\].u_sram.u_macro.

That is the foot of the 14 um channel between the two facing SRAMs of line
buffer slot 0, where both macros' pins face each other. Route-2 has about
the same number of nets there (1,431 against 1,526 at the tree in hold-2)
and routed it, with 297 gcell edges over after the first global route. With
``scan_en`` held, the placer sees no timing on the 30,253 enable pins, and
the cells near that channel land a little closer together, which is enough
to tip the global router. We did not find which cells moved. With
``scan_en`` timed at placement, as in route-2, the channel routes, so the
flow times it everywhere except in the hold repair.

Hold-3 held ``scan_en`` through routing, and the repairs after the tree then
left its buffer tree alone, so 27 enable pins ended at up to 0.35 ns against
0.32 at SS in sign-off's electrical check. Its enable pins have over 20 ps
of hold slack with ``scan_en`` free, so freeing it again after the hold
repair costs no hold buffers.

Hold-4 passed sign-off's slack, electrical and clocks checks, but
``make own-clock-slew`` found two inner nets of the ``clk`` tree over the
flow's 70 ps at SS (71.3 and 70.4 ps). Their placement estimate had been
62.4 ps, so routing adds about 15% there. Route-3 builds the tree for 0.85
of the limit (59.5 ps) and sets the limit back to 70 ps for the repairs.

Results
-------

Route-3 is the layout of commit 3880482 (``make layout``, eight threads,
3.5 minutes from the tree to GDS, and under five from synthesis).

The whole sign-off, ``make signoff`` in a clean clone of commit 910ac8d
(run full-4, 79 minutes on eight threads), ended with all nine steps
passing and::

  SIGNOFF PASS dasyure_fpn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its layout is byte-identical to that of the working build (``6_final.def``
SHA-256 ``e875b02a5c0b...``). ``runs/signoff.csv`` holds its figures.

==========================================  ==================  ==================
figure                                      route-2 (full-3)    route-3 (full-4)
==========================================  ==================  ==================
hold buffers                                34,372              3,016
standard cells after routing                131,857             100,825
standard-cell area (sign-off)               20,233 um2          17,788 um2
utilization over the L, cells and macros    68.8%               66.4%
power at the workload, typical              360.4 mW            356.6 mW
setup, func SS / TT / FF                    +10.0 / +115.0 /    +9.1 / +108.0 /
                                            +158.8 ps           +153.1 ps
hold, func SS / TT / FF                     +22.6 / +13.1 /     +6.9 / +4.4 /
                                            +5.8 ps             +1.4 ps
setup, shift SS                             +6,557 ps           +6,559 ps
hold, shift SS / TT / FF                    +22.6 / +13.1 /     +6.9 / +4.4 /
                                            +5.8 ps             +1.4 ps
first global route, gcell edges over        297                 263
router violations                           0                   0
static IR drop, VDD / VSS                   2.42% / 2.49%       2.19% / 2.32%
clock-path slew at SS, worst tree pin       69.98 ps            67.30 ps
==========================================  ==================  ==================

The utilization is the standard-cell and macro area of sign-off over the
L's core of 102,896 um2. Mutants (29 of 30 and 18 of 20 caught), coverage
(100% of lines and branches), the bench, LVS and DRC give the same results
as full-3.

Hold buffers by the pin they protect, and the hold slack of each class at
the fast corner with the router's extraction and no margin beyond the
constraints' own (``make hold-report``):

================  ===============  ===============  ===============
class             buffers route-2  buffers route-3  worst end route-3
================  ===============  ===============  ===============
scan input        22,707           361              5.4 ps
functional data   3,561            1,459            4.9 ps
SRAM input        3,255            1,196            14.5 ps
several classes   4,849            0
all               34,372           3,016
================  ===============  ===============  ===============

The SRAM inputs read 14.5 ps there because this report uses sign-off's
constraints, with 8 ps of uncertainty at the SRAM clock pins. On route-3
the router's hold slack is within 4.7 ps of sign-off's at the 99th
percentile into flops and ports, and 8.0 ps into SRAMs, inside the margins
that the flow keeps.

``make own-clock-slew`` on route-3, all six sessions passing::

  PASS clk SS func: 32,823 pins (30,056 register and macro clock pins), worst 67.30 ps at
    clkbuf_4_11__f_u_line_buffer__08512_/A (BUFx12f_ASAP7_75t_L), limit 70 ps
  PASS clk TT func: ... worst 60.70 ps
  PASS clk FF func: ... worst 58.34 ps
  PASS s_axil_aclk SS func: 330 pins (233 register and macro clock pins), worst 50.48 ps

The ``shift`` mode gives the same figures.

Weaknesses and what was not checked
-----------------------------------

Hold at sign-off has 1.4 ps left at the fast corner (route-2 had 5.8 ps).
The margin covers the 99th percentile of the router's optimism, not every
end. The ends with the least slack are scan hops and flop-to-flop paths
inside the block. A chip integration that times the block flat against its
own extraction may read a few ps less there.

The setup repair of the tree stage runs together with the functional hold
repair, with ``scan_en`` held, so the paths from ``scan_en`` to the 30,253
enable pins are first timed again at global route. They read -284 ps there
(4,622 ends), and that stage's repair closed them with 1,087 buffers and
7,287 resized cells, against 638 and 3,761 in route-2. Sign-off holds
``scan_en`` by case analysis and never times these paths. Repairing setup
at the tree stage with ``scan_en`` free would spare that work, and was not
tried.

``make regression`` was not run as a whole on this commit. Its steps were
last run one by one: the 4-lane benches and their cases (lanes4-1), the own
checks' bad inputs (``make check-cases`` before the clock slew cases, and
those cases in clock-slew-1), the simulation and equivalence cases
(route-2), and the mutant proofs and paired equivalence cases (mutants-2).
