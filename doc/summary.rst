Dasyure-FPN timing, IR and track-usage summary
==============================================

This is the sign-off summary of releases 1.1 and 1.2 of Dasyure-FPN, the flat
8-lane block on ASAP7 with routing on M1 to M7: release 1.0's layout with the
``CLIPPED`` register and 85 spare groups added as an ECO. Every figure comes
from run release-1.1, the release sign-off (``signoff run
signoff/dasyure_fpn_eco.toml --release``) of the layout that ``make signoff``
built from a clean checkout, unless the table names another source. That
layout is byte-identical to eco-1's (``6_final.def`` SHA-256
``f0f13b0437e8...``), so the paths by group come from ``make summary`` on
eco-1's sign-off folder (``scripts/summary.mk``), and where the release run
gives the same figure it is named. Release 1.0's summary is in the history of
this file, and its main figures in the run record release-1.0.

Release 1.2
-----------

Release 1.2 changes metal only (run eco-2): the patch logic of ``REVISION``
and ``STATUS[3]`` on 75 spare cells, and 134 nets routed on M2 to M5 with
every other wire held. Its figures below come from run release-1.2, the
release sign-off of the layout that ``make signoff`` built from a clean
checkout (``6_final.def`` SHA-256 ``1b66b2178db2...``, the same as eco-2's).
Its paths by group come from ``make summary`` on the folder of run eco-2's
sign-off run try12j, on the same layout, whose slack figures are the same
to the tenth of a picosecond. Everything after
this section is release 1.1's, which 1.2 leaves as it was but for the rows
named here.

======  ======  ==================  ======================================
mode    corner  setup WNS (ps)      worst hold (ps)
======  ======  ==================  ======================================
func    SS      +7.5                +7.0
func    TT      +108.2              +4.4
func    FF      +152.6              +1.7
shift   SS      +6,399.2            +7.0
shift   TT      +6,570.5            +4.4
shift   FF      +6,666.8            +1.7
======  ======  ==================  ======================================

The binding setup and hold paths are 1.1's. The worst hold at FF, from
``u_correction.est_offset[39]`` to ``u_line_buffer.in_offset[39]``, went from
+1.8 to +1.7 ps, and the worst hold at SS is now a port input
(``s_axis_tdata[98]``, +7.0 ps). Two groups changed their worst path. The
port inputs' worst setup at SS is now ``s_axil_arvalid`` to
``u_axil_regs.s_axil_rresp[1]`` at +18.4 ps (1.1: ``m_axis_tready`` at
+21.0 ps, and 201 ps on that path), since the response's old next state now
passes two spare gates 42 um off. The worst hold between registers at SS is
+12.5 ps (1.1: +12.4). The new paths themselves all pass: the flag's set
and clear, the read of ``REVISION`` and ``STATUS[3]`` and the patched
responses.

The paths between the two clocks are timed as a group of their own in each
direction (``make summary`` on the folder of run clock-offset-1, a sign-off
run of the slack check alone on the same layout, with the same setup and
hold slack as release-1.2). Slack is in ps, with both clocks ideal at the
pins. The integration notes derive from it the phase offset that the pins
allow.

==============================  ========  ========  ========  ========
paths                           setup SS  setup FF  hold SS   hold FF
==============================  ========  ========  ========  ========
``s_axil_aclk`` to ``clk``      +128.5    +374.7    +35.9     +13.8
``clk`` to ``s_axil_aclk``      +107.8    +371.9    +59.2     +17.6
==============================  ========  ========  ========  ========

The worst setup paths start at the reset registers (``rst_axil`` into
``u_axil_regs.errors[0]``, ``reset_pin`` into ``u_axil_regs.s_axil_rdata[3]``).
The worst hold paths end at ``u_stream_in.crossed_threshold[10]``, a copy of
the settings on ``clk``, and at ``u_axil_regs.s_axil_rdata[31]``, from
``STALLS``. At TT the four figures lie between (+284.0, +279.8, +24.6 and
+30.4 ps, timed the same way).

The SRAM, ``fakeram_256x128``, has a typical view only. Its timing arcs at SS
and FF and its power are therefore estimates, and so is every figure marked
*estimate* below: paths into or out of an SRAM, the power and the IR drop.

Timing
------

Sign-off times both modes at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C)
with the extracted parasitics of the routed layout, propagated clocks, 5%
derates (10% on the SRAMs), 20 ps of setup and 8 ps of hold uncertainty.
No endpoint has negative slack, so the total negative slack is 0 in every
mode and at every corner. The timer checks 130,608 endpoints, of which none
is excepted.

======  ======  ==================  ==========  ======================================
mode    corner  setup WNS (ps)      TNS (ps)    worst hold (ps)
======  ======  ==================  ==========  ======================================
func    SS      +7.6                0           +7.5
func    TT      +109.8              0           +6.0
func    FF      +152.6              0           +1.8
shift   SS      +6,478.8            0           +7.5
shift   TT      +6,626.3            0           +6.0
shift   FF      +6,696.9            0           +1.8
======  ======  ==================  ==========  ======================================

The binding setup path at SS runs inside the residual filter, from
``u_residual_filter.times_5[6][1]`` to ``times_85[6][23]``. It was not among
1.0's worst: at one of the scan chains' moved cut points the ECO hung a
buffer for a new scan hop on that register's output, which adds a pin to a
net of 1.0's. Release 1.0's worst path, in a blend lane's divider, keeps its
+9.1 ps. The worst hold path at FF runs from ``u_correction.est_offset[39]``
to ``u_line_buffer.in_offset[39]``, a 1.0 path. The shift mode's hold paths and slacks equal the
functional mode's, because the library puts no condition on the scan flop's
arcs.

The tables below give the three worst paths of each group in the functional
mode (port inputs, port outputs, paths into and out of the SRAMs, and
register to register)
mode, setup at SS and hold at FF, as ``make summary`` times them on the
run's own layout and parasitics with the project's constraints. Its worst
setup and hold slack equal the sign-off's. Slack is in ps, and the names
leave out the ``$_DFF_P_`` suffixes of the register names.

===============  ======  ======================================================  ====================================================
group            slack   start                                                   end
===============  ======  ======================================================  ====================================================
port inputs      +21.0   ``m_axis_tready``                                       ``u_stream_out.filled[2]``
port inputs      +21.3   ``m_axis_tready``                                       ``u_stream_out.filled[5]``
port inputs      +22.4   ``m_axis_tready``                                       ``u_stream_out.filled[3]``
port outputs     +95.3   ``u_stream_out.head[85]``                               ``m_axis_tdata[85]``
port outputs     +96.3   ``u_stream_out.head[89]``                               ``m_axis_tdata[89]``
port outputs     +103.6  ``u_stream_out.head[84]``                               ``m_axis_tdata[84]``
into SRAM        +32.2   ``u_column_stats.read_register[1][2][1]``               ``g_bank[1].g_quarter[2].u_sram`` ``wd_in[16]``
into SRAM        +35.2   ``u_column_stats.read_register[0][3][111]``             ``g_bank[0].g_quarter[3].u_sram`` ``wd_in[123]``
into SRAM        +35.3   ``u_column_stats.read_register[0][0][9]``               ``g_bank[0].g_quarter[3].u_sram`` ``wd_in[28]``
out of SRAM      +145.9  ``u_offset_store.g_quarter[3].u_variance_sram``         ``u_offset_store.variance_read_data[98]``
                         ``rd_out[98]``
out of SRAM      +146.3  same SRAM, ``rd_out[108]``                              ``u_offset_store.variance_read_data[108]``
out of SRAM      +156.9  same SRAM, ``rd_out[111]``                              ``u_offset_store.variance_read_data[111]``
reg. to reg.     +7.6    ``u_residual_filter.times_5[6][1]``                     ``u_residual_filter.times_85[6][23]``
reg. to reg.     +7.7    ``u_residual_filter.times_5[6][1]``                     ``u_residual_filter.times_85[6][17]``
reg. to reg.     +7.9    ``u_residual_filter.times_5[6][1]``                     ``u_residual_filter.times_85[6][19]``
===============  ======  ======================================================  ====================================================

Setup in mode ``func`` at SS (eco-1, ``make summary``). The SRAM rows
are estimates.

===============  ======  ======================================================  ====================================================
group            slack   start                                                   end
===============  ======  ======================================================  ====================================================
port inputs      +2.3    ``s_axis_tdata[98]``                                    ``u_stream_in.in_data[98]``
port inputs      +2.7    ``s_axis_tdata[70]``                                    ``u_stream_in.in_data[70]``
port inputs      +2.8    ``s_axis_tdata[95]``                                    ``u_stream_in.in_data[95]``
port outputs     +63.4   ``u_residual_filter.sum_highpass[7][1]``                ``scan_out[1]``
port outputs     +63.9   ``u_axil_regs.s_axil_rvalid``                           ``s_axil_rvalid``
port outputs     +68.8   ``u_axil_regs.write_ready``                             ``scan_out[7]``
into SRAM        +11.3   ``u_line_buffer.slot_write_data[1][40]``                ``g_slot[1].g_quarter[2].u_sram`` ``wd_in[40]``
into SRAM        +11.6   ``u_line_buffer.slot_write_data[4][4]``                 ``g_slot[4].g_quarter[3].u_sram`` ``wd_in[4]``
into SRAM        +11.7   ``u_line_buffer.slot_write_data[4][38]``                ``g_slot[4].g_quarter[2].u_sram`` ``wd_in[38]``
out of SRAM      +123.4  ``u_line_buffer.g_slot[0].g_quarter[0].u_sram``         ``u_line_buffer.read_register[0][0][18]``
                         ``rd_out[18]``
out of SRAM      +125.3  same SRAM, ``rd_out[48]``                               ``u_line_buffer.read_register[0][0][48]``
out of SRAM      +126.0  same SRAM, ``rd_out[52]``                               ``u_line_buffer.read_register[0][0][52]``
reg. to reg.     +1.8    ``u_correction.est_offset[39]``                         ``u_line_buffer.in_offset[39]``
reg. to reg.     +1.9    ``u_line_buffer.window_inner[108]``                     ``u_gradient_gate.lane_sample[7][5][10]``
reg. to reg.     +2.5    ``u_residual_filter.residual[4]``                       ``u_column_stats.request_residual[4]``
===============  ======  ======================================================  ====================================================

Hold in mode ``func`` at FF (eco-1, ``make summary``). The SRAM rows
are estimates.

The worst of each group at the other corner, in ps:

===============  ==================  ==================
group            setup at FF         hold at SS
===============  ==================  ==================
port inputs      +152.6              +7.5
port outputs     +200.7              +118.4
into SRAM        +283.9              +62.2
out of SRAM      +258.6              +97.6
reg. to reg.     +258.6              +12.4
===============  ==================  ==================

``make summary`` does not time the shift mode by group. With ``scan_en``
held at 1, the open timer that it runs passes no clock edge through a clock
gate, so the registers behind the gates would be left untimed. The shift
mode's figures in the first table are the sign-off's, which times those
registers.

Clock trees
-----------

Each clock has its own tree from its pin. The insertion delay is from the clock pin to the
register and SRAM clock pins, for a rising edge with no transition at the
pin, as the views' timing models of eco-1 state it (``min_clock_tree_path``
and ``max_clock_tree_path``). The mean is the sign-off's mean arrival at the
registers, from which the port budgets count. Port skew is the largest
distance of a register on a port path from that mean, against sign-off's
bound of 5% of the period.

===============  ======  ==============  =========  ================
clock            corner  insertion (ps)  mean (ps)  port skew (ps)
===============  ======  ==============  =========  ================
``clk``          SS      262.7 to 365.5  334.7      30.9 (limit 34.5)
``clk``          TT                      251.7      26.7
``clk``          FF      157.7 to 231.8  205.3      24.4
``s_axil_aclk``  SS      325.6 to 344.8  338.6      4.0 (limit 69.0)
``s_axil_aclk``  TT                      258.0      3.6
``s_axil_aclk``  FF      201.2 to 216.4  210.7      5.0
===============  ======  ==============  =========  ================

Sign-off's skew figure for the registers (``clock_skew_ns``) is 47.6 ps. The
``clk`` port skew grew from 27.2 to 30.9 ps at SS, still within its 34.5 ps,
as the new sinks moved the mean arrival. The register farthest from the mean
is ``u_line_buffer.slot_address[1][0]``. The largest slew at a register clock pin is 47.6 ps at
TT, against sign-off's limit of 60 ps there. At every pin of the trees, the
buffers' and clock gates' pins included, the project's own check
(``make own-clock-slew``) measures at most 67.3 ps at SS, 60.7 ps at TT and
58.4 ps at FF against the constraints' 70 ps, with the same figures in both
modes (``make signoff`` of the release checkout), as in release 1.0.

IR drop
-------

Sign-off solves the static drop of each rail with the power of the bench's
sustained workload at TT (0.70 V), and with every bump site of the rail as
an ideal source. The drop is an *estimate*, because the SRAMs' power is.

======  ===========  =======  ================================================
rail    drop         limit    worst spot (x, y in um)
======  ===========  =======  ================================================
VDD     2.19%        3%       15.3 mV at ``clkbuf_leaf_23_clk`` (418.7, 177.1),
        15.3 mV                at the notch's lower edge
VSS     2.32%        3%       16.2 mV at the SRAM
        16.2 mV               ``u_column_stats.g_bank[0].g_quarter[0]``
                              (8.4, 42.2), at the left edge
======  ===========  =======  ================================================

The maps show the largest drop of the pins in each 3 um square, from blue
(none) through yellow to red (the rail's worst). An SRAM is one point in the
voltage file, so its area is blue. The worst squares besides those above lie
at (273 to 276, 48) um and (429, 135) um on VDD, and at (408, 0),
(321 to 324, 39) and (27, 0) um on VSS, between 15.1 and 15.7 mV.

.. image:: ../runs/release-1.1/ir_VDD.png
   :alt: VDD drop map of release 1.1

.. image:: ../runs/release-1.1/ir_VSS.png
   :alt: VSS drop map of release 1.1

Power enters at 65 bump sites of the 40 um array, 33 on VDD and 32 on VSS.
Each is a source on every M7 wire of its net's bundle at the site's height,
231 points for VDD and 220 for VSS. The floorplan notes list the sites.

=========================================  ============  ==================================
power at the workload, TT                  mW            note
=========================================  ============  ==================================
36 SRAMs                                   289.9         8.05 mW each, *estimate*
registers                                  38.1
combinational cells                        15.4
clock network                              13.9
total                                      357.1         *estimate*, of which 4.9 mW is the
                                                         cells' leakage, the 1,105 spare
                                                         cells' included
=========================================  ============  ==================================

Each SRAM is charged the power that its typical Liberty view gives at the
workload's activity, about 4 mW, plus the 4 mW that the locked limits add to
every macro (``macro_mw``). The specification assumes 4 mW for a line-buffer
or statistics macro and 2 mW for an offset macro, so the charge is a bound
above it, and the grid meets 3% under that bound.

Track usage
-----------

The grid's share of each layer is the share of the track length inside the
L that a minimum-width signal wire cannot use, because a supply wire or its
spacing covers it (``scripts/grid_tracks.tcl``, which ``make summary`` runs
on the run's layout). The specification limits M6 and M7 only. Signal wire
length and vias are the sign-off's figures.

=====  =================  ==========  =====================
layer  grid share         limit       signal wire (um)
=====  =================  ==========  =====================
M1     5.6%                           0
M2     6.0%                           117,859
M3     0.0%                           310,918
M4     0.0%                           181,887
M5     41.8%                          245,335
M6     18.8%              20%         266,240
M7     24.8%              25%         172,587
all                                   1,294,830
=====  =================  ==========  =====================

M1 and M2 carry the followpin rails, which the SRAMs interrupt. M5 carries
the straps over the SRAMs and most of the grid's current, so the grid takes
two fifths of it. The grid is release 1.0's, so its shares are unchanged.
The signal wire lengths are the router's at the end of the ECO, which added
15,500 um (1.2%), and the signal nets use 1,051,888 vias. The router ended
with 0 violations, and sign-off finds 0 opens and 0 shorts on the 112,143
signal nets.

Cells and area
--------------

=========================================  ====================  ===================================
figure                                     value                 source
=========================================  ====================  ===================================
synthesized cells (patched RTL)            88,384 (sign-off's    ``make eco-synth``, release-1.1
                                           count 88,700)
standard cells in the layout               102,814, of them      ``scripts/check_slvt.py``,
                                           1,105 spare cells     release checkout
SLVT share                                 11.97% (12,306),      ``scripts/check_slvt.py``,
                                           limit 35%             release checkout
SRAM macros                                36                    release-1.1
hold buffers                               3,016 from 1.0 (361   ``make hold-report``, route-3;
                                           on scan inputs,       the ECO added 1
                                           1,459 on functional
                                           data, 1,196 on SRAM
                                           inputs)
cell area, without the SRAMs and taps      17,996 um2            release-1.1
SRAM area                                  50,561 um2            release-1.1
utilization over the L, final layout       67.1% (cells, taps,   ``scripts/check_floorplan.tcl``,
                                           ties and macros)      release checkout
utilization over the L, placed (1.0)       66.2%                 ``scripts/check_floorplan.tcl``
bounding box                               119,929 um2, limit    release-1.1
                                           119,930
=========================================  ====================  ===================================

Not run or not judged
---------------------

- The sign-off's DRC deck ran on 247 of the die's 1,232 windows, which the
  command draws, and its 394,217 markers lie in 14 rules that stock blocks
  break too, which it does not judge.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, with the SRAMs taken as their LEF
  pins.
- The workload's activity comes from a simulation without cell delays, so
  glitch power is left out.
- The shift mode is not timed by group, for the reason given under Timing.
