release-1.2: the metal-only ECO's sign-off
==========================================

Release 1.2 is commit 6e43247: release 1.1's layout with ``REVISION`` and
``STATUS[3]`` wired onto its spare cells in metal alone (run eco-2). Its
design files are those of commit 6321b53, on which eco-2 was made; 6e43247
changes the 1.2 testbench's structure (below). Three runs were made from
clean checkouts: ``make signoff`` and the release run of the sign-off
command on its build at 6e43247, and ``make regression`` at baa1ec7, which
adds to 6e43247 only the regression's own first step. CI (run ci-9) ran
on a clean clone of baa1ec7 alone.

The testbench's structure
-------------------------

The CI that landed release 1.2's first record took 3,691 s, twice the 30
minutes it is held to. Its testbench lane set the time: the simulator turns
the bench's main process, with every task inlined, into one C++ function
(248,000 lines, 17.6 MB in one file on the 1.2 testbench, 14.0 MB on 1.1's),
and the compiler's time on it grows faster than its length. In a
``make bench`` run on six threads beside other work (run bench-12a), the
bench check took 1,920 s, most of it in that one file.

``eco/1.2/tb.patch`` now starts each of the thirteen tests as a process of
its own once the block is powered up, and the main process waits for it.
The largest C++ file is then 4.4 MB, and a trial build of the bench with
the sign-off command's compiler options took 114 s on four threads. The same ``make bench`` (run bench-12b) passed lock,
design, bench (222 s), coverage (318 s) and mutants (552 s, 28 of 30 and 18
of 20). In the simulator of the sign-off command, ten of the twelve runs
take the same number of cycles as before; ``reset_core`` (14,621 against
14,619) and ``reset_both`` (14,701 against 14,231) differ, most likely
because their forked processes now draw random numbers in another order,
which was not traced further. In the simulator of ``tools/README.rst``,
seven of the twelve runs' cycle counts differ. All runs pass in both, and the 19 bad inputs of the 1.2 bench each fail their run with
their message again (``make eco12-bench-cases``).

make signoff
------------

``make signoff`` rebuilt release 1.0's layout with the same ``6_final.def``
as release-1.0 (SHA-256 ``e875b02a5c0b...``), the 1.1 ECO on it with the
same ``6_final.def`` as eco-1 (``f0f13b0437e8...``), and the 1.2 ECO on that
with the same ``6_final.def`` as eco-2 (``1b66b2178db2...``). All 13 steps
passed in 70 minutes, with other runs beside it for most of that time (a
``make bench`` on six threads, then the regression on four): both hash checks, the 1.2 synthesis and stage, the router log
(0 violations), the own checks on the 1.2 layout (GDS layers, SLVT share
11.98%, floorplan and scan with chains of 3 x 4,313, 4 x 4,312 and 233
flops, grid tracks 24.8% of M7 and 18.8% of M6, clock-path slew 67.3 ps at
SS), the four-state and scan shift simulations of the 1.2 netlist, the
equivalence proof (exit 0), the hand-off views with their check (27 of 27)
and the whole sign-off with ``--record``, which took 44 minutes and ended::

    PASS  frozen       11 of 11 items passed, 448 s
    PASS  slack        36 of 36 items passed, 499 s
    PASS  coverage     5 of 5 items passed, 508 s
    PASS  bench        16 of 16 items passed, 637 s
    PASS  mutants      2 of 2 items passed, 2372 s
    PASS  drc          3 of 3 items passed, 2658 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dasyure_fpn_eco12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's goals and held masks read::

    goals | cells_added | 0 (at most 0)
    goals | cells_removed | 0 (at most 0)
    goals | cells_moved | 0 (at most 0)
    goals | cells_resized | 0 (at most 0)
    goals | nets_rerouted | 134 (at most 134)
    frozen | base_layers | 0 changes
    frozen | layer/M6 | 0 changes
    frozen | layer/V5 | 0 changes
    frozen | layer/M7 | 0 changes
    frozen | layer/V6 | 0 changes

The release run, ``signoff run signoff/dasyure_fpn_eco12.toml --release -j
8 --out build/signoff/release`` on the same build, took 34 minutes with the
regression on four threads beside it, and ended::

    PASS  frozen       11 of 11 items passed, 364 s
    PASS  mutants      2 of 2 items passed, 1968 s
    PASS  drc          3 of 3 items passed, 2012 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dasyure_fpn_eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are those of ``make signoff``'s run, which its record check
compared with ``runs/signoff.csv`` (17 of 17 within their tolerances). The
drop maps ``runs/release-1.2/ir_VDD.png`` and ``ir_VSS.png`` are
``scripts/ir_map.py``'s on the ``ir`` folder of ``make signoff``'s run, and
the layout picture of this release is run eco-2's
(``runs/eco-2/layout_eco.png``).

``make regression`` ran first on a clean clone of 6e43247 on four threads
beside the sign-off: ten of its 13 steps passed, and the own checks' bad
inputs, the netlist simulation cases and the equivalence case failed, since
nothing had built the platform, the synthesis or the placement that they
read (the regression on 4a522f0 had run after a separate ``make
layout``). Commit baa1ec7 makes the regression build release 1.0's layout as its first step.
On a clean clone of baa1ec7 it then ran whole in 62 minutes on four
threads, beside ``make signoff`` and the release run (excerpt)::

    REGRESSION PASS inputs
    REGRESSION PASS bench-lanes4
    REGRESSION PASS check-cases
    REGRESSION PASS eco12-bench-cases
    13 passed, 0 failed

Among them: the 4-lane bench (13 of 13 runs) and its two bad inputs, the
own checks' bad inputs (46 of 46), the netlist simulation and equivalence
cases, the mutant proofs and their cases, the register-paired equivalence
cases, the counter proof and its four cases, the six bad inputs of 1.1's
testbench checks and the 19 of 1.2's, each of which failed its run with the
message written in it.

CI (run ci-9) ran ``.ci/run`` with an empty ``HOME`` on a clean clone of
commit baa1ec7, alone on the machine: 11 passed, 0 failed in 21 minutes 49
seconds. The testbench lane took 510 s (1.2 synthesis 18 s; lock, design,
bench 182 s, coverage 183 s and mutants 488 s in one run of the sign-off
command on six threads). The layout lane set the time: layout 261 s, the
1.1 ECO 57 s, the 1.2 ECO 77 s, then side by side the early sign-off
(291 s), the floorplan and scan check (81 s), the routed and frozen checks
(914 s) and the equivalence proof (33 s).

Figures
-------

=================================  =====================================
figure                             release-1.2
=================================  =====================================
setup func SS / TT / FF            +7.5 / +108.2 / +152.6 ps
hold func SS / TT / FF             +7.0 / +4.4 / +1.7 ps
setup shift SS                     +6,399.2 ps
clock-pin slew at TT               47.6 ps (limit 60)
port skew, ``clk`` at SS           30.8 ps (limit 34.5)
power at the workload, TT          357.1 mW (estimate)
IR drop VDD / VSS                  2.19% / 2.32% (estimate)
mutants, all / control             28 of 30 / 18 of 20
coverage, lines / branches         100% (1,266) / 99.5% (392 of 394)
bench cycles (workload)            11,799
synthesized cells (sign-off)       88,728
cell area, without SRAMs           17,996 um2
signal wire                        1,299,450 um
ECO goals                          0 added, 0 removed, 0 moved,
                                   0 resized, 134 nets rerouted
=================================  =====================================

Against release-1.1 the worst setup fell from +7.6 to +7.5 ps and the
worst hold at FF from +1.8 to +1.7 ps, on the same paths (run eco-2 gives
the four least hold ends before and after). The workload run takes 12 cycles
more (11,799 against 11,787), since every status check now reads
``REVISION`` too. The branches left uncovered are the saturation select of
``CLIPPED``, which the counter's proof covers, and the read of ``DRIFT``
while the status is hidden, which no run makes.

Not run
-------

The 4-lane build with the 1.2 testbench, and the mutant proofs of 1.0's
three survivors at the block's pins (undecided before, not run again). The
DRC deck ran on 247 of the die's 1,232 windows, as the command draws them.
