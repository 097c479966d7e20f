release-1.0: the release sign-off and the stand-alone views
===========================================================

Release 1.0 is the route-3 layout with hand-off views that stand alone. Two
runs were made, each from a clean checkout: ``make signoff``, then
``signoff run signoff/dasyure_fpn.toml --release -j 8 --out
build/signoff/release``. The first (release-trial, commit afe2d23) showed
that the layout passes the release bars, and the second (release-1.0,
commit 5fb93b1) is the release, after the views were changed to take
sign-off's extraction. Both built a ``6_final.def`` byte-identical to
route-3's (SHA-256 ``e875b02a5c0b...``), and the same ``6_final.v``
(``00306cfe380f...``).

Views that stand alone
----------------------

The hand-off SDCs were copies of ``constraints/``, which source the sign-off
command's SDC procedures for ``at_mean_arrival``. ``scripts/views/
constraints.tcl`` now reads each mode's SDC on the routed layout, one
session a corner, and writes it out again with ``write_sdc``, so that every
budget is a plain value against the chosen register's clock pin.
``scripts/check_views.py`` fails a view that sources a file, calls
``at_mean_arrival`` or names a path of the machine, and its two new bad
inputs fail for that reason (``make case-views-sourced case-views-path``)::

  FAIL standalone: 3 found: views_sourced.sdc calls at_mean_arrival,
    views_sourced.sdc sources /opt/signoff/sdc.tcl, views_sourced.sdc:2 names /opt/signoff/sdc.tcl
  FAIL standalone: 1 found: views_path.lib:4 names /var/tmp/views_small/final.def

In release-trial the SDCs were written with the router's own extraction,
as the SPEF views were. Timed against sign-off's parasitics, they moved
port budgets by up to 5.5 ps at SS, because that extraction puts register
clock arrivals a few ps from sign-off's, and the register nearest the mean
came out a different one (``u_offset_store.offset_read_data[39]`` in place
of sign-off's ``u_gradient_gate.lane_sample[0][5][12]`` for ``clk`` at SS).
OpenROAD's extraction with the kit's rules and ``setRC.tcl``'s via
resistances, which is what sign-off runs, gave a SPEF byte-identical to
sign-off's apart from its header. The views now take that extraction, and
the SDCs are written in OpenROAD, which then picks sign-off's reference
pins in mode ``func``. In mode ``shift`` it leaves the registers behind
clock gates untimed with ``scan_en`` at 1, and its pins lie within 1.5 ps
of sign-off's mean (SS: ``clk`` +0.9 ps, ``s_axil_aclk`` -1.5 ps; FF: +0.1
and +1.3 ps).

Slack in mode ``func`` with sign-off's layout and parasitics, project SDC
against hand-off SDC, in ps:

=====================  ==============  ==============  ==============  ==============
path                   SS, project     SS, hand-off    FF, project     FF, hand-off
=====================  ==============  ==============  ==============  ==============
worst setup            +9.10           +9.10           +153.12         +153.12
worst hold             +6.94           +6.94           +1.40           +1.40
``s_axis_t*`` setup    +50.73          +50.73          +192.40         +192.40
``s_axis_t*`` hold     +6.94           +6.94           +3.02           +3.02
``m_axis_t*`` setup    +96.40          +96.40          +200.19         +200.19
``s_axil_r*`` hold     +117.54         +117.54         +62.74          +62.74
=====================  ==============  ==============  ==============  ==============

With the first writer (router's extraction), the hand-off SDC at SS read
+56.18 ps on ``s_axis_t*`` setup and +90.95 on ``m_axis_t*`` setup.

Technology check
----------------

``scripts/check_tech`` now also compares every statement of the derived
technology LEF with the kit's, outside the removed layers and their vias.
The derived LEF passes with 156 statements as in the kit, and a copy with
one M7 spacing changed fails::

  check_tech: FAIL: build/checks/tech_m7_spacing.lef: differs from the kit in LAYER M7:
    "SPACING 0.036 ;" for "SPACING 0.032 ;"

Release runs
------------

=================  ========  ===================================  ===========================================
run                commit    ``make signoff``                     ``signoff run ... --release``
=================  ========  ===================================  ===========================================
release-trial      afe2d23   9 passed, 0 failed, 75 min           SIGNOFF PASS, 29 passed, 58 min
release-1.0        5fb93b1   9 passed, 0 failed, 93 min           SIGNOFF PASS, 29 passed, 63 min
=================  ========  ===================================  ===========================================

The release run's last lines (release-1.0)::

  PASS  slack        36 of 36 items passed, 1363 s
  PASS  ir           2 of 2 items passed, 2901 s
  PASS  mutants      2 of 2 items passed, 3592 s
  PASS  drc          3 of 3 items passed, 3746 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dasyure_fpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the command passed. ``record`` compared the run's main
figures with ``runs/signoff.csv``, which the ``make signoff`` of the same
checkout wrote with ``--record``, and all 17 lay within its bounds. The
checks ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` had
nothing to judge: no ECO is frozen, the kit has no antenna rules, no view is
committed, the block has no hardened partition and no project fault is
listed.

CI ran on a clean clone of the documents commit 2873461 that followed the
release commit, with an empty ``HOME``: ``.ci/run`` ended with 8 passed, 0
failed in 30 minutes (run ci-7). ``make check-cases`` ran every bad input
of the own checks on the release commit's scripts: 46 passed, 0 failed.

The ``make signoff`` steps were the technology and its check, the layout,
the early sign-off on the placed design, the own checks (GDS layers, SLVT
share, floorplan and scan, grid track share, clock-path slew at SS, TT and
FF in both modes), the four-state and scan shift simulations of the final
netlist, the equivalence proof of the final netlist, the views with their
check (27 passed) and the sign-off. ``make summary`` then timed the paths by
group, measured the grid's share of every layer and drew the drop maps
(``runs/release-1.0/ir_VDD.png``, ``ir_VSS.png``) from the folder of that
``make signoff``'s sign-off run, whose layout, parasitics and voltage files
are byte-identical to the release run's. It gave the same files from the
release-trial run.

Figures
-------

The layout and its figures did not change from route-3, whose sign-off was
full-4.

=====================================  ==================  ==================
figure                                 full-4 (route-3)    release-1.0
=====================================  ==================  ==================
setup, func SS (ps)                    +9.1                +9.1
hold, func FF (ps)                     +1.4                +1.4
IR drop VDD / VSS                      2.19% / 2.32%       2.19% / 2.32%
power at the workload (mW)             356.6               356.6
standard cells                         100,825             100,825
cell area (um2)                        17,788              17,788
SLVT share                             12.17%              12.17%
grid share M6 / M7                     18.8% / 24.8%       18.8% / 24.8%
clock-path slew SS / TT / FF (ps)      67.3 / 60.7 / 58.3  67.3 / 60.7 / 58.3
router violations                      0                   0
=====================================  ==================  ==================

What was not run or not judged
------------------------------

- ``make regression`` was not run as a whole on the release commit. Of its
  steps, ``make check-cases`` (every bad input of the own checks, the new
  technology and view cases included) ran on the release commit's scripts
  with the route-3 layout: 46 passed, 0 failed, 51 min. The 4-lane benches,
  the simulation and equivalence cases and the mutant proofs were last run
  in lanes4-1, route-2 and mutants-2.
- The sign-off's DRC deck ran on 247 of the die's 1,232 windows, which the
  command draws, and it does not judge the 392,258 markers in the 14 rules
  that stock blocks break too. ASAP7 has no LVS deck, so sign-off traced the
  metal to the cells' pins and extracted no device.
- The ``rtl`` check notes that 1 of 96,544 compare points
  (``u_drift.beat_sum[16]``) rests on 20,000 random cycles, not a proof.
- ``make summary`` times only the functional mode by group (the shift mode
  leaves registers behind clock gates untimed in the open timer).
- The shift-mode hand-off SDCs use reference pins within 1.5 ps of
  sign-off's mean, not sign-off's own pins.
- The SRAM's typical-only view makes its arcs at SS and FF, the power and
  the IR drop estimates.
