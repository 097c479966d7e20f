Dasyure-FPN integration notes
=============================

Dasyure-FPN is a hard block for the camera SoC, which holds two copies of it,
one for each sensor port. Each copy is one flat level, ``dasyure_fpn``, laid
out on ASAP7 with routing on M1 to M7 only, on an L-shaped outline whose notch
at the upper right takes the sensor-interface block. This page tells the chip
team what the block needs from the chip, what it delivers and what is still
open. The function and the registers are in the specification and the
interface description, and the floorplan notes derive the outline and the
grid.

The block is signed off. The whole sign-off of the last layout gives
SIGNOFF PASS (run full-4). The layout figures below are those of the route-3
layout, and the figures of the views those of run views-3, which wrote them
from that layout.

Outline and layers
------------------

==================================  ===========================================
item                                value
==================================  ===========================================
bounding box                        438.048 x 273.780 um, origin at its lower
                                    left corner
notch, upper right                  175.230 x 95.850 um, its corner at
                                    (262.818, 177.930) um
block area, the L without the       103,132.986 um2
notch
routing and supply layers           M1 to M7; the block has nothing on M8, M9
                                    or the vias above M7
obstructions in the LEF             M1 to M7, over the L only
==================================  ===========================================

The notch belongs to the sensor-interface block, which abuts the L there. The
technology LEF has no overlap layer, so the abstract cannot state the L
itself. Its ``SIZE`` is the bounding box, and its obstructions cover the two
rectangles of the L and leave the notch open. An overlap check at the top that
uses the macro's size will therefore report the neighbour in the notch, and
that report is expected. The pins on the notch's edge stop 0.1 um short of it,
and the neighbour's wires bridge that gap. The spans are those of the
LEF's pin shapes (views-2).

========================================  ========================  =====  ===============
pins                                      edge                      layer  span (um)
========================================  ========================  =====  ===============
``s_axis_*`` (116)                        notch's inner edge        M4     y 183.3 to 268.4
``m_axis_*`` (116)                        left edge, beside the     M4     y 183.3 to 268.4
                                          arm
``s_axil_*``, ``scan_*``, ``clk``,        bottom edge, under the    M5     x 100.4 to 195.3
``rst_n`` (127)                           middle column
========================================  ========================  =====  ===============

Clocks
------

==================  ==========  ===========  ===============================
clock               period      frequency    source
==================  ==========  ===========  ===============================
``clk``             689.6 ps    1.45 GHz     the chip's PLL
``s_axil_aclk``     1,379.2 ps  725 MHz      the same PLL, edges aligned
==================  ==========  ===========  ===============================

Both clocks must come from one PLL and arrive at the block's pins with their
rising edges aligned, every second ``clk`` edge with an ``s_axil_aclk`` edge.
Paths between the two domains are ordinary synchronous paths, with no
exception and no synchronizer, so a phase offset between the clocks at the
pins eats into those paths. Inside the block the register clock's root takes
delay cells until its mean arrival at the registers is within 5 ps of the
core clock's at SS (run route-3).

The block's clock trees add the insertion delays below, from the pin to the
registers, for a rising edge at the pin with no transition time (views-3).
They are in the timing models as the clock pins' ``min_clock_tree_path`` and
``max_clock_tree_path``.

==================  =====================  =====================
clock               SS, min to max (ps)    FF, min to max (ps)
==================  =====================  =====================
``clk``             265.9 to 368.5         158.6 to 232.4
``s_axil_aclk``     328.8 to 348.9         204.1 to 217.1
==================  =====================  =====================

Resets
------

Both resets are synchronous and active low. Either can be asserted alone, in
the middle of traffic, or both together.

====================  ==========================  ==============================================
reset                 minimum length              effect
====================  ==========================  ==============================================
``rst_n``             16 ``clk`` cycles           stream state, FIFO, status and counters reset.
                                                  After release the memory clear runs and
                                                  ``s_axis_tready`` rises within 300 cycles.
                                                  Settings are kept
``s_axil_aresetn``    8 ``s_axil_aclk`` cycles    register slave held off and settings back to
                                                  their defaults, which the core takes at the
                                                  next start of frame
====================  ==========================  ==============================================

Port budgets
------------

The block's own constraints give every port a budget on its clock. The
budgets count from the mean arrival of that clock at the block's registers,
not from the clock pin, because the SDC takes its reference from the routed
tree (``at_mean_arrival``, from the sign-off command's SDC procedures). A
top that clocks its own launching and capturing registers at the block's
insertion delay therefore sees the budgets as they stand. Every input is
driven by a ``BUFx2_ASAP7_75t_L`` and every output carries 10 fF in sign-off.

==============================================  ===============  ==========  ==========
ports (mode ``func``)                           clock            max (ps)    min (ps)
==============================================  ===============  ==========  ==========
``s_axis_tdata``, ``_tuser``, ``_tlast``,       ``clk``          280         0
``_tvalid`` in; ``s_axis_tready`` out
``m_axis_tdata``, ``_tuser``, ``_tlast``,       ``clk``          345         0
``_tvalid`` out; ``m_axis_tready`` in
``rst_n``, ``scan_en``, ``scan_in[6:0]`` in;    ``clk``          345         0
``scan_out[6:0]`` out
``s_axil_*`` in and out, ``s_axil_aresetn``     ``s_axil_aclk``  760         0
``scan_in[7]`` in, ``scan_out[7]`` out          ``s_axil_aclk``  345         0
==============================================  ===============  ==========  ==========

Mode ``shift`` runs both clocks at 10 ns and gives every port 3,000 ps. The
clock uncertainty is 20 ps for setup and 8 ps for hold in both modes.

The timing models state what the block itself needs at its pins. Setup and
hold count from the clock edge at the pin, so the insertion delay shows in
them. A negative setup lets data arrive after the edge. The figures are the
first entries of the tables, at the smallest transition and load (views-3,
mode ``func``).

=============================  ======================  ======================
inputs                         SS setup / hold (ps)    FF setup / hold (ps)
=============================  ======================  ======================
``s_axis_*``                   -13.2 / 308.2           -18.2 / 186.7
``m_axis_tready``              -55.6 / 248.1           -47.0 / 161.3
``rst_n``                      -164.3 / 263.2          -104.7 / 161.4
``s_axil_*``                   59.3 / 292.4            25.8 / 187.3
``scan_in[6:0]``               -140.9 / 294.2          -82.5 / 180.0
``scan_in[7]``                 -154.1 / 239.6          -113.4 / 164.8
=============================  ======================  ======================

=============================  ============================  ============================
outputs                        SS clock to output (ps)       FF clock to output (ps)
=============================  ============================  ============================
``s_axis_tready``              523.9 to 548.0                299.0 to 311.6
``m_axis_*``                   442.6 to 531.1                268.1 to 311.7
``s_axil_*``                   444.6 to 799.4                270.4 to 416.9
``scan_out[6:0]``              443.1 to 489.0                258.3 to 289.9
``scan_out[7]``                444.4 to 460.4                272.3 to 281.4
=============================  ============================  ============================

For example, the slowest register output at SS leaves the pin 799.4 ps after
the ``s_axil_aclk`` edge at the pin, which leaves the top 580 ps of the
1,379.2 ps cycle.

The two byte-address bits ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``
are not decoded and have no arcs. ``scan_en`` has none either, because both
modes hold it by case analysis.

Scan
----

Full scan uses eight chains of SDFH flops. Chains 0 to 6 run on ``clk`` from
``scan_in[0:6]`` to ``scan_out[0:6]`` with 4,288 or 4,289 flops each, and
chain 7 runs on ``s_axil_aclk`` from ``scan_in[7]`` to ``scan_out[7]`` with
233 flops (route-3). Within a chain the flops follow the leaves of the clock
tree, so that most scan hops stay on one leaf. No chain crosses clocks. The chains invert, because SDFH
has only QN.

``scan_en`` is 0 in mode ``func`` and 1 in mode ``shift``, where both clocks
run at 10 ns. Sign-off never times it, so the chip should treat it as a
static mode signal and change it only while both clocks are stopped, or time
it in its own test constraints. The clock gates take ``scan_en`` on their test
enable.

Power
-----

The block has one supply, ``VDD``, and its ground ``VSS``. Power enters
through bump sites on a 40 um array that starts at (20, 20) um, the lower
left corner of the bounding box being the origin. VDD and VSS alternate along
each column and between neighbouring columns, in a checkerboard, and the
site at (20, 20) um is VDD. Of the 77 sites inside the bounding box, 12 lie
over the notch and belong to the neighbour, and 65 (33 VDD, 32 VSS) land on
the block (bump list of the route-2 layout). Each site lands on its net's
M7 bundle, seven wires of 0.544 um under each bump column. The LEF's ``VDD``
and ``VSS`` pins are exactly these bundles, 77 shapes a net, and carry no
other shape.

=====================================  ======================  ===============
figure                                 value                   source
=====================================  ======================  ===============
VDD at SS / TT / FF                    0.63 / 0.70 / 0.77 V    kit's Liberty
power at the bench workload, typical   357 mW, 290 mW of it    run full-4
                                       in the 36 SRAMs
static IR drop, VDD / VSS              2.19% / 2.32%, limit    run full-4
                                       3%
=====================================  ======================  ===============

Hand-off views
--------------

``make views`` writes the views from the final layout of the flow into
``build/views/``, and ``make views VIEWS_FROM=DIR`` from another folder that
holds ``6_final.def``, ``6_final.gds`` and ``6_final.v``. It ends with the
views check. The whole run took about a minute on four threads (views-2).

=====================================  ==================================================
file                                   contents
=====================================  ==================================================
``dasyure_fpn.gds``                    the layout, a copy of ``6_final.gds``
``dasyure_fpn.v``                      the netlist, a copy of ``6_final.v``, without the
                                       physical-only cells
``dasyure_fpn.pg.v``                   the netlist with ``VDD`` and ``VSS`` and every
                                       instance, taps, fillers and decaps included
``dasyure_fpn.lef``                    abstract: pins, supplies on the M7 bundles,
                                       obstructions over the L on M1 to M7
``dasyure_fpn_func_SS.lib``,           timing models of mode ``func`` at SS (0.63 V,
``dasyure_fpn_func_FF.lib``            100 C) and FF (0.77 V, 0 C)
``dasyure_fpn_shift_SS.lib``,          the same for mode ``shift``
``dasyure_fpn_shift_FF.lib``
``dasyure_fpn_SS.spef``,               extracted parasitics of the routed block
``dasyure_fpn_FF.spef``
``dasyure_fpn_func.sdc``,              the block's own constraints, copies of
``dasyure_fpn_shift.sdc``              ``constraints/``
=====================================  ==================================================

Each model is written in a session of its own, so that no other corner's
delays enter it, with the corner's parasitics and its mode's SDC without the
``set_driving_cell`` lines, so that no driver on the clock port enters its
arcs. Things to know when using them:

- The models carry no on-chip-variation derate. Sign-off derates the block
  by 5%, and the SRAMs by 10%, so the top should derate the block's cell as
  it does its own paths.
- The shift models hold the same arcs as the functional ones. Apart from
  the clocks' pulse-width and period checks they differ by at most 0.27 ps
  (views-3), so holding ``scan_en`` at 0 or 1 removes no arc.
- The kit has one set of extraction rules, so the SS and FF parasitics hold
  the same resistance and capacitance. A file is written for each corner so
  that the top can read each corner's own.
- The model's area is the L's, 103,132.986 um2, not the bounding box's.
- The SDCs source the sign-off command's SDC procedures
  (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``. A top that reads them
  needs those procedures, or a reference pin of its own.

``scripts/check_views.py`` checks every port of the netlist's top module in the
LEF and each model, with its direction and bus width, the LEF's size and each
model's area against the DEF's die, obstructions on M1 to M7 that cover the L
and leave the notch open, no geometry on any other layer, supply pins on the
DEF's M7 bundles, every pin shape against the DEF, the clock ports, setup and
hold arcs on every input that the SDC budgets, and delay arcs on every output.
It does not check the GDS, the netlist with supplies or the SPEF, and it does
not compare the models' numbers with sign-off.

Open items
----------

These are the open items of the block as the README lists them, and the
limits of the views.

- The block's drop is 2.19% and 2.32% of the 3% limit. In a hierarchy the
  limit is shared between the levels, so the chip's grid above the bumps
  has about 0.7 points left (full-4).
- ``LANES = 4`` is built in the RTL and simulated, and placed on the 8-lane
  outline, but it was not routed or signed off. The views are of the 8-lane
  block.
- Three mutants survive the testbench. None changes what the specification
  defines at the pins, so none has a test. Two are proved equivalent at
  their own units' pins, and no proof at the block's pins has ended
  (mutants-2).
- The equivalence checker gives no answer on a gate changed in the blend's
  write-back beat counter, a listed miss. A register-paired comparison with
  open tools finds that gate and passes the routed netlist (mutants-2).
- Hold at the block's sign-off has 1.4 ps left at the fast corner
  (full-4). The flow keeps 5 ps of hold margin against its own extraction,
  which covers its difference from sign-off at 99% of the ends.
- ``make views`` writes the views from whatever layout the build holds, so
  they must be written again after any change to the layout.
