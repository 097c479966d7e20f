Dasyure-FPN floorplan and power grid
====================================

The block is an L. The sensor-interface block abuts it in a notch at the upper
right, so the pixel input enters on the notch's vertical inner edge, the pixel
output leaves on the left edge beside the arm, and the register interface,
clocks, resets and scan sit on the bottom edge. The 36 ``fakeram_256x128``
macros stand upright in three tiers of 84 um, and the standard cells fill the
middle column, the pin channels, the gap between the tiers and the correction
band along the bottom of the arm.

.. code-block:: text

    270 +----------------------------------------+
        |out |  offsets and variances (8)  | in  |   notch: sensor interface
        |    |  4 channels                 |stage<- s_axis
 m_axis <------ correction band ------------+----+-------------------------+
    175 +-----------+-----------+------------------------------------------+
        | statistics| window    | line buffer, upper tier (10)             |
        | 2 banks   | filter    | 5 channels, one per line slot            |
        | 2 channels| gate      |------------------------------------------|
        | (8)       | blend     | line buffer, lower tier (10)             |
        |           | drift,regs|                                          |
      0 +-----------+-----------+------------------------------------------+
        0          95  s_axil, clk, rst_n, scan   195                    432

Outline
-------

The plan's first estimate has 50,561 um2 of macros (36 x 16.72 x 84 um) and
about 11,600 um2 of cells. At the starting utilization of 62% the L's core must
hold about 100,300 um2. The notch takes 0.4 x 0.35 = 14% of the bounding box,
so the box is about 116,600 um2, which at 1.6:1 gives 432 x 270 um. The notch
is then 172.8 x 94.5 um, and its corner sits at (259.2, 175.5) um on the site
and row grids.

The die is a six-vertex polygon. ``flow/floorplan.tcl`` takes the bounding box
from ``DIE_AREA`` in ``flow/config.mk``, cuts the notch at the shares above,
and calls ``initialize_floorplan`` with the polygon, so the rows stop at the
notch. The core keeps one row (0.27 um) inside every horizontal edge of the L,
because the followpin rails straddle the row edges and would otherwise reach
outside the die and into the notch. A hard placement blockage covers the notch
as well. The core of the L then holds 100,077 um2 of rows.

At RTL freeze only ``DIE_AREA`` and ``CORE_AREA`` change. The macros, pins,
grid and bump sites are all placed by query on the outline, and
``scripts/check_floorplan.tcl`` measures the utilization over the L.

The re-pipelined RTL synthesizes to 63,787 um2 with the macros (run
place-3), so 62% needs 102,882 um2 of L core. Scaling the box by the square
root of 102,882 / 100,077 gives 438.048 x 273.78 um (8,112 sites by 1,014
rows), with the notch's corner at (262.818, 177.930) um and 102,896 um2 of
rows in the L. This is the outline in ``flow/config.mk`` now. The bump list
in ``signoff/dasyure_fpn.power.toml`` is generated again whenever it
changes.

Macros
------

A macro's pins sit on M4 along one long edge, which is the left edge in R0. Two
macros face each other across a pin channel, the left one in MY and the right
one in R0, and pairs stand back to back. Channels are 14 um to start with.
Origins lie on the site grid across and on the M4 pitch (0.048 um) upward, so
every macro pin lands on an M4 track.

==================  =====  =====================================  ===================
group               pairs  pairing                                x range (um)
==================  =====  =====================================  ===================
column statistics   2      bank k: quarters 0 and 1 in the        0 to 94.966
                           lower tier, 2 and 3 in the upper
middle column       none   window, filter, gate, blend, drift     94.966 to 194.454
                           and register file
line buffer         5      slot s: quarters as above              194.454 to 431.980
offsets, variances  4      offset q (MY) faces variance q (R0)    34.560 to 224.566
==================  =====  =====================================  ===================

A pair is 16.72 + 14.006 + 16.72 = 47.446 um wide (the channel rounds up to
a site), and pairs repeat every 47.520 um. Back to back, two macros' M4
obstructions must stand the wide-metal spacing of 0.072 um apart, rounded up
to a site. A first placement left a 0.02 um sliver there, and the router
marked one spacing fault along every such sliver.

=========  ============  ==============================================
tier       macro bottom  room
=========  ============  ==============================================
lower      0.288 um      sits on the first M4 pitch above the core edge
upper      91.200 um     top at 175.200, under the core's notch edge
                         (175.230); 6.912 um between the two tiers
arm        185.712 um    top at 269.712, under the core's top edge
                         (269.730); the correction band below it is
                         10.482 um high
=========  ============  ==============================================

Everything fits, with 99.488 um for the middle column and about 34.6 um at
each end of the arm for the output stage (left) and the input stage (right). The
rows that the macros cut keep a 2 um halo, so a 14 um channel holds rows about
10 um wide. Every such row still ends in a tap cell at both ends.
``flow/macros.tcl`` prints these figures and stops with the shortfall if a
new outline cannot hold the tiers. The lower body must stay at least
2 x 84 um plus margins high, so H cannot drop much below 266 um.

Pins
----

``flow/pins.tcl`` runs after the power grid, so it can keep every pin clear of
supply wires and vias on its layer. Pins are 0.5 um long, spread evenly over
the free tracks of their span, 5 um in from each corner. The router takes the
notch for an obstruction and marks any pin that touches it, so the pins on
the notch's edge stop 0.1 um short of it. The neighbour's wires bridge that
gap at the top level.

===============================  ========================  =====  ===============
pins                             edge                      layer  span (um)
===============================  ========================  =====  ===============
``s_axis_*`` (116)               notch's inner edge        M4     y 180.5 to 265
``m_axis_*`` (116)               left edge, beside the     M4     y 180.5 to 265
                                 arm
``s_axil_*``, ``scan_*``,        bottom edge, under the    M5     x 100.0 to 189.5
``clk``, ``rst_n`` (127)         middle column; ``clk``
                                 and ``rst_n`` in the
                                 middle
===============================  ========================  =====  ===============

Power grid
----------

Power enters at bump sites on a 40 um array that starts 20 um from the lower
left corner of the bounding box. VDD and VSS alternate along each column and
between neighbouring columns, so each column carries a VDD bundle and a VSS
bundle side by side on M7 and both nets reach every column.

=====  ===================================================================
layer  wires
=====  ===================================================================
M1     followpins, 0.018 um
M2     followpins, 0.018 um
M5     VDD and VSS pairs of 0.408 um straps, 0.072 um apart, every
       2.688 um, crossing every macro and dropping V4 vias onto its M4
       rails; one more 0.6 um strap between the pairs, of VDD right of
       x = 370 um and of VSS over the first 38 um right of the notch's
       inner edge
M6     bundles of 2 VDD and 2 VSS wires of 0.544 um, every 16.896 um; one
       more VDD and VSS pair halfway between them in the three intervals
       below the notch, and one just below the notch's lower edge
M7     a bundle of 7 VDD and 7 VSS wires of 0.544 um under each bump column
=====  ===================================================================

M6 and M7 take widths of 0.032, 0.16, 0.288, 0.416 and 0.544 um only, so a
wide strap is a bundle of 0.544 um wires. Wires wider than 0.033 um need
0.072 um to their neighbours, so one wire keeps signal wires off 11 tracks of
0.064 um. pdngen keeps two straps of a layer at least twice that spacing
apart, so the wires of a bundle stand 0.704 um (11 tracks) apart, every wire
centred on a track, and a bundle of n wires closes 11 n tracks. The M6 to M7
vias use a cut pitch of 0.08 um because the default arrays break the V6
spacing rule.

The plan estimated 4.4 um of M7 per net in each column. Eight wires per net
would close 176 of the 625 tracks in a 40 um column (28%), over the limit of
25%, so each net has seven (3.81 um). ``scripts/grid_tracks.tcl`` measures the
shares on the final layout.

=====  =================  ===========  ==========  =====
layer  estimate           measured     limit       margin
=====  =================  ===========  ==========  =====
M7     154 / 625 = 24.6%  24.8%        25%         0.2
M6     44 / 264 = 16.7%,  18.8%        20%         1.2
       66 / 264 in the
       three intervals
       below the notch
=====  =================  ===========  ==========  =====

The M7 figure is a little over the estimate because the VDD half of the bundle
at x = 260 um lies inside the arm and runs up it. Note that the M7 margin is
0.2 points, so no further M7 strap fits.

M5 has no track limit, and it is where the grid gets its strength. The
first grid had thin M5 (0.12 um every 5.376 um) and followed the plan's
estimate, which assumed 3.1 uA/um2. The sign-off measured 4.34% on VDD and
5.69% on VSS (run full-2), because the macros are charged 8.1 mW each and the
line buffer's corner of the die draws about 9 uA/um2. Trials on that
layout, with the resistance of one layer at a time set to almost zero,
showed where the drop came from: M7 with its vias took about 2.4 points,
M6 0.7, M5 with its vias 1.4 and the rails and lower vias 1.2 (record
route-2). The present M5 pairs carry vertical current beside M7 and feed
each macro's rails from straps 2.7 um apart. They close about 40% of the M5
tracks. Only two columns of cuts join each rail to an M5 strap, so the via
stacks leave most of the M3 and M4 tracks under the straps to signals.

Two spots lie far from their own net's bumps and get one extra M5 strap
between the pairs. Right of x = 370 um the VDD sites at y = 180 um fall in
the notch, so that corner takes its VDD from sites 40 to 77 um away. Right
of the notch's inner edge the bundle at x = 260 um has its first VSS site at
y = 60 um. The M6 pairs that the arm had are now below the notch, where the
macros draw most of the power. With wide M5 the arm's drop stays at
1.8% on VDD and 2.1% on VSS without them, in the trial of the final grid on
the full-2 layout (record route-2).

The sign-off of the layout with this grid reads 2.42% on VDD and 2.49% on
VSS at 360 mW (run full-3).

Bump sites
----------

``scripts/bumps.tcl`` reads the placed or floorplan database and writes
``signoff/dasyure_fpn.power.toml``, which the sign-off configuration includes.
Of the 77 sites on the array inside the bounding box, 12 lie over the notch and
belong to the neighbour. Each of the other 65 (33 VDD, 32 VSS) is a source on
every M7 wire of its net's bundle at the site's height, so VDD gets 231
source points and VSS 220. The site at (20, 20) um is VDD. The file must be generated
again whenever the outline or the grid changes.

Scan
----

``flow/scan_swap.tcl`` runs after the floorplan. It rebuilds every
``DFFHQNx1`` to ``x3`` as the ``SDFH`` of the same drive and flavour under the
same name (odb cannot swap masters whose pins differ) and ties SE to
``scan_en``. A ``DFFHQx4`` gets ``SDFHx4`` with an inverter ahead of D, and
any other flop stops the flow. Clock gates are left alone, since their SE pins
are on ``scan_en`` in the RTL.

``flow/scan_stitch.tcl`` runs after global placement. It traces each flop's
clock pin back to its port, orders the flops of each clock along a serpentine
over 5 um stripes, and cuts the order into equal chains. The flop nearest
each ``scan_out`` pin is then moved to the end of its chain, because the
functional mode times the last flop to its pin against the 345 ps budget.
Only the shift path pays the longer hop. The ``scan_out`` ports are tied low
in the RTL, and the stitch moves each tie's load to the chain's last QN.
SDFH has only QN, so the chains invert.

Before global placement ``flow/regions.tcl`` puts the output stage
(``u_stream_out``) at the left end of the arm, the input stage
(``u_stream_in``) at the notch edge and the correction in the band under the
arm, as placement regions found from the macros and rows. The placer keeps
other cells out of a region that holds cells, so the regions are no larger
than the band. The target density is 0.65, since at 0.55 the blend lanes
spread out of the middle column into the macro channels. After the
placement's slew and capacitance repair, ``flow/place_repair.tcl`` repairs
setup, so the clock tree starts from a placement that nearly meets the
clock (run place-4).

========  ===============  ===================================
chains    clock            ports
========  ===============  ===================================
0 to 6    ``clk``          ``scan_in[0:6]``, ``scan_out[0:6]``
7         ``s_axil_aclk``  ``scan_in[7]``, ``scan_out[7]``
========  ===============  ===================================

The repair after placement builds the ``scan_en`` buffer tree.

Once the clock tree is built, ``flow/scan_restitch.tcl`` stitches the chains
again. Each chain keeps its ports, its clock and its last flop, and the flops
ahead of that are taken leaf by leaf: the leaves of the tree in serpentine
order over 20 um stripes, the flops of a leaf over 5 um stripes. A scan hop
is a single short wire, so a hop between two leaves fails hold on the skew
between them. At the fast corner with no hold repair, 3,054 of the 30,253
scan hops had under 5 ps of hold slack in the placement order, and 126 in
leaf order (``make hold-report HOLD_STAGE=cts`` on the route-2 placement,
the second time with ``HOLD_HOOK=flow/scan_restitch.tcl``).

Hold
----

Every repair from the clock tree on aims at 5 ps of hold slack
(``HOLD_SLACK_MARGIN``), and pads only the ends that miss it. The margin is
the difference between the flow's routed hold slack and sign-off's, taken end
by end on the route-2 layout against run full-3 (ends with under 40 ps at
the fast corner):

===================  =======  ===========  ===============  ==========
path                 ends     median (ps)  99th pct. (ps)   worst (ps)
===================  =======  ===========  ===============  ==========
into a flop or port  47,593   0.6          5.3              15.9
into an SRAM         1,936    3.0          13.9             16.6
===================  =======  ===========  ===============  ==========

A positive figure means the flow reads more slack than sign-off. The SRAM
data inputs would take the flops' margin almost three times over, so the
layout constraints (``constraints/flow.sdc``) give the 36 SRAM clock pins a
hold uncertainty of 17 ps in place of the clock's 8, and the margin stays at
5 ps for every other end. Sign-off's own constraints keep 8 ps.

The scan flop's library puts no condition on its setup and hold arcs, so
both modes time the scan input and the data input of every flop alike. The
hold repair after the tree runs twice: in the functional mode with
``scan_en`` held low, and in the shift mode, which finds nothing more (run
hold-4). Elsewhere ``scan_en`` is timed from its port, so that the repairs
keep its buffer tree within the slew limit.

Release 1.1 ECO and spare cells
-------------------------------

Release 1.1 is an ECO on the routed 1.0 layout (``scripts/eco``), so the
outline, macros, pins, grid and every 1.0 cell keep their places. The 1.0
layout has a filler in every free site. The ECO takes them out, places the
new cells with every 1.0 cell locked, and puts each filler back under its own
name unless a new cell now covers it. The gaps that the new cells leave are
filled anew (``ECO_FILL_*``).

New cells start between the pins they connect to, with the 1.0 pins weighted
four times, and the router's placer makes the places legal. A tap on a 1.0
register goes through a buffer beside that register, because the register's
own loads can lie 50 um off already (``e2_data`` feeds a subtractor in the
middle of the correction band) and a second long wire on its weak output cost
36 ps on the subtractor's path in a first trial. The new flops take the clock
leaf of their nearest 1.0 flop, at most four a leaf, and go into the clk
chains behind a flop of their leaf. The chains' cut points then move along
the leaf order until the seven clk chains end within one flop of each other.
A moved cut point hands the old hop net to the new neighbour, buffers and
all, so no hold buffer is left without a load. A new hop longer than 10 um
that starts on a register's functional output gets a buffer there.

Spare cells
~~~~~~~~~~~

Spare groups make later fixes possible in metal alone. A group holds the
block's scan flop, two NAND2, two NOR2, two inverters, a buffer, an AOI21, an
OAI21, an XOR2, a TIEHI and a TIELO, all LVT (5.1 um of row, 1.37 um2). The
TIELO drives every input of the group and the flop's D. The gates' outputs
are open, and the gates and their tie net are kept from repair. The spare flop
is stitched into a clk chain with ``SE`` on ``scan_en`` and its clock on a
leaf like any new flop, so full scan holds and neither scan script needs an
exception. A spare flop on a leaf adds 0.6 fF to a leaf of about 20 fF, which
the four-a-leaf rule and the clock-path slew check cover. A flop with its clock
tied would be an unclocked register, which the sign-off's constraint check
fails.

A fix that uses a spare adds a detour from the path to the spare and back.
With the platform's signal wire (32 ohm and 0.17 fF per um) and an x1 driver
of about 4 kohm, a detour of ``2d`` costs ``4 kohm x 0.17 fF x 2d + 0.5 x 32
ohm x 0.17 fF x (2d)^2``. That is 15 ps at ``d = 10`` um (2% of the 689.6 ps
period), 32 ps at 20 um (5%) and 340 ps at 125 um, half the period.

The groups sit on a square grid from the die's corner. The register file and
status, the correction and the output stage, where late changes are
likeliest and paths run closest to the period, get a pitch of 10 um, and the
rest of the rows 20 um. The dense areas are the middle 80% in x and y of each
of those units' cells, found by query. A grid point is used only if it lies
in a row, 4 um clear of a macro and 4 um in from the row's ends. This gives
85 groups, 33 of them on the dense grid, and 1,105 cells, 1.1% of the
standard cells (run eco-1). Each cell goes to the free sites nearest its
group's point, at most 2 um off.

The grid was meant to keep a spare within one pitch of every cell. It does
not. ``make spare-reach`` measures, on run eco-1's layout, the Manhattan
distance from the centre of every standard cell to the centre of the
nearest spare NAND2. Cells are taken by unit from their instance names, and
by area for the channels, where a unit's channels are the bounding box of
its macros less the macros (the pin channels and the gap between the
tiers). Distances are in um and detours in ps.

===============================  ======  ======  =======  =====  ======  =======
cells                            count   median  90th     max    detour  detour
                                                 pct.            median  90th
===============================  ======  ======  =======  =====  ======  =======
``u_blend``                      38,680  10.7    36.5     93.4   16      64
``u_line_buffer``                16,929  53.6    169.4    237.6  104     543
``u_gradient_gate``              8,769   18.6    123.2    152.9  29      332
``u_residual_filter``            7,601   9.9     52.6     183.9  14      102
``u_column_stats``               4,114   41.9    76.2     100.0  76      167
``u_stream_out``                 2,520   5.4     11.5     41.5   8       17
``u_offset_store``               2,306   11.9    82.2     92.4   18      185
``u_stream_in``                  2,015   14.3    23.7     52.0   22      38
``u_correction``                 1,565   5.9     27.2     44.8   8       45
``u_axil_regs``                  1,103   12.3    38.8     44.5   18      69
``u_drift``                      1,060   9.5     45.6     58.6   14      85
``u_clip_count``                 64      6.2     9.5      10.4   9       14
top level (buffers, glue, ECO)   14,916  25.9    127.7    237.1  42      351
channels, column statistics      8,499   38.9    68.8     100.0  69      145
channels, line buffer            22,988  85.4    168.9    237.6  195     540
channels, offsets and variances  7,749   39.4    74.7     92.6   71      162
all channels                     39,236  51.5    145.0    237.6  99      426
===============================  ======  ======  =======  =====  ======  =======

The nearest spare of any kind is at most 8 um nearer at the median, and at
the 90th percentile too except in the correction (9.2 um against 27.2), so
the NAND2 figures stand for the group. In the middle column and the arm the
medians lie within the pitch, except the register file's 12.3 um against 10.
The 90th percentiles exceed it in every unit but ``u_clip_count``, because
a share of most units' cells sits in the channels next to them (19% of the
blend's, 21% of the register file's, 54% of the gradient gate's). The macro
areas hold two groups in all, at (70, 90) and (270, 90) um, where a pin
channel crosses the gap between the tiers. A pin channel's rows are 9.9 um
long between the 2 um halos, so the two 4 um clearances leave a window about
2 um wide on the channel's centre line. The 20 um grid's columns lie at 10
um plus multiples of 20 and miss all 11 windows, and the dense areas do not
reach the channels. A metal-only fix in the line buffer's channels therefore
costs 195 ps of detour at their median and 540 ps, 78% of the period, at
their 90th percentile, and is possible only on a path with that much slack.

The next release that changes base layers should put the channel groups on
the centre line of every pin channel, at a pitch ``s`` along it, in place of
the die-corner grid there. A cell in a 14 um channel then lies at most 7 um
across and ``s / 2`` along from a group, so ``s = 26`` um keeps every channel
cell within 20 um, the coarse grid's bound, and ``s = 21`` um puts exactly
four groups beside each 84 um macro. That is 72 more groups (936 cells, 99
um2) on the 11 channels, which hold 10,043 um2 of fillers and decaps in run
eco-1, and 72 more flops for the clk chains. The clearances can stay, since
the centre line lies inside the window, and no group has to go into the halos
or beside the tap cells at the row ends. Only where the channel grid starts
changes.

``make spare-reach`` also measures this as a trial on run eco-1's layout,
with the extra groups taken as points on the centre lines. The 90th
percentile then falls to 13.9 um for the line buffer, 21.1 um for the
gradient gate, 12.8 um for the column statistics and 15.0 um over all the
channels (23 ps). No cell lies farther than 32.3 um from a spare NAND2. The
farthest sit in the gap between the tiers above two back-to-back macros, up
to 24 um across from a centre line, and in the correction band under the
arm's outermost macros.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed DEF or database to the
floorplan and scan targets. It prints a line for each check, ends with
``N passed, N failed`` and exits 1 on any failure or when it cannot read its
inputs.

===============  ==============================================================
check            rule
===============  ==============================================================
outline          an L with the notch at the upper right, 1.6:1, notch 0.4 W x
                 0.35 H, each within 2%
utilization      cells, taps and macros over the L's core, 62% +- 5 points,
                 judged on a placed design; on a routed one (with fillers)
                 the figure is printed only
keepout          no instance, row, pin, supply wire or routed wire in the notch
pins             each pin on its edge (the notch's within 0.2 um of it) and on
                 M1 to M7; ``clk`` and ``rst_n`` within 10% of the middle of
                 the bottom group
macros           R0 or MY only, two tiers in the lower body and one in the arm,
                 every tier of a group a facing pair (MY left of R0) across a
                 channel of 10 to 20 um, a middle column of at least 50 um
scan             every flop a scan flop, eight chains from ``scan_in[i]`` to
                 ``scan_out[i]``, chains 0 to 6 on ``clk`` and 7 on
                 ``s_axil_aclk``, no flop twice or missing, the ``clk`` chains
                 within one flop of each other, every SE on ``scan_en``
layers           ``MAX_ROUTING_LAYER`` is M7 in ``flow/config.mk``, and no
                 shape lies on M8, M9, V7 or V8
===============  ==============================================================

The scripts run in openroad on a DEF with the kit's LEFs, or in the tool that
wrote a database on that database::

    DESIGN_DEF=build/flow/results/asap7/dasyure_fpn/base/3_place.def \
      PLATFORM_DIR=build/platform/asap7_m7 \
      openroad -no_init -exit scripts/check_floorplan.tcl

``scripts/grid_tracks.tcl`` and ``scripts/bumps.tcl`` take the same variables.
``CHECK_CASE`` names a script in ``tests/cases`` that spoils the design before
the checks. Each of those cases was seen to fail its check, and the clean
placement to pass.

First placement
---------------

The first synthesized netlist (77,100 cells, 24,728 registers) went through
this floorplan, placement, the clock tree and routing on the derived kit,
with the router on 8 threads. Its standard cells and macros fill 62.8% of
the L's core as synthesized. The figures below come from that run.

===============================================  ===========================
figure                                           value
===============================================  ===========================
utilization over the L after placement           65.7%
(scan flops, taps and placement buffers added)
global placement, target density                 0.55
global placement, final overflow                 0.099
placement density in the middle column           43%
placement density in the correction band         52%
placement density in the line-buffer channels    30%
global placement time                            11 to 27 s
chains (``clk``, ``s_axil_aclk``)                7 x 3,499 to 3,500, 1 x 233
global route overflow (of it on M6)              898 (643)
router violations after detailed routing         0
===============================================  ===========================

``scripts/check_floorplan.tcl`` passes on the placed design. The global
route's overflow gathers in the lowest 20 um of the first two line-buffer
channels (x 200 to 280 um), where M6 is the only horizontal layer over the
macros, and detailed routing clears it. The ``s_axil_aclk`` chain holds only
that clock's 233 flops, because no chain may cross clocks, so the seven
``clk`` chains set the shift length.

Sign-off's placement, macro, grid and routing checks (run alone with
``--only``) passed on the routed design, so they accept the polygon die.

The first whole sign-off (run full-1) found the VSS drop at 9.9% under the
notch's lower edge. The regular M6 bundle at 177.4 um lies across that edge,
so the rows right of the notch had no VSS strap on M6 for their top 16 um.
The pair added just below the edge brought that spot to 4.1% and the M6
share to 19.1% (run full-2, route-1). Both rails still miss 3% over the
line-buffer tier (4.34% VDD, 5.69% VSS), where the 36 macros are charged
8.1 mW each in sign-off, against the 4 mW (2 mW for offsets) that the IR
estimate above assumes. At 4.1 mW a macro the drop is still 3.61% on VDD and
4.64% on VSS (run ir-spec), so the estimate above is short as well: the
lower tier's channels carry the macros' current along their whole length.
``signoff/pending`` keeps the miss.

RTL freeze
----------

The RTL is frozen at the 8-lane configuration of the first full pass
(route-1), and with it the outline: a bounding box of 438.048 x 273.78 um
with the notch's corner at (262.818, 177.930) um. Later changes to the RTL
go through the ECO path of the specification, with the outline, macros, pins
and grid unchanged.
