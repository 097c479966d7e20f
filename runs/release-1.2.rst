release-1.2: the metal-only ECO's sign-off
==========================================

Release 1.2 is commit 6321b53: release 1.1's layout with ``REVISION`` and
``STATUS[3]`` wired onto its spare cells in metal alone (run eco-2). The
commits after it change tests, tools' comments and documents only. Two runs
were made from clean checkouts: ``make signoff`` at 6321b53, and ``make
regression`` at 4a522f0, which adds documents to it.

``make signoff`` rebuilt release 1.0's layout with the same ``6_final.def``
as release-1.0 (SHA-256 ``e875b02a5c0b...``), the 1.1 ECO on it with the same
``6_final.def`` as eco-1 (``f0f13b0437e8...``), and the 1.2 ECO on that with
the same ``6_final.def`` as eco-2 (``1b66b2178db2...``). Its first eleven
steps passed: both hash checks, the 1.2 synthesis and stage, the router log
(0 violations), the own checks on the 1.2 layout (GDS layers, SLVT share,
floorplan and scan, grid tracks, clock-path slew), the four-state and scan
shift simulations of the 1.2 netlist, the equivalence proof (exit 0) and
the hand-off views with their check (27 of 27).

The machine's disk filled up during its last step, the whole sign-off with
``--record``, 70 minutes in: four of the testbench's runs, the activity
run of ``power``, the coverage runs and a DRC window ended with no output,
and the run itself was stopped with the session's tools before it printed a
verdict. The checks it had finished by then passed (lock, design, size,
placement, structure, frozen, grid, macros, LVS, electrical, parasitics,
slack, corners, crossings and equiv). After space was freed, ``make
signoff-run`` ran that step again on the same build:

::

    PASS  frozen       11 of 11 items passed, 395 s
    PASS  lvs          7 of 7 items passed, 612 s
    PASS  electrical   13 of 13 items passed, 2257 s
    PASS  slack        36 of 36 items passed, 2268 s
    PASS  equiv        6 of 6 items passed, 3982 s
    PASS  coverage     5 of 5 items passed, 4248 s
    PASS  bench        16 of 16 items passed, 4273 s

When the session stopped, 78 minutes in, this run had passed 21 checks
(rebuilt and antenna not applicable): lock, size, structure, placement,
crossings, design, frozen, LVS, grid, electrical, parasitics, slack,
corners, exceptions, constrained, clocks, sdc, equiv, macros, coverage and
bench. Mutants, gatesim, rtl, DRC, routing, power, IR and the goals had not
ended, so it gave no verdict, and ``runs/signoff.csv`` keeps release 1.1's
record. The figures of run eco-2 come from the ``--only`` runs on the same
layout.

``make regression`` built release 1.0's layout and ran its 13 steps. Ten
passed. The counter proof's cases and both ECOs' testbench bad inputs ran
into the full disk and were run again on their own:

::

    REGRESSION PASS clip-count-proof-case
    REGRESSION PASS eco-bench-cases
    REGRESSION PASS eco12-bench-cases

So all 13 steps passed: the 4-lane and 8-lane benches and the 4-lane bad
inputs, the own checks' bad inputs, the netlist simulation and equivalence
cases, the mutant proofs and their cases, the register-paired equivalence
cases, the counter proof and its four cases, the six bad inputs of 1.1's
testbench checks and the 18 of 1.2's, each of which failed its run with
the message written in it. A 19th bad input of 1.2, the flag's clear on the
write's acceptance rather than its response, came after the regression and
fails the ``reset_axil`` run as written (run on its own).

Not run
-------

The release run of the sign-off command (``--release``) on release 1.2, and
a CI run timed alone. The 4-lane build with the 1.2 testbench, and the
mutant proofs of 1.0's three survivors at the block's pins. The DRC deck
ran on the windows that the command draws.
