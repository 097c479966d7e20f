clock-slew-1: clock-path slew of the route-2 layout
===================================================

The clock-tree stage of the flow holds every clock path to 70 ps of slew at
the slow corner (``set_max_transition -clock_path`` in
``flow/cts_prepare.tcl``). No check of the project read the routed result
against that limit until now. ``scripts/check_clock_slew.tcl`` measures the
slew at every pin of the ``clk`` and ``s_axil_aclk`` trees of the final
layout at one corner in one mode, and ``make own-clock-slew`` runs it at SS, TT and FF
in modes ``func`` and ``shift``. The pins are the tree buffers, the 14 clock
gates, the delay buffers of ``s_axil_aclk``, the clock pins of the flops and
the 36 macros, and the two clock ports. The limit is read from the flow's
script and applied at every corner.

We ran it on the route-2 layout (commit dca0fe9), from the read-only copy of
its ``6_final.def``, with the scripts of commit 4728ecb. Each session reads
the kit's LVT and SLVT Liberty of its corner and ``fakeram_256x128.lib``,
extracts the DEF with OpenRCX and the platform's rules, writes the result as
SPEF and reads it back. The six sessions ran three at a time on one thread
each and took 5 min 20 s in all (15.6 CPU minutes, at most 2.4 GB a
session). A session spends about 10 s reading the DEF, about 35 s reading
the SDC, whose port budgets time the routed tree, and about 100 s on the
extraction. Every session passed::

  PASS clk SS func: 31,995 pins (30,056 register and macro clock pins), worst 69.98 ps at clkbuf_leaf_141_clk/A (BUFx10_ASAP7_75t_L), limit 70 ps
  PASS s_axil_aclk SS func: 370 pins (233 register and macro clock pins), worst 47.19 ps at clkbuf_1_0_0_s_axil_aclk/A (BUFx12_ASAP7_75t_L), limit 70 ps
  PASS registers SS func: 30,289 register and macro clock pins, each on a clock tree

Results
-------

The two modes give the same figures at every corner, because the
``scan_en`` case value does not reach the clock network. Slews are the
larger of rise and fall.

======  ============  ===============  ==================  ==========  ===========================================
corner  mode          clock            pins (registers     worst (ps)  pin
                                       and macros)
======  ============  ===============  ==================  ==========  ===========================================
SS      func, shift   ``clk``          31,995 (30,056)     69.98       ``clkbuf_leaf_141_clk/A`` (BUFx10)
SS      func, shift   ``s_axil_aclk``  370 (233)           47.19       ``clkbuf_1_0_0_s_axil_aclk/A`` (BUFx12)
TT      func, shift   ``clk``          31,995 (30,056)     62.63       ``clkbuf_leaf_0_u_line_buffer__08512_/A``
                                                                       (BUFx10)
TT      func, shift   ``s_axil_aclk``  370 (233)           42.35       ``clkbuf_2_0__f_s_axil_aclk/A`` (BUFx8)
FF      func, shift   ``clk``          31,995 (30,056)     61.65       ``clkbuf_leaf_0_u_line_buffer__08512_/A``
                                                                       (BUFx10)
FF      func, shift   ``s_axil_aclk``  370 (233)           40.48       ``clkbuf_2_0__f_s_axil_aclk/A`` (BUFx8)
======  ============  ===============  ==================  ==========  ===========================================

The worst pins are all inputs of tree buffers at the far end of a long
net, where the wire's resistance slows the edge. At SS the worst pin is
0.02 ps inside the limit. The two clocks' counts add up to the 32,363
instance pins that the timer puts on a clock network, plus the two ports,
so every such pin was measured.

The margin depends on the extraction
------------------------------------

The flow's own ``6_final.spef`` was written by the router with its own
extraction, once for all corners. We ran the check once more at each corner
in mode ``func`` with that file (``SPEF=.../6_final.spef``), and at SS two
leaf buffer inputs come out over the limit::

  FAIL clk SS func: 2 pins over 70 ps: clkbuf_leaf_0_u_line_buffer__08512_/A (BUFx10_ASAP7_75t_L) 70.85 ps, clkbuf_leaf_1_u_line_buffer__08512_/A (BUFx12f_ASAP7_75t_L) 70.76 ps; ...

===========================  ==================  ==================
worst slew (ps), func        OpenRCX             router's SPEF
===========================  ==================  ==================
``clk``, SS                  69.98               70.85
``clk``, TT                  62.63               64.60
``clk``, FF                  61.65               63.28
``s_axil_aclk``, SS          47.19               53.24
``s_axil_aclk``, TT          42.35               44.15
``s_axil_aclk``, FF          40.48               41.95
===========================  ==================  ==================

On the net that feeds ``clkbuf_leaf_0_u_line_buffer__08512_`` the router's
file holds 23.6 fF against 20.5 fF in a kept copy of the SS extraction,
with the summed resistance within 2%, so the difference is in the
capacitance. The check uses OpenROAD's OpenRCX with the platform's rules
and passes. With the router's parasitics the layout misses the flow's limit
at SS by 0.85 ps on two pins. We have not found out which extraction is
closer, and the README lists this as an open item.

Bad inputs
----------

Each case runs one session at SS in mode ``func`` (``make check-cases``).
The altered designs are changed after the parasitics are read, because a
first try that swapped a cell before the extraction gave a SPEF that the
timer could not read back (a net with no connections where the new cell's
pin shapes missed the wires).

===============================  =================================================  =========================================================
case                             input                                              result
===============================  =================================================  =========================================================
``case-clock-slew-clean``        route-2                                            ``3 passed, 0 failed``, exit 0
``case-clock-slew-over``         ``clkbuf_leaf_131_u_blend__0057_``, the buffer     ``FAIL clk SS func: 65 pins over 70 ps``, worst 230.31 ps
                                 with the most clock pins behind it (64), swapped   at its flops, exit 1
                                 from BUFx12 to BUFx2
``case-clock-slew-ports-open``   both clock ports cut from their nets               ``FAIL run: no pin of the design is on a clock network``
``case-clock-slew-bare-spef``    a SPEF that holds only the net of ``rst_n``        ``FAIL run: 1039 clock nets have no parasitics``
``case-clock-slew-no-liberty``   the SLVT buffers' Liberty at TT left out           ``FAIL run: Liberty at TT is missing ... INVBUF SLVT``
``case-clock-slew-missing``      no DEF                                             ``FAIL run: the design could not be read``
===============================  =================================================  =========================================================

The bare-SPEF case is there because a trial session that called
``extract_parasitics`` without reading the result back as SPEF left the
timer with no wire loads at all, and measured a worst slew of 42.56 ps at
SS, well inside the limit. The script now fails whenever the driver of a
clock net is left without parasitics.

``make check-cases CHECK_CASES='$(CASES_CLOCK_SLEW)'`` gave
``cases: 6 passed, 0 failed`` in 9 min 21 s on one thread. The cases that
read the layout take about 50 s (bare SPEF) and 2.5 min (clean, over, ports
open), and the other two a few seconds. They run in ``make check-cases``,
not in CI. ``make own-checks``, which CI runs, now takes about five
minutes more on three cores.

Not checked
-----------

- The limit at TT and FF is the slow corner's 70 ps, which is looser there.
  No separate limit for those corners was set.
- Only the late (max) slews were read. The derates of the SDC apply to
  delays, not to slews.
- The case with a weak buffer keeps the wires of the original layout. No
  altered layout was extracted again.
- The sign-off command's own clock checks were not run for this record, and
  neither was the whole sign-off nor the layout flow.
