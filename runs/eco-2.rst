eco-2: REVISION and the sticky clip flag as a metal-only ECO on the 1.1 layout
==============================================================================

Release 1.2 adds the ``REVISION`` register and ``STATUS[3]`` (``CLIP_SEEN``)
to the routed release 1.1 layout as a metal-only change: no cell is added,
removed, moved or resized, fillers and taps included, and M6, M7, V5 and V6
keep every shape. ``make eco12-layout`` checks that the start is release
1.1's ``6_final.def`` (SHA-256 ``f0f13b0437e8...``), wires the patch logic
onto spare cells (``scripts/eco_metal/revision.tcl``), routes the changed
nets with every other wire held (``scripts/eco_metal/route_held.tcl``) and
writes the flow's final report and GDS of the ``eco12`` variant. The stage
takes about three minutes. The figures below come from the sign-off
command's runs of the 1.2 configuration on that layout: ``--only`` runs of
slack, electrical, frozen and goals while the ECO was made (named try12 to
try12j after their build folders), and the whole sign-off of run
release-1.2, which ``make signoff`` made from a clean checkout of commit
6e43247 on the same layout (``6_final.def`` SHA-256 ``1b66b2178db2...``).
The own checks ran on commits 6321b53 and 6e43247 with the same results.

ECO notes
---------

The change to the RTL is ``eco/1.2/rtl.patch``, applied on 1.1's patched
copy. Synthesis of the result is the equivalence reference (``make
eco12-synth``). The patch logic of ``eco/1.2/logic`` does the same at the
registers: the REVISION decode and the flag's set, clear and read, ORed
into the read-data registers' next state, with the error bit of both
responses cleared at 0x058. Its synthesis maps it onto NAND2, NOR2 and
inverters, the kinds that a spare group holds twice, and plain flops for
the spare flops: 75 cells, 3 of them flops, 36 NAND2, 20 NOR2 and 16 inverters (``make
eco12-layout`` synthesizes it with ``tools/eco12_synth.tcl``; a buffer is
allowed, which the mapper needs, and none is used).

Three choices keep the changed paths within the cycle without a new cell.

* The clear is taken from registers of the register clock alone (review
  M1). ``clip_write_seen`` holds a write of 1 to bit 3 from its ready cycle,
  and the clear acts when the write's response ``bvalid`` is up, on the
  ``clk`` edge after the write, once. A first version cleared when ready
  fell, which took the write decode off the flag's path but also cleared
  for a write that ``s_axil_aresetn`` left pending with its valids dropped;
  the ``reset_axil`` run failed on it (now the bad input
  ``eco12_clip_clear_unanswered``). The response register sees the valids
  and the reset, so a write accepted on the edge that first samples the
  reset low gets no response and leaves bit 3 set, as the specification
  now says, while bits 2:0, whose clear follows the acceptance alone, still
  clear.
* The flag is set from a register of its own, ``e4_clip_any``, the OR of
  the eight E3 clip flags. A tap on the E4 count registers, which start
  the count's adder, cost that adder 29 to 44 ps in the first trials (from
  +27.8 ps in 1.1 to -15.7 ps), while the E3 flags have 172 ps to spare.
* The read is taken at ``u_axil_regs._0957_``, the AND gate of 1.0 that
  forms the read accepted outside reset beside the read data. The script
  finds it among the loads of the arvalid buffer chain by the sources of
  its three inputs. The buffered arvalid itself runs on M7 from the pin at
  the bottom edge, and a tap at the first inverter of that chain, the only
  free copy, missed setup by 62 ps.

The edit's report (``eco_spares.txt``) gives each patch cell, the spare
that holds it, the group, the kind of spare used, and the farthest driver
of its inputs and load of its output by Manhattan distance between pins:

::

    cell                         kind   spare                  group used   driver_um load_um    x_um    y_um
    _071_                        inv    spare_033_inv_1           33 inv         36.2    41.3   150.8   130.3
    _072_                        nand2  spare_011_oai21           11 oai21       63.1     0.7   128.7    49.8
    _073_                        inv    spare_011_inv_1           11 inv          0.7    98.1   128.9    50.4
    _074_                        nand2  spare_031_nand2_0         31 nand2      130.8    40.9   110.1   129.5
    _075_                        nor2   spare_033_nor2_0          33 nor2        40.9    60.2   150.6   130.0
    _076_                        inv    spare_033_inv_0           33 inv         36.6    40.3   149.3   130.3
    _077_                        nand2  spare_033_nand2_0         33 nand2       49.6    20.6   150.0   130.0
    _078_                        nand2  spare_012_oai21           12 oai21       71.8     0.7   151.1    50.4
    _079_                        inv    spare_042_nor2_1          42 nor2        52.8     0.4   170.2   169.4
    _080_                        nand2  spare_058_nand2_1         58 nand2       13.1     0.6   185.3   175.1
    _081_                        nor2   spare_036_nor2_0          36 nor2        72.9     1.6   129.0   150.3
    _082_                        inv    spare_032_inv_1           32 inv         20.6    20.1   130.0   130.5
    _083_                        nand2  spare_036_oai21           36 oai21       19.1    19.9   129.8   149.4
    _084_                        nand2  spare_031_nand2_1         31 nand2       75.1    18.9   110.2   130.8
    _085_                        nor2   spare_035_nor2_0          35 nor2        19.9    19.7   110.3   149.7
    _086_                        nand2  spare_036_nand2_0         36 nand2       40.2    60.3   130.1   149.7
    _087_                        nand2  spare_042_nand2_0         42 nand2       60.3    18.9   169.7   170.5
    _088_                        nand2  spare_042_oai21           42 oai21       50.9    19.2   170.5   169.4
    _089_                        nand2  spare_058_oai21           58 oai21       19.2    42.1   184.6   174.6
    _090_                        inv    spare_012_inv_0           12 inv         61.3    19.1   149.8    50.4
    _091_                        nand2  spare_012_nand2_0         12 nand2       78.9     0.2   150.1    50.1
    _092_                        nor2   spare_012_nor2_0          12 nor2        27.8     0.9   150.4    50.1
    _093_                        nor2   spare_012_nor2_1          12 nor2        68.2     1.0   150.8    50.1
    _094_                        nand2  spare_012_nand2_1         12 nand2        1.0    20.1   150.0    50.4
    _095_                        nand2  spare_011_nand2_1         11 nand2       57.1     1.4   129.2    50.4
    _096_                        nor2   spare_011_nor2_1          11 nor2        20.1     0.9   130.3    50.6
    _097_                        nor2   spare_025_nor2_0          25 nor2       109.8     1.2   190.0    90.6
    _098_                        nor2   spare_025_nor2_1          25 nor2         1.2     0.3   190.5    89.8
    _099_                        inv    spare_025_inv_0           25 inv          0.3     0.9   190.5    90.0
    _100_                        inv    spare_012_inv_1           12 inv         81.5    99.1   149.3    50.4
    _101_                        nand2  spare_011_nand2_0         11 nand2       56.1    41.4   130.0    50.1
    _102_                        inv    spare_022_inv_1           22 inv         40.3     2.7   130.8    89.8
    _103_                        inv    spare_022_inv_0           22 inv         51.9     2.5   130.0    90.9
    _104_                        nand2  spare_022_oai21           22 oai21        2.7    41.3   128.4    90.0
    _105_                        nor2   spare_032_nor2_1          32 nor2       144.0     0.7   130.0   129.7
    _106_                        nand2  spare_032_nand2_0         32 nand2      166.9     0.3   130.0   130.3
    _107_                        nor2   spare_032_nor2_0          32 nor2        99.1    80.4   130.4   130.3
    _108_                        nor2   spare_031_nor2_0          31 nor2        40.6    19.2   110.9   129.7
    _109_                        nand2  spare_032_nand2_1         32 nand2       56.9    19.8   129.7   130.3
    _110_                        nor2   spare_033_nor2_1          33 nor2        19.8    38.9   149.4   130.0
    _111_                        nor2   spare_053_nor2_0          53 nor2        70.9    90.2   184.7   124.9
    _112_                        nand2  spare_066_nand2_1         66 nand2       12.4     0.8   175.4   185.1
    _113_                        nand2  spare_022_nand2_0         22 nand2      118.8     1.7   130.4    90.0
    _114_                        nor2   spare_022_nor2_0          22 nor2         2.2     0.8   128.7    90.0
    _115_                        nand2  spare_066_oai21           66 oai21        8.4     0.4   175.4   184.8
    _116_                        nor2   spare_066_nor2_1          66 nor2         0.8     0.4   175.0   184.8
    _117_                        nand2  spare_058_nand2_0         58 nand2       13.6     0.4   185.0   175.1
    _118_                        nor2   spare_058_nor2_0          58 nor2         0.6    19.6   185.0   175.4
    _119_                        nand2  spare_066_nand2_0         66 nand2       19.6    19.3   175.1   185.1
    _120_                        nand2  spare_032_oai21           32 oai21       75.8    39.3   129.7   130.5
    _121_                        nand2  spare_025_oai21           25 oai21       52.6   140.8   191.2    90.3
    _122_                        nor2   spare_040_nor2_0          40 nor2       140.8     0.2   129.7   169.7
    _123_                        nor2   spare_011_nor2_0          11 nor2        80.4    80.3   130.8    50.4
    _124_                        inv    spare_053_inv_0           53 inv         13.4     0.4   184.0   125.1
    _125_                        nand2  spare_040_nand2_0         40 nand2       60.2    19.5   130.0   169.7
    _126_                        nand2  spare_042_nand2_1         42 nand2       50.1     0.2   170.1   170.8
    _127_                        nand2  spare_036_nand2_1         36 nand2       38.9     0.7   130.6   150.0
    _128_                        nor2   spare_036_nor2_1          36 nor2        19.5    38.7   130.5   150.5
    _129_                        nand2  spare_033_oai21           33 oai21       38.7    39.9   149.0   130.3
    _130_                        nand2  spare_053_oai21           53 oai21       39.9    11.9   183.7   125.1
    _131_                        inv    spare_053_inv_1           53 inv         17.2     1.9   186.0   125.1
    _132_                        nand2  spare_022_nand2_1         22 nand2       90.2     0.5   129.2    90.3
    _133_                        inv    spare_036_inv_1           36 inv          0.2    38.9   130.3   149.7
    _134_                        nand2  spare_033_nand2_1         33 nand2       38.9    40.5   149.7   130.0
    _135_                        nand2  spare_053_nand2_1         53 nand2       39.5    17.4   184.2   125.1
    _136_                        inv    spare_053_nor2_1          53 nor2        12.2     0.5   185.3   124.9
    _137_                        nand2  spare_053_nand2_0         53 nand2       40.5    12.1   185.0   124.9
    _138_                        nand2  spare_025_nand2_0         25 nand2        0.9     0.3   189.8    90.3
    _139_                        nand2  spare_025_nand2_1         25 nand2       56.4     0.3   189.5    90.3
    _140_                        inv    spare_025_inv_1           25 inv          0.3    44.3   189.2    90.3
    _141_                        inv    spare_042_inv_1           42 inv          0.2    13.4   170.3   170.8
    _142_                        nor2   spare_022_nor2_1          22 nor2        41.4    63.6   128.9    90.3
    clip_seen$_SDFF_PP0_         flop   spare_025_flop            25 flop        44.3     0.0   192.6   131.6
    clip_write_seen$_SDFF_PP0_   flop   spare_012_flop            12 flop        63.6     0.0   158.4   124.9
    e4_clip_any$_SDFF_PP0_       flop   spare_053_flop            53 flop        13.4     0.0   183.5   170.2


Taps read a register behind a buffer among its loads where there is one,
most of them 1.1's tap buffers beside the registers, so that the register
drives no more wire. ``write_address[4]``'s own net has wires on M6 and
M7 and is read at its 1.1 tap. Spares are chosen in two steps: each patch
cell in turn takes the nearest free spare of a kind that can do its
function, and moves to free spares and swaps between cells then lower the
sum of the patch nets' half perimeters, weighted by where the time is
short (the read data's old next state forty times, the responses' twelve
times, the flops' fan-in, the late handshake and every tapped net four
times). A substitute costs 10 um. The read data's weight came from a trial
in which the old next state of ``s_axil_rdata[8]`` went through spares 40
um off and back and missed setup by 66 ps (1.1 left it 104 ps), and the
tapped nets' from one that put ``eco1__0536_/B``, a 1.1 gate behind a tap
buffer and the design's worst slew in 1.1 (305 ps), at 327 ps against the
320 ps limit.

Two limits of 1.1's spare groups showed. In 36 of the 85 groups the tie net
runs on M6 or M7, from the group to its flop beside a far leaf buffer, so
cutting an input off the tie would route the tie again on a held layer.
Those groups are left out, which leaves only groups 53 and 58 of the dense
groups over the register file usable. And in one trial the route found the
output of ``spare_065_nor2_1`` shut in by held metal (``DRT-0073``), since
an open output was never given access in 1.1. The make rule leaves such a
spare out and runs the edit and the route again. The final choice did not
pick that spare, and its route needed no retry.

A TIEHI that gains its first connection counts as an added cell in the
frozen check, which compares connected cells: a trial that used NAND2 and
XOR2 as inverters and AOI21 as NOR2, with their unused inputs on the
groups' TIEHI, read 5 cells added. So the edit uses only substitutes whose
unused input is held low, a NOR2 as an inverter and an OAI21 as a NAND2,
which stay on the TIELO (review M3).

The rerouted-net bound comes from the patch: the 45 tapped nets, the 72 new
nets (67 inside the patch and 5 into the patched D pins), the 3 spare
flops' outputs, which gain loads, and the tie net of each of the 14 groups
used, 134 in all. The route uses M2 to M5 only, and every other net is a
special net with its shapes in the route's session, clock nets included
(review M2).

Equivalence pairs the spare flops with the patched RTL's registers by name:
``make equiv-eco12`` renames ``spare_025_flop``, ``spare_012_flop`` and
``spare_053_flop`` in the proof's copy of the netlist to the synthesized
``clip_seen``, ``clip_write_seen`` and ``e4_clip_any`` (the pairs in
``eco_registers.txt``, written by the edit), and the checker proves the
copy equal to the patched RTL. Without the names it ends with no answer.

First trials
------------

Each trial was judged with ``--only`` runs of the sign-off command (slack,
electrical, frozen and goals) on the layout that ``make eco12-layout``
gave, about ten minutes a round:

==============================================  ==============================
trial                                           what failed
==============================================  ==============================
taps at the registers, AOI/OAI-rich patch       setup -36.5 ps, flop's clear
(try12)                                         path through 8 gates across the
                                                block; slew 344 ps at an OAI21
late handshake inputs last in the patch's       setup -114.4 ps, 13 gates deep
synthesis (try12b)                              on the clear path; 1.1's count
                                                adder -6.4 ps behind the E4 tap
decode kept off the flag's path (try12c)        setup -61.7 ps on arvalid to
                                                ``s_axil_rdata[1]``, slew 440
                                                ps at the arvalid tap's loads
read accept at 1.0's gate, E3 flags (try12d)    setup -65.7 ps: old read data
                                                through spares 40 um off
NAND2/NOR2/INV patch, weighted choice           passed (try12f)
write response clears the flag, TIEHI uses      5 cells added, 136 rerouted
(try12g)                                        over the bound then
TIELO-only substitutes (try12i)                 slew 327 ps at ``eco1__0536_/B``
tapped nets weigh four times (try12j)           passed
==============================================  ==============================

Before and after
----------------

.. image:: eco-2/layout_eco.png
   :alt: the register file's area of the 1.2 layout with the used spares in yellow, the other spares in blue and the new wires in red

The picture shows x 100 to 215 um and y 0 to 200 um, the middle column with
the register file and the bottom of the correction band (``make
eco12-pictures``). Used spares are yellow, the other spares blue, and the
134 rerouted nets red. The long red lines are tapped nets routed again
whole, from the write address registers at the bottom edge and the read
address registers near (183, 130) um to the decode on groups 11, 12, 22 and
31 to 33, and the flag's set from the E3 flags at the top.

===============================  =====================  =====================
figure                           release-1.1            eco-2
===============================  =====================  =====================
cells added / removed /          (start)                0 / 0 / 0 / 0
resized / moved                                         (frozen check)
nets rerouted                    (start)                134 (bound 134)
shapes changed on M6, V5, M7,    (start)                0 (frozen check)
V6, and base layers
shapes of the changed nets,      V1 380, V2 381,        V1 441, V2 872,
before and after, by layer       M2 467, V3 105,        M2 790, V3 1,220,
(``layer_changes.py``)           M3 295, V4 47,         M3 1,277, V4 1,643,
                                 M4 84, M5 25           M4 1,633, M5 883
their wire, M2 / M3 / M4 / M5    124 / 152 / 86 / 386   181 / 416 / 1,889 /
(um)                                                    2,879
setup func SS / TT / FF (ps)     +7.6 / +109.8 /        +7.5 / +108.2 / +152.6
                                 +152.6
hold func SS / TT / FF (ps)      +7.5 / +6.0 / +1.8     +7.0 / +4.4 / +1.7
setup shift SS / TT / FF (ns)    +6.48 / +6.63 / +6.70  +6.40 / +6.57 / +6.67
hold shift SS / TT / FF (ps)     +7.5 / +6.0 / +1.8     +7.0 / +4.4 / +1.7
power at the workload, typical   357.1 mW               357.1 mW
IR drop VDD / VSS                2.19% / 2.32%          2.19% / 2.32%
SLVT share                       11.98% of 102,747      11.98% of 102,747
clock-path slew SS / TT / FF     67.3 / 60.7 / 58.4 ps  67.3 / 60.7 / 58.4 ps
scan chains                      3 x 4,313, 4 x 4,312,  3 x 4,313, 4 x 4,312,
                                 233                    233
router violations                0                      0 (held route)
===============================  =====================  =====================

Timing, power and IR drop are run release-1.2's, on the final layout;
try12j gave the same timing, and try12g, the trial before the last two,
the same power and drop.
Release 1.1's SLVT figure is the script's on 1.1's ``6_final.def`` today;
run eco-1 gave 11.97% of 102,814 from another file, not traced. The four
hold ends that had the least slack in 1.1, at FF in mode ``func``, before
and after (``scripts/eco_metal/timing_ends.py`` on the two runs' timing
tables):

==================================================  ======  ======
endpoint                                            1.1     1.2
==================================================  ======  ======
``u_line_buffer.in_offset[39]`` (from               +1.8    +1.7
``u_correction.est_offset[39]``)
``u_gradient_gate.lane_sample[7][5][10]``           +1.9    +1.9
``u_stream_in.in_data[98]`` (from the port)         +2.3    +2.3
``u_column_stats.request_residual[4]``              +2.5    +2.6
==================================================  ======  ======

The first lies in the correction band that the flag's set leaves, and lost
0.1 ps. No held wire moved, so the change comes from the new wires beside
it in the extraction.

Checks on the 1.2 layout
------------------------

================================  =============================================
check                             result
================================  =============================================
sign-off: frozen                  11 of 11 (ports, pins, pin order, outline,
                                  placement, base layers, clock tree, and
                                  layers M6, V5, M7, V6), nothing excepted
sign-off: goals of the ECO        cells added, removed, moved, resized 0;
                                  nets rerouted 134 of at most 134
sign-off: slack, electrical       36 and 13 of them (try12j and release-1.2)
sign-off, whole                   SIGNOFF PASS: 29 checks in ``make signoff``,
                                  30 in the release run (release-1.2)
router violations                 0 (held route)
floorplan and scan                passed; chains 3 x 4,313, 4 x 4,312, 233
clock-path slew                   18 of 18 (SS, TT, FF, both modes)
SLVT, GDS layers                  passed
scan shift, four-state            passed on ``6_final.v``
equivalence with the 1.2 RTL      exit 0, the three spare flops named after
                                  their registers in the proof's copy
hand-off views                    27 of 27
testbench on the 1.2 RTL          12 of 12 runs; 19 bad inputs each fail
================================  =============================================

The whole sign-off of this layout, ``make signoff`` and the release run, is
run release-1.2.


