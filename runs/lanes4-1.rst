lanes4-1: the 4-lane build in simulation and synthesis
=======================================================

Until this run the RTL stopped elaboration at any ``LANES`` but 8, so review
items R4 and S5 had no 4-lane answer. The 4-lane estimator now takes every
other beat of a used centre row, odd beats in the first selected pair of a
frame and even beats in the next, and passes each taken beat to four lanes
in two halves. A beat that arrives while the lanes are still on the second
half of the one before waits in a holding register (``fpn_window_split``).
The statistics use one bank of eight macros at 4 lanes, and the blend steps
through half beats. The 4-lane logic sits in generate blocks and
parameter-sized slices, so the 8-lane design is unchanged.

The RTL is commit 21da307, the model and testbench f366a53, and the runs'
make targets 447cc45.

8-lane netlist
--------------

``make synth`` (``LANES = 8``, 4 threads) was run before the change and
again after it. The two ``build/synth/dasyure_fpn.synth.v`` are byte-identical
(``cmp``), SHA-256 ``6a2a808e2dd1...``, 87,957 cells. A repeat of the
synthesis on the unchanged sources gave the same file, so the comparison is
not blurred by the tool.

Simulations
-----------

``make bench-lanes4`` runs the sign-off bench's twelve runs, with their
seeds, and the new ``test=lanes`` on the 4-lane RTL. The sign-off bench may
not override ``LANES``, so the make target sets it for the testbench and
``dut`` from a configuration of its own. All 13 runs end in BENCH PASS.

==================  =====  ==============================================
run                 seed   figures
==================  =====  ==============================================
workload            1      11.60 Gpixel/s, latency 5 cycles, 12,415 cycles
stripes             2      43,165 cycles
backpressure        3      6,869 cycles
minimum             4      19,643 cycles
errors              5      5,649 cycles
reset_core          6      6,049 cycles
reset_axil          7      4,243 cycles
reset_both          8      12,485 cycles
registers           9      18,481 cycles
tall                10     48,671 cycles
dither              11     20,227 cycles
random              12     26,905 cycles
lanes               13     18 back-to-back pair crossings, longest pass
                           2B + 65 cycles, 7,113 cycles
==================  =====  ==============================================

``test=lanes`` runs stride 1 with no horizontal blanking at 64 and 256
columns, gaps of up to two cycles, and strides 3, 2 and 4. After every frame
each column must hold accepted residuals from even and from odd rows. It
counts the taken beats of an odd pair that are followed on the next edge by
a taken beat of an even pair (the case of R4) and fails on none. The output
is compared with the reference model beat by beat, so a column that misses
rows shows up in the next frame's correction. ``make bench-lanes8`` runs
``test=lanes`` at 8 lanes too: BENCH PASS, 66 such crossings, longest pass
B + 63 cycles.

Three runs needed 8-lane numbers scaled to 4 lanes, with the 8-lane values
unchanged: the workload's ``N_MIN`` (8 at 8 lanes, 4 at 4 lanes, since a
column sees 6 centre rows a frame instead of 12), and the heights of the
stripes and tall runs, whose frames get twice the centre rows at 4 lanes so
that each column sees as many rows as before. Without that, the first try
failed stripes (a column saw 6 centre rows a frame against an ``N_MIN`` of
8, so no offset moved) and tall (column 20's counts were not yet frozen when
its stripe arrived). Both failed on the run's own premise, with no
difference from the model.

The sign-off bench at 8 lanes, ``signoff run signoff/dasyure_fpn.toml
--only lock,design,bench --out build/signoff/bench -j 4``, passes on these
commits: lock 2 of 2, design 14 of 14, bench 16 of 16, 11.6 Gpixel/s,
latency 5, 11,775 cycles, the same figures as before the change. A first
try failed the design check, because the testbench then passed ``LANES`` to
``dut`` itself::

  fail bench/parameters: 1 overrides of the design's parameters: tb/tb_dasyure_fpn.sv:50 dasyure_fpn #

Bad inputs
----------

``make bench-lanes4-cases`` applies each patch of ``tests/cases`` to a copy
of ``rtl/`` and ``tb/`` and needs every run to end in the testbench's own
BENCH FAIL. Both were caught.

=========================  ===================  ====================================
patch                      runs                 first error
=========================  ===================  ====================================
``lanes4_no_hold``         workload, lanes      output beat mismatch at line 0 beat
                                                0 of the second frame, columns 0 to
                                                3 (the lost first half of beat 0)
``lanes4_raw_pairs``       lanes                stride 2, frame 0: columns 8 and 9
                                                took no residual from either row
=========================  ===================  ====================================

Synthesis at 4 lanes
--------------------

``make synth LANES=4 SYNTH_DIR=build/synth4`` gives 64,855 cells, 23,268 of
them registers, against a plan of about 45,000. The synthesis estimate of
the layout meets the 690 ps clock with 1 ps to spare. Its report of paths
before repair, with ideal clocks, shows -196 ps, on the statistics' write
data, which at 4 lanes fans out to eight macros instead of four, and on the
offset store's beat counter replica.

=======================  =========  =========
unit                     8 lanes    4 lanes
=======================  =========  =========
blend lanes              8 x 4,789  19,510
line buffer              16,700     16,542
gradient gate            8,799      4,907
residual filter          7,743      4,139
window split             none       4,175
column statistics        4,135      3,295
output stage             2,539      2,539
offset store             2,320      2,378
input stage              2,021      2,057
correction               1,618      1,565
register file            1,102      1,066
drift                    1,066      1,017
top (reset tree)         830        1,048
blend control            560        404
macro and gate wrappers  137        135
total (flat)             87,957     64,855
=======================  =========  =========

The counts are those of ``synth_cells_by_module.txt``, which lists the
8-lane blend lane once, as all eight are alike.

The blend lanes, filter, gate and statistics shrink by about 27,300 cells.
The plan's 45,000 assumed more: the line buffer keeps its full width,
because a taken beat needs the columns of its neighbours, and the window
split adds 4,175 cells, 1,766 of them registers for the output, the pending
second half and the holding register.

Not checked
-----------

- No floorplan or layout at 4 lanes, so review item S4 stays open and no
  timing beyond the synthesis estimate was seen.
- The sign-off command's mutants and coverage were not run here. They run at
  8 lanes only, so ``fpn_window_split`` and the 4-lane generate blocks have
  none, and the edited expressions of the statistics and blend at 8 lanes
  may draw other mutants than before.
- No gate-level simulation, four-state check or equivalence proof of the
  4-lane netlist.
- The 4-lane runs use the simulator of ``tools/sim.mk`` only, not the one
  the sign-off command builds its bench with.

Placement on the 8-lane outline
-------------------------------

Review item S4 found that an outline sized from the 4-lane area (about
414 x 259 um) cannot hold the three macro tiers. The 4-lane build therefore
keeps the 8-lane outline, whose size the macros set. The macro script now
places the one statistics bank's eight macros in the two pair positions of
the 8-lane banks, and the same flow was run through placement on the 4-lane
netlist (run place-lanes4, 4 threads)::

  make place LANES=4 SYNTH_DIR=$PWD/build/synth4 FLOW_VARIANT=lanes4 NUM_CORES=4

The macro fit is the 8-lane one (two tiers of 84 um in the 177.4 um lower
body with 9.4 um between them, the arm tier above an 11.8 um correction
band), and every macro and region was placed. Utilization over the L is
54% after placement, against 62% at 8 lanes, so the own floorplan check,
whose target is the 8-lane 62 +- 5%, was not run on it.

==========================  ======================  ==================
figure                      place-lanes4            place-4 (8 lanes)
==========================  ======================  ==================
netlist cells               64,855                  87,957
worst setup slack, placed   -48.0 ps                -39 ps
total negative slack        -1.03 ns                -0.86 ns
worst path                  ``m_axis_tdata[79]``    output stage
                            from the output
                            stage's head
==========================  ======================  ==================

As at 8 lanes the worst paths end at the output pins, and the next is a
line-buffer slot enable into its macro (-13 ps). The 4-lane layout was not
taken past placement, so its tree, routing and sign-off are not checked.
