clock-offset-1: paths between the two clocks on the release 1.2 layout
=======================================================================

The integration notes told the chip to align the rising edges of ``clk`` and
``s_axil_aclk`` at the pins but gave no bound on the offset. The paths
between the two clocks are register-to-register paths, which the timing
views leave out, so the chip's timer never sees them, and the sign-off
times them with both clocks ideal at the pins. This run measures their
slack on the release 1.2 layout and turns it into the offset that the pins
allow.

We rebuilt the layout from commit 8ff7b00 in an empty build folder (``make tech
layout eco-layout eco12-synth eco12-layout``, ``6_final.def`` SHA-256
``1b66b2178db2...``, as in release-1.2) and ran the sign-off command's slack
check alone on it, for its parasitics::

  signoff run signoff/dasyure_fpn_eco12.toml --only slack --out build/signoff/xclk -j 8
  PASS  slack        36 of 36 items passed, 353 s
  figures: period_ns=0.6896 setup_slack_ns=0.007513 hold_slack_ns=0.001671

``scripts/summary/timing_paths.tcl`` now has two more groups, the paths
from each clock to the other (``-from`` and ``-to`` the clocks), and
``make summary SUMMARY_RUN=build/signoff/xclk`` timed them at SS and FF,
one session a corner, in mode ``func``. TT was timed the same way with
``VIEWS_CORNERS="SS TT FF"``. Each session's worst setup and hold equal the
sign-off's (+7.5, +108.2 and +152.6 ps setup, +7.0, +4.4 and +1.7 ps hold)::

  path setup clk_to_s_axil_aclk 107.8 reset_pin$_DFF_P_/QN u_axil_regs.s_axil_rdata[3]$_SDFFE_PP0P_/D
  path setup s_axil_aclk_to_clk 128.5 rst_axil$_DFF_P_/QN u_axil_regs.errors[0]$_SDFF_PP0_/D
  path hold clk_to_s_axil_aclk 17.6 u_axil_regs.stalls[31]$_SDFFE_PP0P_/QN u_axil_regs.s_axil_rdata[31]$_SDFFE_PP0P_/D
  path hold s_axil_aclk_to_clk 13.8 u_axil_regs.setting_threshold[10]$_SDFFE_PP0P_/QN u_stream_in.crossed_threshold[10]$_DFF_P_/D

Results
-------

Worst slack in ps, with the sign-off's 20 ps of setup and 8 ps of hold
uncertainty.

==============================  ======  ======  ======  ======  ======  ======
paths                           setup                   hold
------------------------------  ----------------------  ----------------------
\                               SS      TT      FF      SS      TT      FF
==============================  ======  ======  ======  ======  ======  ======
``s_axil_aclk`` to ``clk``      +128.5  +284.0  +374.7  +35.9   +24.6   +13.8
``clk`` to ``s_axil_aclk``      +107.8  +279.8  +371.9  +59.2   +30.4   +17.6
==============================  ======  ======  ======  ======  ======  ======

An ``s_axil_aclk`` that arrives later than ``clk`` takes its delay from the
setup of the paths into ``clk`` and from the hold of the paths into
``s_axil_aclk``, and gives it to the other two. So ``s_axil_aclk`` may come
at most 17.6 ps after ``clk`` and at most 13.8 ps before it, both bound by
hold at FF. To see that the slack moves one for one, we put a source latency
on ``s_axil_aclk`` in one FF session on the same files
(``set_clock_latency -source`` of 17.6 and then -13.8 ps after the
functional SDC): the binding hold went to 0.0 ps in each direction, and the
other direction's hold and setup moved by the same amount.

The setup paths start at the reset registers, and the hold paths end at the
read data register and at the core's copies of the settings
(``crossed_*``) and of the clear toggles (``clear_seen``).

Not run: the shift mode, in which both clocks run at 10 ns.
