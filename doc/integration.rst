Dasyure-FPN integration notes
=============================

Dasyure-FPN is a hard block for the camera SoC, which holds two copies of it,
one for each sensor port. Each copy is one flat level, ``dasyure_fpn``, laid
out on ASAP7 with routing on M1 to M7 only, on an L-shaped outline whose notch
at the upper right takes the sensor-interface block. This page tells the chip
team what the block needs from the chip, what it delivers and what is still
open. The function and the registers are in the specification and the
interface description, the floorplan notes derive the outline and the grid,
and the timing, IR and track-usage summary gives the sign-off figures.

This page describes release 1.2: release 1.1, which added the ``CLIPPED``
register and spare cells to release 1.0's routed layout as an ECO, with
``REVISION`` and a sticky clip flag built from those spares in metal alone.
Its figures come from runs eco-2 and release-1.2 and from the views that
``make views-eco12`` writes, and where 1.2 leaves a figure as it was, from
runs eco-1 and release-1.1. The layouts rebuild byte for byte
(``6_final.def`` SHA-256 ``f0f13b0437e8...`` for 1.1 and ``1b66b2178db2...``
for 1.2), and both keep 1.0's outline, pins, macros, grid and the place of
every 1.0 cell. Release 1.0's own figures are in run release-1.0.

Changes in release 1.1
----------------------

The ports, pins, outline, clocks and resets are those of release 1.0. One
read-only status register is new, ``CLIPPED`` at 0x054: the number of output
samples of the last complete frame whose correction was clipped, 32 bits,
saturating, reset by ``rst_n`` alone and read as 0 while the status is hidden.
A frame's total is readable one or two ``clk`` cycles after its last beat
leaves the block (interface description, specification under "Clipped
samples"). In 1.0 the word at 0x054 answered SLVERR, and now it answers
OKAY, for reads and for the write, which is ignored. Software that expects
SLVERR at 0x054, as the 1.0 testbench did, must take 0x058 instead.

The layout gains 1,922 cells: the register's logic (560 cells), buffers on
its taps and scan hops (253), 1,105 spare cells and 4 repair cells. The scan
chains are 4,313 or 4,312 flops long (see Scan), and the spare cells are
described under Spare cells.

Changes in release 1.2
----------------------

Release 1.2 changes metal only. Every cell, filler and tap of release 1.1
keeps its master and place, and M6, M7, V5 and V6 keep every shape, so the
stepping needs new masks for M1 to M5 and V0 to V4 at most; the changed
shapes lie on V1 to V4 and M2 to M5 (run eco-2). Two
register fields are new:

==================  ===========================================================
field               function
==================  ===========================================================
``REVISION``        0x058, read-only: [15:8] major and [7:0] minor release
                    number, 0x0000_0102. A write there is ignored with OKAY.
``STATUS[3]``       ``CLIP_SEEN``: set by every output sample that ``CLIPPED``
                    counts, cleared by a write of 1 on the edge on which bits
                    2:0 clear, reset by ``rst_n`` alone, read as 0 while the
                    status is hidden (specification, "Clip flag")
==================  ===========================================================

Firmware tells the releases apart by the answer at 0x058: 0x0000_0102 with
OKAY in 1.2, and SLVERR in 1.0 and 1.1. Release 1.0 also answers SLVERR at
0x054. ``ID`` is the same in all three.

The change uses 75 spare cells of 14 groups: three spare flops, 25 NAND2,
22 NOR2 (2 of them as inverters), 14 inverters and 11 OAI21 as NAND2. An
input that a gate's function leaves unused stays on the group's TIELO,
which doesn't control a NOR2 used as an inverter or A2 of an OAI21 used as
a NAND2. No TIEHI is used. 134 nets have new wiring, on M2 to M5. The used
spare flops stay in their chains, so the chains keep their lengths (4,313
flops in chains 0 to 2, 4,312 in chains 3 to 6, 233 in chain 7). The spares
left for the next metal-only change are these, by kind:

==========  ====  ======================  ======================
kind        used  left, tie below M6      left, tie on M6 or M7
==========  ====  ======================  ======================
NAND2       25    73                      72
NOR2        22    76                      72
inverter    14    84                      72
buffer      0     49                      36
AOI21       0     49                      36
OAI21       11    38                      36
XOR2        0     49                      36
flop        3     46                      36
==========  ====  ======================  ======================

Spares in the last column belong to the 36 groups whose tie net runs on M6
or M7 (see Spare cells), which a change that holds those layers can't use.
Over the register file only groups 53 and 58 are usable. Group 53 has an
AOI21, an XOR2 and a buffer left, and group 58 two inverters, a NOR2, an
AOI21, an XOR2, a buffer and its flop.

Outline and layers
------------------

The die is the polygon below, in um, counter-clockwise from the origin at
the lower left corner of the bounding box, as the DEF's ``DIEAREA`` gives it.

.. code-block:: text

   (0, 0) (0, 273.780) (262.818, 273.780) (262.818, 177.930)
   (438.048, 177.930) (438.048, 0)

==================================  ===========================================
item                                value
==================================  ===========================================
bounding box                        438.048 x 273.780 um
notch, upper right                  175.230 x 95.850 um, its inner corner at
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
and the neighbour's wires bridge that gap.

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
pins adds to or takes from their slack. Inside the block the register
clock's root takes delay cells until its mean arrival at the registers is
within a few picoseconds of the core clock's at SS.

The timing views leave out register-to-register paths, so the chip's timer
does not see these, and the chip must hold the offset at the pins within
the table below. The bounds are the worst hold slack of the paths between
the clocks at FF, timed with both clocks ideal at the pins and the block's
own uncertainty (run clock-offset-1, on the release 1.2 layout). Setup
allows more than 100 ps either way at every corner.

=======================================  ==========  ================================
offset at the pins                       at most     binding paths
=======================================  ==========  ================================
``s_axil_aclk`` after ``clk``            17.6 ps     ``clk`` to ``s_axil_aclk``: status
                                                     and counters into the read data
``s_axil_aclk`` before ``clk``           13.8 ps     ``s_axil_aclk`` to ``clk``: the
                                                     settings into the core's copies
=======================================  ==========  ================================

The block's clock trees add the insertion delays below, from the pin to the
register and SRAM clock pins, for a rising edge at the pin with no
transition time. They are the timing models' ``min_clock_tree_path`` and
``max_clock_tree_path`` (views of run eco-1). The mean arrival at the
registers is the sign-off's figure (eco-1). The ECO's new sinks moved them by
less than 1 ps against release 1.0.

==================  ======  ===================  ================
clock               corner  min to max (ps)      mean (ps)
==================  ======  ===================  ================
``clk``             SS      262.7 to 365.5       334.7
``clk``             FF      157.7 to 231.8       205.3
``s_axil_aclk``     SS      325.6 to 344.8       338.6
``s_axil_aclk``     FF      201.2 to 216.4       210.7
==================  ======  ===================  ================

Resets
------

Both resets are synchronous and active low. Either can be asserted alone, in
the middle of traffic, or both together. The minimum lengths cover the pin
register, the reset tree and the logic behind it, as the interface
description derives them.

====================  ==========================  ==============================================
reset                 minimum length              effect
====================  ==========================  ==============================================
``rst_n``             16 ``clk`` cycles           stream state, FIFO, status and counters reset.
                                                  After release the memory clear runs and
                                                  ``s_axis_tready`` rises within 300 cycles.
                                                  Settings are kept
``s_axil_aresetn``    8 ``s_axil_aclk`` cycles    register slave held off and settings back to
                                                  their defaults, which the core takes at the
                                                  next start of frame, and ``VAR_P0`` at the
                                                  next clear
====================  ==========================  ==============================================

Port budgets
------------

The block's own constraints give every port a budget on its clock. The
budgets count from the mean arrival of that clock at the block's registers,
not from the clock pin. In the project's SDCs a procedure of the sign-off
command (``at_mean_arrival``) picks, on the routed tree, the register whose
clock pin lies nearest that mean, and every budget is set against that pin
with ``-reference_pin``. The hand-off SDCs hold the result as plain values
against the named pin, so they need no procedure. A top that clocks its own
launching and capturing registers at the block's mean insertion delay sees
the budgets as they stand. Every input is driven by a ``BUFx2_ASAP7_75t_L``
and every output carries 10 fF in sign-off.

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

The reference pins differ between the corners, because the register nearest
the mean is chosen at each corner alone, as sign-off times each corner
alone. In mode ``func`` they are the pins that sign-off chose (eco-1). The
ECO's new sinks moved the mean, so every pin differs from release 1.0's.
In mode ``shift`` the open timer that writes the SDCs leaves the registers
behind clock gates untimed, because ``scan_en`` is held at 1, so it takes
the mean over the other registers. Its pins there arrive within 1.5 ps of
sign-off's mean at SS and FF, and every port in that mode has 3,000 ps.

======  ======  ===============  ==========================================================
mode    corner  clock            reference pin
======  ======  ===============  ==========================================================
func    SS      ``clk``          ``u_line_buffer.read_register[3][3][50]$_DFF_P_/CLK``
func    SS      ``s_axil_aclk``  ``u_axil_regs.write_data[17]$_DFFE_PP_/CLK``
func    FF      ``clk``          ``u_blend.g_lane[0].u_lane.base_saturated_12[11]$_DFF_P_/CLK``
func    FF      ``s_axil_aclk``  ``u_axil_regs.setting_n_min[5]$_SDFFE_PP0P_/CLK``
shift   SS      ``clk``          ``u_stream_in.clamped_noise_r[14]$_DFF_P_/CLK``
shift   SS      ``s_axil_aclk``  ``u_axil_regs.s_axil_rdata[13]$_SDFFE_PP0P_/CLK``
shift   FF      ``clk``          ``u_stream_out.storage[4][36]$_DFFE_PP_/CLK``
shift   FF      ``s_axil_aclk``  ``u_axil_regs.s_axil_rdata[18]$_SDFFE_PP0P_/CLK``
======  ======  ===============  ==========================================================

The timing models state what the block itself needs at its pins. Setup and
hold count from the clock edge at the pin, so the insertion delay shows in
them. A negative setup lets data arrive after the edge. The figures are the
first entries of the tables, at the smallest transition and load, the
largest over the group's pins and both edges (views of run eco-1, mode
``func``).

=============================  ======================  ======================
inputs                         SS setup / hold (ps)    FF setup / hold (ps)
=============================  ======================  ======================
``s_axis_*``                   -17.7 / 288.1           -25.5 / 175.7
``m_axis_tready``              -58.3 / 233.9           -45.9 / 149.8
``rst_n``                      -177.2 / 263.9          -111.5 / 161.5
``s_axil_*``                   139.1 / 285.1           52.6 / 186.5
``scan_in[6:0]``               -139.7 / 270.0          -84.2 / 168.0
``scan_in[7]``                 -154.8 / 230.2          -115.0 / 158.9
=============================  ======================  ======================

Release 1.2 moves the register interface's figures, since it taps the
responses' and the handshake's nets (views of ``make views-eco12`` against
``make views-eco``, largest change over both edges):

========================================  ==================  ==================
port                                      SS (ps)             FF (ps)
========================================  ==================  ==================
``s_axil_arvalid`` setup                  +78.3               +36.6
``s_axil_awvalid``, ``_wvalid`` setup     +51.8, +64.7        +12.7, +11.2
``s_axil_bvalid`` clock to output         +104.6              +38.5
``s_axil_awready``, ``_wready`` clock     +31.7, +31.2        +12.1, +12.1
to output
``scan_out[7]`` clock to output           +31.5               +12.1
``s_axil_rdata`` clock to output          at most +3.0        at most +1.9
========================================  ==================  ==================

The budgets still hold (run release-1.2). Every port of the pixel streams,
``rst_n``, ``scan_en`` and ``scan_in``/``scan_out[6:0]`` moves by less than
1 ps.

=============================  ============================  ============================
outputs                        SS clock to output (ps)       FF clock to output (ps)
=============================  ============================  ============================
``s_axis_tready``              535.5                         305.3
``m_axis_*``                   456.3 to 525.1                274.6 to 309.0
``s_axil_*``                   458.7 to 749.9                276.9 to 416.3
``scan_out[6:0]``              461.5 to 480.8                267.7 to 289.1
``scan_out[7]``                460.7                         283.2
=============================  ============================  ============================

For example, the slowest register output at SS leaves the pin 749.9 ps
after the ``s_axil_aclk`` edge at the pin, which leaves the top 629 ps of
the 1,379.2 ps cycle. One input changed with the ECO: ``s_axil_arvalid`` now
also selects ``CLIPPED`` into the read data, and its setup at SS rose from
46.1 to 139.1 ps (the same figure on release 1.0's views), within its 760 ps
budget.

The two byte-address bits ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``
are not decoded and have no arcs. ``scan_en`` has none either, because both
modes hold it by case analysis.

Scan
----

Full scan uses eight chains of SDFH flops, 30,420 in all in release 1.1:
1.0's 30,253, the ECO's 82 registers and the 85 spare flops (run eco-1,
``scripts/check_floorplan.tcl`` on the ECO's layout).

=======  ===============  ===================  ==================  ===============
chain    clock            in                   out                 flops
=======  ===============  ===================  ==================  ===============
0 to 6   ``clk``          ``scan_in[0:6]``     ``scan_out[0:6]``   4,313 or 4,312
7        ``s_axil_aclk``  ``scan_in[7]``       ``scan_out[7]``     233
=======  ===============  ===================  ==================  ===============

Chains 0, 1 and 2 have 4,313 flops and chains 3, 4, 5 and 6 have 4,312 (in
1.0, 4,288 and 4,289). Within a chain the flops follow the leaves of the clock
tree, so that most scan hops stay on one leaf, and the ECO put each new flop
behind a flop of its own leaf and moved the cut points between the chains.
No chain crosses clocks. SDFH has only ``QN``, so every flop inverts, and the
buffers and inverters in the chains add an even number of inversions.
Chains 3, 4, 5 and 6 therefore deliver the shifted data true at
``scan_out`` and chains 0, 1, 2 and 7 inverted. The scan shift simulation of
the final netlist (``make scan-shift-eco``, run eco-1) shifts a pattern
through every chain and compares every bit with this parity.

``scan_en`` is 0 in mode ``func`` and 1 in mode ``shift``, where both clocks
run at 10 ns. Sign-off never times it, so the chip should treat it as a
static mode signal and change it only while both clocks are stopped, or time
it in its own test constraints. The clock gates take ``scan_en`` on their test
enable.

Spare cells
-----------

Release 1.1 carries 85 spare groups, 1,105 cells, for fixes after tape-out
that change metal only (run eco-1). Each group holds one scan flop
(``SDFHx1``), two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, a ``BUFx2``, an
``AOI21x1``, an ``OAI21x1``, an ``XOR2x1``, a ``TIEHIx1`` and a ``TIELOx1``, all
LVT. The group's ``TIELO`` drives every gate input and the flop's ``D``, and the
gate outputs are open. Group ``N`` is named ``spare_NNN_ROLE`` (for example
``spare_012_nand2_1``, ``spare_012_tie`` for its tie net). The floorplan notes
give the grid (10 um over the register file and status, the correction and
the output stage, 20 um elsewhere in the rows) and its measured reach. In the
middle column and the arm half of each unit's cells have a spare NAND2 within
about one pitch, but the channels between the macros hold only two groups.
A tenth of the line buffer's cells lie more than 169 um from a spare NAND2,
where the detour to it and back costs about 540 ps of the 689.6 ps period
(run eco-1's layout, measured by ``make spare-reach``). A metal-only fix in
the macro channels is therefore possible only on a path with that much
slack.

A spare flop is stitched into a ``clk`` chain, with ``SE`` on ``scan_en`` and
its clock on the leaf whose buffer is nearest, so it shifts like any other flop
and is counted in the chain lengths. Its ``D`` is tied low and its ``QN`` feeds
only the next flop's ``SI``.

A metal-only ECO uses a spare as follows. The gate's inputs are cut from the
tie net and wired to the new signals, and its output is wired to the load.
An input that the function doesn't use goes to the level that doesn't
control the gate, from the group's ``TIEHI`` or ``TIELO``. A used spare flop
stays in its chain: only its ``D`` is cut from the tie and wired to the new
logic, and its ``SI``, ``SE``, clock and hop to the next flop stay as they
are, so that the chain lengths, the one-flop balance between chains and the
test program are unchanged. Its ``QN`` then also drives the new loads. Base
layers, the fillers and every other cell stay as they are. A net that gains
or loses a pin is routed again whole, so a group can be used only if its tie
net has no wire on M6 or M7: in 36 of the 85 groups the tie runs on M6 or M7
to the group's flop beside its leaf buffer, which leaves those groups' gates
out of reach of a change that holds the grid's layers (run eco-2).

Power
-----

The block has one supply, ``VDD``, and its ground ``VSS``. Power enters
through bump sites on a 40 um array that starts at (20, 20) um. VDD and VSS
alternate along each column and between neighbouring columns, in a
checkerboard, and the site at (20, 20) um is VDD. Of the 77 sites inside the
bounding box, 12 lie over the notch and belong to the neighbour, and 65
(33 VDD, 32 VSS) land on the block. Each site lands on its net's M7 bundle,
seven wires of 0.544 um under each bump column. The LEF's ``VDD`` and
``VSS`` pins are exactly these bundles, 77 shapes a net, and carry no other
shape. The IR-drop maps and the worst spots are in the summary.

=====================================  ======================  ===============
figure                                 value                   source
=====================================  ======================  ===============
VDD at SS / TT / FF                    0.63 / 0.70 / 0.77 V    kit's Liberty
power at the bench workload, typical   357 mW, 290 mW of it    eco-1
                                       in the 36 SRAMs
                                       (estimate)
static IR drop, VDD / VSS              2.19% / 2.32%, limit    eco-1
                                       3% (estimate)
=====================================  ======================  ===============

The block's drop uses most of the 3% limit. In a hierarchy the limit is
shared between the levels, so the chip's grid above the bumps has what is
left.

Hand-off views
--------------

``make views`` writes the views from the final layout of the flow into
``build/views/``, and ``make views VIEWS_FROM=DIR`` from another folder that
holds ``6_final.def``, ``6_final.gds`` and ``6_final.v``. It ends with the
views check. The views must be written again after any change to the
layout. ``make signoff`` writes them as one of its steps.

=====================================  ==================================================
file                                   contents
=====================================  ==================================================
``dasyure_fpn.gds``                    the layout on M1 to M7, a copy of
                                       ``6_final.gds``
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
``dasyure_fpn_func_SS.sdc``,           the block's constraints for each mode and corner,
``dasyure_fpn_func_FF.sdc``,           as the timer wrote them on the routed layout
``dasyure_fpn_shift_SS.sdc``,
``dasyure_fpn_shift_FF.sdc``
=====================================  ==================================================

A top reads the abstract and, for each corner, that corner's model. For a
flat run of the chip the block's netlist is read with the corner's SPEF
(``read_spef -path`` with the instance name), and the block's SDC of the
mode and corner serves to time the block alone or to compare the top's
budgets with it. Its reference pins are leaf pins of the block, so inside a
top they take the instance name in front.

Each model and each SDC is written in a session of its own, so that no other
corner's delays enter it. The models are written from the mode's SDC
without the ``set_driving_cell`` lines, so that no driver on the clock port
enters their arcs. Things to know when using them:

- The models carry no on-chip-variation derate. Sign-off derates the block
  by 5%, and the SRAMs by 10%, so the top should derate the block's cell as
  it does its own paths. The SDCs keep the derates.
- The SRAM has a typical view only, so its arcs at SS and FF, and every
  figure of the models that passes through an SRAM, are estimates.
- The shift models hold the same arcs as the functional ones, so holding
  ``scan_en`` at 0 or 1 removes no arc.
- The kit has one set of extraction rules, so the SS and FF parasitics hold
  the same resistance and capacitance. A file is written for each corner so
  that the top can read each corner's own.
- The model's area is the L's, 103,132.986 um2, not the bounding box's.
- The SPEF files are extracted as sign-off extracts the layout, and on the
  release layout they are byte-identical to sign-off's apart from the
  header. The hand-off SDCs of mode ``func`` then give the same slack as
  the project's SDCs with sign-off's parasitics.

``scripts/check_views.py`` checks every port of the netlist's top module in the
LEF and each model, with its direction and bus width, the LEF's size and each
model's area against the DEF's die, obstructions on M1 to M7 that cover the L
and leave the notch open, no geometry on any other layer, supply pins on the
DEF's M7 bundles, every pin shape against the DEF, the clock ports, setup and
hold arcs on every input that the SDC budgets, and delay arcs on every output.
It fails a view that sources a file, calls ``at_mean_arrival`` or names a
path of the machine it was written on, in the SDCs, the LEF, the models, the
netlists and the SPEF files. It does not check the GDS, and it does not
compare the models' numbers with sign-off.

Derived technology
------------------

The cost-down stepping has no M8 or M9, so the block is built on a copy of
the kit's platform that ``scripts/derive_tech.tcl`` writes into
``build/platform/asap7_m7`` (``make tech``). The kit itself is only read.
The script removes M8 and M9 and every via above M7, which is V7 (M7 to M8),
V8 (M8 to M9) and V9 (M9 to the pad layer). V9 goes too because it is a via
above M7, and because once M9 is gone a V9 layer left in the LEF would sit
on M7 with no via defined, and the router then refuses the whole technology.
The pad layer stays.

=================================  ==================================================
file of the platform               what is removed
=================================  ==================================================
technology LEF                     the layers V7, M8, V8, M9 and V9, the vias
                                   ``VIA78``, ``VIA89`` and ``VIA9Pad``, and the via
                                   rules ``M8_M7``, ``M9_M8`` and ``Pad_M9``
``setRC.tcl``                      the two lines that set M8 and M9 resistance
``openRoad/make_tracks.tcl``       the two lines that make M8 and M9 tracks
KLayout technology                 GDS layers 75, 80, 85, 90 and 95 from the layer
                                   map and the connectivity
KLayout layer properties           the 19 entries of those layers
=================================  ==================================================

Everything else is copied unchanged, line for line. The ``openlane/``
folder, which holds another flow's settings with M8 and M9 routing, is left
out, and the DRC deck keeps its M8 and M9 rules, which check empty layers.

``scripts/check_tech`` holds the derived technology LEF to this. It fails if
the LEF defines or names any removed layer, if it lacks any other layer of
the kit's LEF, or if any statement outside the removed layers and their vias
differs from the kit's, line for line and in the kit's order. The derived
LEF passes with 156 statements as in the kit. Its bad inputs are the kit's
own LEF, a derived LEF without the pad layer and one with a single M7
spacing changed (``make case-tech-kit case-tech-no-pad
case-tech-m7-spacing``), and each fails for its own reason.
``scripts/check_gds_layers.py`` then finds no object on GDS layers 75 to 95
in the final GDS.

Open items
----------

These are the open items of the block as the README lists them, and the
limits of the views.

- ``LANES = 4`` is built in the RTL and simulated, and placed on the 8-lane
  outline, but it was not routed or signed off. The views are of the 8-lane
  block.
- Four mutants survive the testbench (run release-1.2). Three are release
  1.0's: none changes what the specification defines at the pins, so none
  has a test; two are proved equivalent at their own units' pins, and no
  proof at the block's pins has ended (mutants-2). The fourth holds bit 29
  of the published ``CLIPPED`` total at 0, which the counter's own proof
  catches (clip-count-proof).
- The equivalence checker gives no answer on a gate changed in the blend's
  write-back beat counter, a listed miss. A register-paired comparison with
  open tools finds that gate and passes the routed netlist (mutants-2).
- Hold at the block's sign-off has 1.7 ps left at the fast corner (run
  release-1.2). The flow keeps 5 ps of hold margin against its own
  extraction, which covers its difference from sign-off at 99% of the ends.
