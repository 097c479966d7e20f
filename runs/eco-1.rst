eco-1: CLIPPED and spare cells as an ECO on the 1.0 layout
==========================================================

Release 1.1 adds the ``CLIPPED`` status register and 85 spare groups to the
routed release 1.0 layout without touching its base. ``make eco-layout``
checks that the start is release 1.0's ``6_final.def`` (SHA-256
``e875b02a5c0b...``), adds the patch logic of ``eco/logic`` and the spares
with ``scripts/eco``, places and routes the changed cells and nets
incrementally, repairs the ends that miss, puts the fillers back and writes
the flow's final report and GDS of the ``eco`` variant. It takes about 1.5
minutes at 8 threads, and two runs gave the same ``6_final.def`` (SHA-256
``f0f13b0437e8...``). The figures below are the sign-off command's on that
layout (``--only`` runs of the ECO configuration) and the project's own
checks, on commit e7c162d.

ECO notes
---------

The change to the RTL is ``eco/rtl.patch``; synthesis of the patched copy is
the equivalence reference (``make eco-synth``, 88,384 cells). The 1.0 layout
cannot take a resynthesis, so the ECO adds logic of its own that does the same
at the registers: ``eco/logic`` describes the two frame flags, the per-lane
clipped flags (worked out again from the E2 registers, since the 1.0
difference exists only inside its saturation gates), the count and the
register, and an OR into the read-data registers' next state with the error
bit of both responses cleared at 0x054. Synthesized on its own it is 560
cells, 82 of them registers named as in the patched synthesis. The
equivalence checker proves the ECO's netlist equal to the patched RTL's
(``make equiv-eco``, exit 0 in 39 s).

=======================  =====================================================
step                     what the edit does
=======================  =====================================================
fillers                  all 162,696 taken out, start cells locked
patch logic              560 cells; each of the 242 taps on a 1.0 register
                         through a ``BUFx2`` beside it; the patched D pins of
                         ``s_axil_rdata[31:0]``, ``s_axil_rresp[1]`` and
                         ``s_axil_bresp[1]``
places                   mean of the connected pins, 1.0 pins weighted four
                         times; made legal by the router's placer
spares                   85 groups, 1,105 cells, each cell on the nearest
                         free sites (at most 2 um off), locked and kept from
                         repair
clocks                   ECO flops on the leaf of their nearest flop, at most
                         four a leaf; spare flops beside the nearest leaf
                         buffer
scan                     behind a flop of the same leaf, then the cut points
                         moved until the clk chains end within one flop; 280
                         scan inputs rewired, 11 through a new buffer
route and repair         incremental global and detailed route of the
                         changed nets, extraction, repair of the ends that
                         miss (2 buffers, 2 resized ECO cells, 1 hold
                         buffer, 1 tie in place of a start cell's)
fillers                  160,730 put back under their names, 1,966 left out
                         under new cells, 2,494 new ``ECO_FILL_*``
=======================  =====================================================

The bounds in the ECO's goals come from the new cells. A new cell ``w``
sites wide covers at most ``w + 1`` fillers, and the 1,922 new cells take
14,254 sites, so at most 16,176 fillers go. A rerouted net has a pin of a new
cell (5,910 signal pins) or one of the 314 start-cell pins that the ECO
reconnects (280 scan inputs and 34 data inputs), so at most 6,224 nets are
rerouted.

The frozen check counts 1,837 cells added and 1 removed. We compared its
dumps of both sides from run release-1.1 (the instance lists and netlists
``frozen/start.txt``, ``start.v``, ``final.txt`` and ``final.v``). By name,
1,922 cells are new and only fillers are gone. In the start's netlist every
cell other than fillers, decaps and taps has a pin connected, and in the
final one 86 have none: the 85 spare TIEHI, whose outputs are open, and the
TIELO ``u_line_buffer.g_slot[0].g_quarter[2].u_sram.u_macro_53`` (at
219.348, 167.670 um, FN), which ties ``wd_in[123]`` of that line-buffer
macro low in 1.0. The counts fit a comparison of connected cells only. The
1,837 are the 1,922 new cells less the 85 TIEHI, and the one removed cell is
that tie.

The edit scripts never touch the tie. They take out only fillers and lock
every other start cell, and the database that the edit saves before its
repair (``5_eco_edits.odb``) still has the tie on its net. The router's
timing repair that follows gave the pin a new TIELO,
``u_line_buffer.g_slot[0].g_quarter[2].u_sram.u_macro_21159`` (at 219.942,
167.400 um, FS, 0.6 um to the right and one row down), and moved the net
onto it. The edit's log reports one cell added at a tie in that step. The
old tie was locked, so it kept its name, master and place and the placement
check passed, but nothing is connected to it now. The new tie is one of the
four repair cells among the 1,922, with two slew buffers and a hold buffer.
The pin is still tied low. The unloaded tie is harmless, and a release that
changes base layers can delete it.

First trial
-----------

In the first trial (run eco-trial) the taps read the 1.0 registers directly,
and the spare groups went through the router's placer. Sign-off failed setup
by 36 ps at SS on ``u_correction.e2_data[44]`` to ``u_correction.e3_data[52]``,
a 1.0 path:

::

    5   18.9840    0.2423    0.1680    0.5362 ^ u_correction.e2_data[44]$_DFF_P_/QN
    ...
                                       -0.0356   slack (VIOLATED)

The register's subtractor sits 55 um away in 1.0, and the tap's gate was
placed beside the subtractor, so the register's weak ``QN`` drove a second
long wire (19 fF, 242 ps of slew). A buffer beside each tapped register fixed
it. The placer had also spread each spare group over up to 100 um and split
its tie net into 1,021 extra tie cells; the script now places the spares
itself and keeps them from repair. The first leaf choice (nearest flop,
then least loaded leaf) left spare flops in macro channels tens of um from
their leaf, and the clock-path slew check read 110 ps at SS (run
eco-trial-2, where sign-off's clocks check also read 93 ps at TT against its
60); they now sit beside their leaf buffer. A moved cut point had also hung a 73 um scan hop on
a functional output of the residual filter (-31.6 ps in the router's timing);
such hops now start at a buffer.

Before and after
----------------

.. image:: eco-1/layout_eco.png
   :alt: placement of the ECO's layout, ECO cells in red and spare cells in blue

The ECO's own cells (red) sit along the correction band at the bottom of the
arm, beside the tapped E2 registers, by the input stage at the notch's inner
edge, and at the top of the middle column. The spare groups (blue) follow the
grid, at 10 um over the output stage at the arm's left end and over the
middle column, and at 20 um elsewhere (``make eco-pictures``).

===============================  =====================  =====================
figure                           release-1.0            eco-1
===============================  =====================  =====================
cells added / removed            (start)                1,837 / 1 (frozen
                                                        check, connected cells
                                                        only; the 1 is the tie
                                                        that repair replaced);
                                                        1,922 new and 1,966
                                                        fillers out by the
                                                        DEFs
cells resized / moved            (start)                0 / 0
nets rerouted                    (start)                1,995
setup func SS / TT / FF (ps)     +9.1 / +108.0 /        +7.6 / +109.8 /
                                 +153.1                 +152.6
hold func SS / TT / FF (ps)      +6.9 / +4.4 / +1.4     +7.5 / +6.0 / +1.8
setup shift SS / TT / FF (ns)    +6.56 / +6.67 / +6.74  +6.48 / +6.63 / +6.70
hold shift SS / TT / FF (ps)     +6.9 / +4.4 / +1.4     +7.5 / +6.0 / +1.8
power at the workload, typical   356.6 mW               357.1 mW (estimate)
IR drop VDD / VSS                2.19% / 2.32%          2.19% / 2.32%
                                                        (estimate)
utilization over the L           66.9%                  67.1%
SLVT share                       12.17%                 11.97%
clock-path slew SS / TT / FF     67.3 / 60.7 / 58.3 ps  67.3 / 60.7 / 58.4 ps
router violations                0                      0
standard cells (SLVT script)     100,825                102,814
===============================  =====================  =====================

Release 1.0's timing figures are those of run r3a, the sign-off of the
route-3 layout that release-1.0 rebuilt byte for byte. Utilization is the
standard cells with taps and tie cells, fillers and decaps left out, plus the
macros, over the L's 102,896 um2 of core: 18,259 um2 of cells in 1.0 and
18,471 um2 after the ECO (``scripts/check_floorplan.tcl``, which judges the
62% +- 5 target on the placed design, 66.2%, and only prints it on a routed
one).

Checks on the ECO's layout
--------------------------

================================  =============================================
check                             result
================================  =============================================
sign-off: frozen                  7 of 7 (ports, pins, pin order, outline,
                                  placement, clock tree with the 167 new
                                  flops excepted)
sign-off: slack, clocks,          36, 16, 13, 4 and 2 of them, all passed
electrical, power, ir
sign-off: structure, placement,   7, 4, 7, 7, 6, 21, 19, 3 passed (run
grid, macros, routing, sdc,       eco-trial-2, the edit before the spare
constrained, exceptions           flops moved beside their leaf buffers)
floorplan and scan                6 passed (utilization printed, not judged)
clock-path slew                   18 of 18 (SS, TT, FF, both modes)
SLVT, GDS layers                  passed
scan shift, four-state            passed on ``6_final.v``
equivalence with the patched RTL  exit 0
hand-off views                    27 of 27
================================  =============================================

Not run here: the whole sign-off of the ECO configuration, which
``make signoff`` runs from a clean checkout (run release-1.1).
