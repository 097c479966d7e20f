release-1.1: the ECO's release sign-off
=======================================

Release 1.1 is commit e7c162d: release 1.0's layout with the ``CLIPPED``
register and the spare cells added as an ECO (run eco-1). Three runs were
made from clean checkouts of that commit: ``make signoff``, the release run
of the sign-off command on its build, and ``make regression``. CI ran on a
clean clone of the documents commit after it.

``make signoff`` rebuilt release 1.0's layout with the same ``6_final.def``
as release-1.0 (SHA-256 ``e875b02a5c0b...``), and the ECO on it gave the same
``6_final.def`` as eco-1 (``f0f13b0437e8...``). All 12 steps passed in 122
minutes, slowed by the regression running beside it. Its last step, the
whole sign-off of the ECO configuration with ``--record``, ended::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dasyure_fpn_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's own goals read::

    goals | cells_moved | 0 (at most 0)
    goals | cells_removed | 1 (at most 16176)
    goals | nets_rerouted | 1995 (at most 6224)

The release run, ``signoff run signoff/dasyure_fpn_eco.toml --release -j 8
--out build/signoff/release`` on the same build, took 88 minutes with CI
beside it for its first 40 and ended::

    SIGNOFF PASS dasyure_fpn_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make regression`` on a third clean checkout built release 1.0's layout and
ran its 12 steps: 12 passed, 0 failed in 95 minutes on four threads. Among
them, the bad inputs of the own checks (46 of 46), the six bad inputs of the
ECO's testbench checks and the four cases of the counter proof each failed
as written.

CI (run ci-8) ran ``.ci/run`` with an empty ``HOME`` on a clean clone of
commit a51649c, which differs from e7c162d in documents only: 10 passed, 0
failed in 38 minutes. The release run took eight threads beside it, so the
testbench lane (eco-synth 26 s, bench 2,230 s) set the time, and the layout
lane took 29 minutes (layout 369 s, ECO 73 s, routed and frozen checks
1,305 s).

Figures
-------

=================================  =====================================
figure                             release-1.1
=================================  =====================================
setup func SS / TT / FF            +7.6 / +109.8 / +152.6 ps
hold func SS / TT / FF             +7.5 / +6.0 / +1.8 ps
setup shift SS                     +6,478.8 ps
clock-pin slew at TT               47.6 ps (limit 60)
port skew, ``clk`` at SS           30.9 ps (limit 34.5)
power at the workload, TT          357.1 mW (estimate)
IR drop VDD / VSS                  2.19% / 2.32% (estimate)
mutants, all / control             28 of 30 / 18 of 20
coverage, lines / branches         100% / 99.7%
bench cycles (workload)            11,787
synthesized cells (sign-off)       88,700
cell area, without SRAMs           17,996 um2
signal wire                        1,294,830 um
frozen check                       1,837 added, 1 removed, 0 resized,
                                   0 moved, 1,995 nets rerouted
=================================  =====================================

Against release-1.0 the worst setup fell from +9.1 to +7.6 ps, on a
residual-filter path whose register gained a scan-hop buffer at a moved cut
point (``doc/summary.rst``), and the worst hold rose from +1.4 to +1.8 ps at
FF. The bench takes 12 cycles more because every status check now reads
``CLIPPED`` too.

Not run
-------

The 4-lane build with the patched testbench, and the mutant proofs of 1.0's
three survivors at the block's pins (undecided before, not run again). The
DRC deck ran on 247 of the die's 1,232 windows, as the command draws them.
