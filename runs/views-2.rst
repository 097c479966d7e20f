views-2: hand-off views of the route-2 layout
=============================================

The route-2 layout (commit dca0fe9) rebuilt the grid with wide M5 and laid
the block out again from the same synthesized netlist, so the views of
views-1 no longer match it. ``make views`` wrote them again, this time from
the flow's own results folder rather than a copy, on four threads, and ran
the views check at the end. The run took about a minute (about 67 s by the
files' time stamps), with about 10 s for each extraction and each model. The
scripts and constraints are unchanged since views-1. No step printed a
warning or an error, and the check gave::

  VDD: 77 pin shapes on M7
  VSS: 77 pin shapes on M7
  outline: 2 slabs, 103132.986 um2 in the L, obstructions on M1 M2 M3 M4 M5 M6 M7
  PASS lef-supplies: VDD and VSS on the M7 bundles of the DEF, 77 shapes and 77 shapes
  PASS lef-pin-shapes: 359 pins as placed in the DEF
  PASS dasyure_fpn_func_SS input-arcs: setup and hold on 187 budgeted inputs (5 held or unread)
  PASS dasyure_fpn_func_SS output-arcs: delay arcs on 165 budgeted outputs
  ...
  26 passed, 0 failed

Figures in the integration notes
--------------------------------

The model figures were read from the func models with a small Python script
that is not in the repository. For each clock pin the script takes the first
rising-edge entry of ``min_clock_tree_path`` and ``max_clock_tree_path``. For
each group of ports it takes the first entry of every table (smallest
transition and load), the worst setup and hold over the group's pins and
both edges, and the smallest and largest clock to output. Run on a kept copy
of the views-1 models, the same script gives back every views-1 figure of the
notes. All figures are in ps.

======================================  ================  ================
clock insertion, min to max             views-1           views-2
======================================  ================  ================
``clk``, SS                             294.2 to 342.6    297.3 to 351.7
``clk``, FF                             177.7 to 216.3    178.9 to 219.9
``s_axil_aclk``, SS                     325.4 to 350.9    327.4 to 344.3
``s_axil_aclk``, FF                     197.2 to 213.4    195.9 to 208.3
======================================  ================  ================

=================  ================  ================  ================  ================
setup / hold       SS, views-1       SS, views-2       FF, views-1       FF, views-2
=================  ================  ================  ================  ================
``s_axis_*``       -1.4 / 225.2      -27.2 / 283.1     -1.3 / 146.4      -24.1 / 174.8
``m_axis_tready``  -44.1 / 229.1     -53.7 / 238.6     -34.1 / 138.9     -43.4 / 152.0
``rst_n``          -153.2 / 241.5    -176.4 / 264.8    -98.6 / 151.3     -111.7 / 163.3
``s_axil_*``       183.0 / 288.2     66.4 / 300.1      94.5 / 178.4      32.8 / 178.0
``scan_in[6:0]``   -120.6 / 261.3    -107.9 / 292.2    -75.4 / 155.4     -79.5 / 173.8
``scan_in[7]``     -112.3 / 200.1    -168.6 / 257.6    -87.8 / 140.7     -111.9 / 161.6
=================  ================  ================  ================  ================

=================  ================  ================  ================  ================
clock to output    SS, views-1       SS, views-2       FF, views-1       FF, views-2
=================  ================  ================  ================  ================
``s_axis_tready``  508.6 to 530.6    513.2 to 545.9    295.2 to 307.2    294.1 to 305.7
``m_axis_*``       423.5 to 525.0    433.6 to 522.9    250.9 to 303.7    259.6 to 304.5
``s_axil_*``       438.3 to 748.7    440.7 to 753.0    265.7 to 396.7    256.9 to 376.3
``scan_out[6:0]``  413.1 to 515.7    434.2 to 469.6    246.9 to 295.0    253.5 to 278.3
``scan_out[7]``    444.8 to 461.2    444.2 to 458.4    268.8 to 279.3    261.5 to 269.1
=================  ================  ================  ================  ================

The slowest ``s_axil_*`` output at SS now leaves 626 ps of the 1,379.2 ps
cycle to the top, against 630 ps in views-1. Three of the figures sit on a
tie at the second decimal (300.05, 177.95 and 433.55 ps), and the notes round
them up.

The shift models have the same arcs as the func models, line for line, and
differ only in their numbers. At SS only the clocks' pulse-width and period
checks differ. At FF the largest difference is 0.17 ps (a pulse-width check),
0.16 ps in the ``clk`` tree path and 0.13 ps in a hold table. The same
comparison on views-1 shows up to 0.29 ps in the SS clock tree path, which
the views-1 wording of the notes did not mention.

The scan chains were traced on the route-2 ``6_final.v`` (the same file as
the views' netlist) with ``scripts/scan_chains.py``, with cell models written
by ``scripts/cell_models.py`` from the kit's Verilog. The lengths match
those the notes gave for route-1::

  chain  clock         flops buffers inverters  parity
      0  clk            4288    3803        40  true
      1  clk            4289    3638        14  inverted
      ...
      6  clk            4289    3594       132  inverted
      7  s_axil_aclk     233     167         6  inverted
  scan flops: 30253, on chains: 30253
  PASS scan chains: 8 chains, 30253 flops

The clock tree step of route-2 reports ``clock gap after balancing: -0.7 ps
with 3 delay buffers``, so the register clock's mean arrival is within the
flow's 5 ps of the core clock's, and the notes now name route-2 for it.

Sizes
-----

The GDS grew from 166.9 to 178.8 MB and each SPEF from 174.7 to 189.4 MB.
The netlist is 24.8 MB (25.0 in views-1) and the netlist with supplies
40.7 MB (41.0). The LEF, the models and the SDCs are within 0.01 MB of their
views-1 sizes.

Not checked
-----------

The bump list was not read again. Only the LEF's 77 M7 shapes a net were
seen, as in views-1. The GDS and the netlists were not checked beyond the
views check. The SPEF files were only summed. Both carry 46.24 Mohm and
149.86 pF of ground capacitance, and they differ by one resistor in 1.32
million. The models' numbers were not compared with sign-off timing, and no
top was timed with them. OpenROAD did not read the LEF and models back, and
``make check-cases`` was not run again. The memory of the run was not
recorded.

The pin table of the notes gives the bottom pins x 100.0 to 189.5 um and the
side pins y 180.5 to 265 um. The LEF's pin shapes run from x 100.416 to
195.288 um and from y 183.264 to 268.44 um (x 100.32 to 195.144 um in
views-1). Those spans come from the floorplan notes and were left as they
are.
