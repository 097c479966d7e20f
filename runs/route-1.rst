route-1: first full pass to GDS and the first whole sign-off
=============================================================

The place-4 netlist went through the clock trees, global and detailed
routing, the routed timing repair and the GDS merge, and the whole sign-off
ran on the result in both modes at both corners. The layout is that of
commit 9b4c210 (``make layout``, eight threads, about five minutes from
synthesis to GDS). The first whole sign-off (full-1, on an earlier layout of
this session) found the misses below; full-2 is the run on this layout and
wrote ``runs/signoff.csv``.

What full-1 found and what was done
-----------------------------------

- Port buffers. Timing repair had removed the buffer of 13 ports
  (``s_axil_wdata`` among them), and sign-off's electrical check wants one
  at every switching port. Freezing them from placement on cost 70 ps,
  because the repairs could then not size the s_axis input path. The flow now
  puts a buffer back on any port that lost it, before the repair after the
  tree and again after global routing, and freezes them only for detailed
  routing.
- Hold. At a 10 ps margin in the flow, sign-off found three SRAM data pins
  (``wd_in`` of the line buffer) 1 ps short at FF. The margin is 20 ps now,
  and the routed repair keeps 10 ps.
- Crossings. The 338 paths between ``clk`` and ``s_axil_aclk`` were read
  as crossings. The two clocks come from one PLL with their edges aligned, so
  the configuration now declares them related and timing covers those paths.
- IR drop. VSS dropped 9.9% at (276.2, 177.4) um, under the notch edge, where
  the notch cuts the regular M6 bundle at 177.4 um so that the top 16 um of
  the lower body right of the notch had no VSS strap on M6. A VDD and VSS
  pair just below the edge now takes its place. The drop there fell to 4.1%
  (28.9 mV in full-2); the rest is still open (below).
- Unread inputs. The two byte-address bits of ``s_axil_awaddr`` and
  ``s_axil_araddr`` are not decoded, and are listed as such.

Clock trees
-----------

The tree builder gave the core clock 354 to 376 ps of latency (skew 22 ps,
largest slew at a register 54 ps at SS) and the register clock 222 to
233 ps. The register clock's root then takes BUFx4 delay cells until its mean
arrival is within 5 ps of the core clock's at the slow corner, so that the
paths between them, which are timed as synchronous, hold at both corners.
The placement regions are removed before the tree: the placer keeps cells
that belong to no region out of a region that holds cells, which left the
output stage's leaf buffers outside it and its clock pins at 144 ps of slew.

Results
-------

=====================================  ==============  ==============
figure                                 full-1          full-2
=====================================  ==============  ==============
setup slack, worst mode and corner     +1.3 ps         +11.5 ps
hold slack, worst mode and corner      +0.1 ps         +13.5 ps
electrical (port buffers)              13 ports        pass
crossings                              338 unlisted    pass
IR drop VDD / VSS (limit 3%)           4.62 / 9.93%    4.34 / 5.69%
power at the workload (typical)        358 mW          361 mW
cell area without macros               18,795 um2      20,385 um2
router violations                      0               0
global route overflow (edges)          242             154
checks passed                          12              27
=====================================  ==============  ==============

Sign-off lines from full-2::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 4.3413 % (at most 3), 30.4 mV at load_slew40238 (276.453, 3.24)
        fail drop/VSS: 5.6949 % (at most 3), 39.9 mV at rebuffer40616 (267.084, 1.89)
  SIGNOFF OPEN dasyure_fpn (not signed off): 27 passed; open: ir

Own checks on this layout: GDS layers pass (no object on V7, M8, V8, M9 or
V9), SLVT 9.03% of 134,407 standard cells, grid tracks M6 and M7 within
their shares, the floorplan check on the placed design, the four-state check
and the scan shift through all eight chains (4,288 or 4,289 flops on each
``clk`` chain, 233 on the ``s_axil_aclk`` chain) on ``6_final.v``, and
the equivalence proof of ``6_final.v`` against the RTL (passed).

What is open
------------

The IR drop misses 3% on both rails. On VSS the whole lower body right of
x = 262 um, where the 20 line-buffer macros stand, reads 30 to 40 mV, with the
worst spots at the lower ends of the pin channel at x 262 to 279 um. The drop
there is spread along the channels rather than gathered at one feed, so it is
the current of the macros, not a missing strap, that sets it.
Of the 361 mW, 290 mW is charged to the 36 SRAMs: the locked limits add
4 mW to each macro on top of the 4.1 mW that its timing view already states,
where the specification assumes 4 mW for each line-buffer or statistics
macro and 2 mW for each offset macro. A run of the IR check alone (ir-spec), from a scratch copy of the limits
with the macro charge at 1 uW so that each SRAM draws only its timing view's
4.1 mW (217 mW in all), still read 3.61% on VDD and 4.64% on VSS. That is
close to the specification's assumption (4 mW a macro, 2 mW for the offset
macros), so the grid misses 3% on its own as well, and the M7 share leaves
no room for more straps. That run is a measurement only, not a sign-off.

The flow places and repairs with ``scan_en`` free (so that shift paths get
hold repair), which leaves about 37,000 hold buffers in the layout, most of
them on the scan paths. Placing with ``scan_en`` held and freeing it only
from the tree on gave 63 router violations that did not converge, and was
dropped.

Picture: ``runs/route-1/layout.png``.
