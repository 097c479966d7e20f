Runs
====

Every run of the flow that decided something has a record beside this table.
Timing is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
20 ps uncertainty, ideal clocks before the clock tree, from the router's own
timer on estimated parasitics. Area is the standard-cell area without the
36 macros (50,561 um2).

From route-1 on, timing is the sign-off command's, on extracted wires with
propagated clocks, and ``runs/signoff.csv`` holds the main figures of the
last whole sign-off of each configuration, written by the command itself
(``--record``): ``dasyure_fpn`` from the ``make signoff`` of run
release-1.0, ``dasyure_fpn_eco`` from that of run release-1.1, and
``dasyure_fpn_eco12`` from that of run release-1.2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - router DRC
     - cell area (um2)
     - cells
   * - :doc:`synth-1 <synth-1>`
     - 82605fe
     - synthesis
     - -7 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,282
     - 77,100
   * - :doc:`place-1 <place-1>`
     - 82605fe
     - detailed routing
     - -299 placed, -326 global route
     - -7.6 placed
     - not read
     - 0.099 placement, 898 global route
     - 0
     - 17,204 placed
     - 77,100
   * - :doc:`place-2 <place-2>`
     - eb0d818
     - placement
     - -185
     - -11.3
     - +9.7 (slow corner, ideal clocks)
     - 0.099 placement
     - n/a
     - 17,204 placed
     - 86,606
   * - :doc:`place-3 <place-3>`
     - see record
     - placement
     - -80
     - -6.3
     - +11.4 (slow corner, ideal clocks)
     - n/a
     - n/a
     - 17,575 placed
     - 88,111
   * - :doc:`place-4 <place-4>`
     - see record
     - placement
     - -39
     - -0.86
     - +9.2 (slow corner, ideal clocks)
     - n/a
     - n/a
     - 17,696 placed
     - 87,957
   * - :doc:`route-1 <route-1>`
     - 9b4c210
     - GDS, whole sign-off (full-2)
     - +11.5 sign-off (SS)
     - 0
     - +13.5 sign-off (FF)
     - 154 global route
     - 0
     - 20,385 routed
     - 87,921
   * - :doc:`views-1 <views-1>`
     - 5852a42
     - hand-off views of route-1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`lanes4-1 <lanes4-1>`
     - 21da307
     - synthesis and RTL simulation at 4 lanes
     - +1 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,696
     - 64,855
   * - :doc:`place-lanes4 <lanes4-1>`
     - 59afe1a
     - placement of the 4-lane netlist on the 8-lane outline
     - -48
     - -1.03
     - n/a
     - n/a
     - n/a
     - n/a
     - 64,855
   * - :doc:`route-2 <route-2>`
     - dca0fe9
     - GDS with the wide-M5 grid, whole sign-off (full-3, SIGNOFF PASS)
     - +10.0 sign-off (SS)
     - 0
     - +5.8 sign-off (FF)
     - 297 first global route
     - 0
     - 20,233 routed
     - 87,921
   * - :doc:`views-2 <views-2>`
     - see record
     - hand-off views of route-2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`clock-slew-1 <clock-slew-1>`
     - 4728ecb
     - clock-path slew of route-2 at SS, TT and FF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`hold-1 <route-3>`
     - see record
     - global route failed after the repair (GRT-0232)
     - n/a
     - n/a
     - n/a
     - failed
     - n/a
     - n/a
     - 87,921
   * - :doc:`hold-2 <route-3>`
     - see record
     - global route failed after the repair (GRT-0232)
     - n/a
     - n/a
     - n/a
     - failed
     - n/a
     - n/a
     - 87,921
   * - :doc:`hold-3 <route-3>`
     - see record
     - GDS; sign-off slack passed, electrical failed (27 enable pins over slew)
     - +13.3 sign-off (SS)
     - 0
     - +0.4 sign-off (FF)
     - 194 first global route
     - 0
     - n/a
     - 87,921
   * - :doc:`hold-4 <route-3>`
     - see record
     - GDS; sign-off slack, electrical and clocks passed, own clock slew failed (71.3 ps)
     - +14.5 sign-off (SS)
     - 0
     - +1.5 sign-off (FF)
     - 211 first global route
     - 0
     - n/a
     - 87,921
   * - :doc:`route-3 <route-3>`
     - 910ac8d
     - GDS, hold repair at its cause, whole sign-off (full-4, SIGNOFF PASS)
     - +9.1 sign-off (SS)
     - 0
     - +1.4 sign-off (FF)
     - 263 first global route
     - 0
     - 17,788 routed
     - 87,921
   * - :doc:`mutants-2 <mutants-2>`
     - see record
     - mutant survivors, proofs and the paired equivalence on RTL and netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`release-trial <release-1.0>`
     - afe2d23
     - GDS from a clean checkout, ``make signoff`` and the release run (SIGNOFF PASS)
     - +9.1 sign-off (SS)
     - 0
     - +1.4 sign-off (FF)
     - 263 first global route
     - 0
     - 17,788 routed
     - 87,921
   * - :doc:`release-1.0 <release-1.0>`
     - 5fb93b1
     - GDS from a clean checkout, ``make signoff`` and the release run (SIGNOFF PASS)
     - +9.1 sign-off (SS)
     - 0
     - +1.4 sign-off (FF)
     - 263 first global route
     - 0
     - 17,788 routed
     - 87,921
   * - :doc:`clip-count-proof <clip-count-proof>`
     - see record
     - proof of the saturating clipped-sample count on the module alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`eco-trial <eco-1>`
     - see record
     - ECO on the 1.0 layout, taps without buffers; sign-off slack failed
     - -35.6 sign-off (SS)
     - 0.56
     - +1.9 sign-off (FF)
     - incremental
     - 0
     - n/a
     - 88,384 (patched RTL)
   * - :doc:`eco-trial-2 <eco-1>`
     - see record
     - ECO with tap buffers; sign-off slack passed, clocks failed (spare flops' slew)
     - +9.2 sign-off (SS)
     - 0
     - +1.8 sign-off (FF)
     - incremental
     - 0
     - 18,000 routed
     - 88,384 (patched RTL)
   * - :doc:`eco-1 <eco-1>`
     - e7c162d
     - ECO on the 1.0 layout, spares beside their leaf buffers; timing, clocks, frozen, power and IR passed
     - +7.6 sign-off (SS)
     - 0
     - +1.8 sign-off (FF)
     - incremental
     - 0
     - see release-1.1
     - 88,384 (patched RTL)
   * - :doc:`release-1.1 <release-1.1>`
     - e7c162d
     - 1.0's GDS and the ECO from a clean checkout, ``make signoff`` (SIGNOFF PASS) and the release run
     - +7.6 sign-off (SS)
     - 0
     - +1.8 sign-off (FF)
     - incremental
     - 0
     - 17,996 routed
     - 88,384 (patched RTL)
   * - :doc:`eco12-trials <eco-2>`
     - see record
     - metal-only ECO on the 1.1 layout: tap on the E4 count, on arvalid's first inverter, old read data through far spares; slack failed (-114 to -62 ps), slew over in two
     - -114.4 to -36.5 sign-off (SS)
     - n/a
     - +1.7 to +1.8 sign-off (FF)
     - held route, M2 to M5
     - 0
     - n/a
     - 88,764 (1.2 RTL)
   * - :doc:`eco-2 <eco-2>`
     - 6321b53
     - metal-only ECO on the 1.1 layout, 75 spare cells of 14 groups; frozen (base layers, M6, V5, M7, V6), slack and electrical passed
     - +7.5 sign-off (SS)
     - 0
     - +1.7 sign-off (FF)
     - held route, M2 to M5
     - 0
     - 17,996 routed
     - 88,764 (1.2 RTL)
   * - :doc:`release-1.2 <release-1.2>`
     - 6e43247
     - 1.0, 1.1 and 1.2 from a clean checkout, ``make signoff`` (SIGNOFF PASS) and the release run
     - +7.5 sign-off (SS)
     - 0
     - +1.7 sign-off (FF)
     - held route, M2 to M5
     - 0
     - 17,996 routed
     - 88,764 (1.2 RTL)
   * - :doc:`clock-offset-1 <clock-offset-1>`
     - eb4f489
     - release 1.2 layout rebuilt, slack check alone; paths between the clocks by group: s_axil_aclk may lead clk by 13.8 ps and lag it by 17.6 ps (hold at FF)
     - +7.5 sign-off (SS)
     - 0
     - +1.7 sign-off (FF)
     - n/a
     - n/a
     - 17,996 routed
     - 88,764 (1.2 RTL)
