views-1: hand-off views of the route-1 layout
=============================================

``make views VIEWS_FROM=build/ref`` wrote the hand-off views from a copy of
the route-1 layout's results (``6_final.def``, ``.gds`` and ``.v``) at commit
5852a42, on four threads, and ran the views check at the end. The copy's
``6_final.def`` was given the ``.odb``'s time stamp first, so that make did
not write the DEF again from the database. The run took 64 s and at most
1.2 GB of memory. Each extraction took about 5.5 s and each timing model
about 10 s.

=========================================  ============  ==================================
file in ``build/views/``                   size (MB)     written by
=========================================  ============  ==================================
``dasyure_fpn.gds``                        166.9         copy of ``6_final.gds``
``dasyure_fpn.v``                          25.0          copy of ``6_final.v``
``dasyure_fpn.pg.v``                       41.0          ``scripts/views/abstract.tcl``
``dasyure_fpn.lef``                        0.07          ``scripts/views/abstract.tcl``
``dasyure_fpn_SS.spef``, ``_FF.spef``      174.7 each    ``scripts/views/parasitics.tcl``
``dasyure_fpn_func_SS.lib``, ``_FF.lib``   0.95, 0.93    ``scripts/views/timing_model.tcl``
``dasyure_fpn_shift_SS.lib``, ``_FF.lib``  0.95, 0.93    ``scripts/views/timing_model.tcl``
``dasyure_fpn_func.sdc``, ``_shift.sdc``   0.003, 0.002  copies of ``constraints/``
=========================================  ============  ==================================

Lines from the run::

  VDD: 77 pin shapes on M7
  VSS: 77 pin shapes on M7
  outline: 2 slabs, 103132.986 um2 in the L, obstructions on M1 M2 M3 M4 M5 M6 M7
  Netlist: 34 ports, 359 bits in dasyure_fpn
  Die: 438.048 x 273.780 um bounding box, 103132.986 um2 in 2 slabs
  PASS lef-size: SIZE 438.048 BY 273.780, die 438.048 x 273.780
  PASS lef-ports: 359 signal ports with their directions
  PASS lef-layers: geometry on M1, M2, M3, M4, M5, M6, M7
  PASS lef-obstructions: M1, M2, M3, M4, M5, M6, M7 each cover the die and stay inside it
  PASS lef-supplies: VDD and VSS on the M7 bundles of the DEF, 77 shapes and 77 shapes
  PASS lef-pin-shapes: 359 pins as placed in the DEF
  PASS dasyure_fpn_func_SS area: 103132.986 um2, the die's L 103132.986 um2
  PASS dasyure_fpn_func_SS ports: 359 ports with their directions and bus widths
  PASS dasyure_fpn_func_SS clocks: clk, s_axil_aclk marked as clocks
  PASS dasyure_fpn_func_SS input-arcs: setup and hold on 187 budgeted inputs (5 held or unread)
  PASS dasyure_fpn_func_SS output-arcs: delay arcs on 165 budgeted outputs
  ...  (the same five lines for func_FF, shift_SS and shift_FF)
  26 passed, 0 failed

The five inputs without arcs are ``scan_en``, which both modes hold by case
analysis, and the four byte-address bits that the sign-off configuration
allows to be unread. Without ``--allow`` the check failed on exactly those
four (``8 missing: s_axil_araddr[0] hold to s_axil_aclk, ...``). OpenROAD
read the LEF (361 pins, 14 obstruction shapes) and the four models back
without a warning.

What the first tries showed
---------------------------

The stock abstract and model failed the check, and the scripts were changed
until it passed. Run on the abstract of ``write_abstract_lef
-bloat_occupied_layers`` and on a model with the writer's own area::

  FAIL lef-layers: geometry on Active, Gate, LVTN, LVTP, Pad, RVTN, RVTP, SLVTN, SLVTP, nwell, pwell, outside M1 to M7
  FAIL lef-obstructions: M1 has 1 outside the die, first 0.000 0.000 438.048 273.780; ...
  FAIL lef-supplies: VDD has shapes on M1, M2, M6, M7; VSS has shapes on M1, M2, M6, M7
  FAIL SS area: 69918.408 um2, the die's L 103132.986 um2
  7 passed, 4 failed

The first extraction ran on the layout without Liberty or constraints loaded
and read far less wire resistance than the flow's own ``6_final.spef``. The
script now loads both first, as the flow's final report does.

===================================  ==============  ==============  ============
extraction of the route-1 DEF        resistors       total R (Mohm)  ground C (pF)
===================================  ==============  ==============  ============
flow's ``6_final.spef``              1,252,779       43.79           133.24
views, without Liberty loaded        929,750         25.52           133.24
views, with Liberty and SDC loaded   1,252,777       43.79           133.24
===================================  ==============  ==============  ============

Bad inputs
----------

``make check-cases`` with the six view cases. The small block's own views
pass, and each bad copy fails for the fault it was written for::

  == case-views-small
  11 passed, 0 failed
  == case-views-obs-m8
  FAIL lef-layers: geometry on M8, V7, outside M1 to M7
  == case-views-obs-notch
  FAIL lef-obstructions: M1 has 1 outside the die, first 0.000 0.000 20.000 20.000; ...
  == case-views-bus-width
  FAIL views_bus_width ports: 1 wrong: dout (type dout (3, 2, 0), netlist [1:0])
  == case-views-no-hold
  FAIL views_no_hold input-arcs: 1 missing: rst_n hold to clk
  == case-views-missing
  FAIL run: tests/cases/views_missing.lef could not be read: ...
  cases: 6 passed, 0 failed

Not checked
-----------

The GDS and the netlist are copies and were not checked again here (the own
checks read the same GDS in route-1). The netlist with supplies and the SPEF
files were not checked beyond their being written. The models' numbers were
not compared with sign-off's timing, and no top was timed with them. The two
SPEF files carry the same total resistance and capacitance and differ by two
resistors in 1.25 million, because the kit has one set of extraction rules.
The views were written from a copy of the route-1
layout, not from a flow run in this worktree, so ``make views`` on the flow's
own results folder has not run.
