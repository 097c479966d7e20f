# Dasyure-FPN

Dasyure-FPN is the active-area column fixed-pattern-noise estimator and
corrector of a cinema and scientific camera ISP. Each copy takes eight 14-bit
raw Bayer samples a cycle at 1.45 GHz over AXI4-Stream, subtracts a stored
offset for every column with a fixed latency of 5 cycles, and between frames
blends a new estimate of the column offsets into the store. It is one flat
level, `dasyure_fpn`, on ASAP7 with M8, M9 and the vias above M7 removed, with
about 88,000 standard cells and 36 `fakeram_256x128` macros on an L-shaped
outline.

![release 1.2 layout: the 75 spare cells that the metal-only ECO used, and its new wires](runs/eco-2/layout_eco.png)

**Release 1.2, signed off.** Release 1.2 adds `REVISION` (0x058, reads
0x0000_0102) and `STATUS[3]` (`CLIP_SEEN`, a sticky flag of clipped output
samples) as a metal-only ECO on the routed 1.1 layout: no cell is added,
removed, moved or resized, and M6, M7, V5 and V6 keep every shape, so the
stepping needs new masks for M1 to M5 and V0 to V4 at most; the changed
shapes lie on V1 to V4 and M2 to M5 (run eco-2). The change is built from 75
spare cells of 14 groups (`runs/eco-2.rst`), and its configuration is
`signoff/dasyure_fpn_eco12.toml`. `make signoff` from a clean checkout of
commit 6e43247 rebuilt release 1.0's and 1.1's layouts byte for byte, ran
the 1.2 ECO on them (the same `6_final.def` as run eco-2), ran the
project's own checks, the netlist simulations, the equivalence proof and
the views on the 1.2 layout, and ended with all 13 steps passing and
SIGNOFF PASS. The release run of the sign-off command on that build,
`signoff run signoff/dasyure_fpn_eco12.toml --release`, gave SIGNOFF PASS
at the release bars with 30 checks passing and nothing pending (run
release-1.2, record `runs/release-1.2.rst`). The figures below come from
that run unless the last column names another. The design is one flat
level, so flat timing across a hierarchy does not apply. The timing, IR and
track-usage summary is `doc/summary.rst`, and the chip team's notes are
`doc/integration.rst`.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C with 5% OCV | slack >= 0 | +7.5 ps (func, SS) | release-1.2 |
| hold at SS and FF | slack >= 0 | +7.0 ps at SS, +1.7 ps at FF (func) | release-1.2 |
| setup / hold uncertainty | 20 / 8 ps | in the SDCs | |
| SLVT share of cells | <= 35% | 11.98% of 102,747 standard cells | release-1.2 checkout, `scripts/check_slvt.py` |
| static IR drop per rail | <= 3% | VDD 2.19%, VSS 2.32% (estimate, typical-only SRAM power) | release-1.2 |
| power grid share of M7 / M6 tracks | <= 25% / 20% | 24.8% / 18.8% | release-1.2 checkout, `scripts/grid_tracks.tcl` |
| shapes on M8, M9, V7, V8, V9 in the GDS | none | none | release-1.2 checkout, `scripts/check_gds_layers.py` |
| clock-path slew, every tree pin | <= 70 ps | 67.3 ps at SS | release-1.2 checkout, `scripts/check_clock_slew.tcl` |
| outline (bounding box of the L) | <= 119,930 um2 | 119,929 um2 | release-1.2 |
| correction latency | <= 6 cycles | 5 cycles | release-1.2, bench workload |
| throughput | >= 11.6 Gpixel/s | 11.6 Gpixel/s | release-1.2, bench workload |
| cells (planned about 80,000) | <= 160,000 | 88,728 synthesized (1.2 RTL) | release-1.2 |
| utilization over the L | 62% at the start | 62.0% synthesized; 66.2% placed (1.0's placement, held to 62 +- 5%); 67.1% in the final layout (1.1's cells, which 1.2 keeps) | place-4, release-1.1 checkout, `scripts/check_floorplan.tcl` |
| coverage of lines and branches | >= 90% | 100% (1,266 of 1,266) and 99.5% (392 of 394; left: the saturation select, which the counter's proof covers, and the hidden read of `DRIFT`) | release-1.2 |
| mutants caught, all / control | >= 85% / 70% | 93.3% (28 of 30) / 90% (18 of 20) | release-1.2 |
| power at the workload (typical) | none | 357 mW, 290 mW of it charged to the SRAMs (estimate) | release-1.2 |
| ECO: cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | release-1.2, goals |
| ECO: nets rerouted | <= 134 (`runs/eco-2.rst`) | 134 | release-1.2, goals |
| ECO: held masks M6, V5, M7, V6 and the base layers | unchanged | 0 changes on each | release-1.2, frozen check |
| spare cells | about 1% | 1,105 in 85 groups, 1.1%; 75 used by 1.2, 1,030 left | eco-1, eco-2 |

Utilization over the L counts the standard cells with taps and tie cells
(fillers and decaps left out) and the 36 macros, over the L's 102,896 um2 of
core. Release 1.0's README gave 66.2% for the placed design and route-3's
record 66.4% for cells without taps; counted this way, 1.0's final layout
has 66.9% and 1.1's 67.1% (18,471 um2 of cells). Release 1.2 uses spare
cells that 1.1 placed, so its count is 1.1's.

The SRAM has a typical-only Liberty view, so its timing arcs at SS and FF,
its power and the IR drop that rests on that power are estimates. The worst
setup and hold paths above do not pass through an SRAM, and the paths that
do have at least 11 ps of hold and 32 ps of setup slack (`doc/summary.rst`).

Closed: every target of the specification and every check of the sign-off
command on the 1.2 configuration, the ECO's own goals (no cell added,
removed, moved or resized, rerouted nets within the bound of
`runs/eco-2.rst`) and its held masks, the project's own checks on the 1.2
layout, the four-state and scan shift simulations of its netlist,
equivalence of its netlist with the 1.2 RTL, the proof of the saturating
count, and the hand-off views of release 1.2 with their check.

Open, and listed under Open items below: the 4-lane build is simulated and
placed but not routed, three mutants of 1.0 survive and their proofs at the
block's pins are undecided, and the equivalence checker gives no answer on
one changed gate (a listed miss). Hold has 1.7 ps left at the fast corner.
Release 1.2's taps move the register interface's port timing within the
budgets, and 36 of the 85 spare groups can't serve a change that holds M6
and M7.

**Release 1.1** (commit e7c162d, run release-1.1, `runs/release-1.1.rst`)
added the `CLIPPED` status register (0x054) and the 85 spare groups to the
routed release 1.0 layout as an ECO, without moving any 1.0 cell. `make
signoff-1.1` still rebuilds and signs it off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/` | reference model and self-checking testbench |
| `eco/` | release 1.1 ECO: patches to the RTL and testbench, the patched file list and design description, the patch logic that the ECO adds to the 1.0 layout; `eco/1.2/` holds release 1.2's, applied on 1.1's |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | flow settings and our floorplan, macro, pin, grid and scan hooks |
| `scripts/` | technology derivation, the project's own checks, and the ECOs' edit scripts (`scripts/eco/` for 1.1, `scripts/eco_metal/` for the metal-only 1.2) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan notes, design review, integration notes (`doc/integration.rst`), timing, IR and track-usage summary (`doc/summary.rst`) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `tests/cases/` | inputs that the project's checks were seen to fail on |

## Building

The tools are those of the `chip` machine: OpenROAD-flow-scripts under
`$FLOW_HOME`, OpenROAD, Verilator, KLayout, and the four tools that
`tools/README.rst` names with their versions. The sign-off command `signoff`
is a tool the project needs and does not carry.

    make tech          # derive the technology without M8, M9 and their vias
    make synth         # synthesis at the slow corner
    make place         # floorplan, macros, pins, grid, scan swap, placement
    make layout        # release 1.0: clock trees, scan chains in leaf order, routing, routed repair, GDS
    make eco-src       # the patched copy of the RTL and testbench (build/eco/src)
    make eco-synth     # synthesis of the patched RTL, the ECO's equivalence reference
    make eco-layout    # release 1.1: the ECO on release 1.0's routed layout, GDS
    make eco12-src     # release 1.2's patches on a copy of 1.1's patched sources (build/eco12/src)
    make eco12-synth   # synthesis of the 1.2 RTL, the equivalence reference
    make eco12-layout  # release 1.2: spare cells wired on 1.1's routed layout, changed nets routed with all else held, GDS
    make equiv-eco12   # the 1.2 netlist against the 1.2 RTL, spare flops paired by name
    make bench         # lock, design rules, testbench, mutants and coverage on the 1.2 RTL (bench-1.1, bench-1.0)
    make early         # constraints and taps on the placed design
    make routed        # router log, the routed and frozen checks of the sign-off command on the 1.2 layout (routed-1.1, routed-1.0)
    make own-checks-eco12 # GDS layers, SLVT share, floorplan and scan, grid track share and clock-path slew of the 1.2 layout (own-checks-eco: 1.1's)
    make hold-report   # hold slack by endpoint class, hold buffers by the pin they protect
    make views-eco12   # hand-off views of release 1.2 in build/views-eco12, then their check (views-eco: 1.1's, views: 1.0's)
    make eco-pictures  # placement pictures of the 1.1 layout (eco12-pictures: 1.2's, with the used spares and new wires)
    make spare-reach   # distance from each unit's cells to the nearest spare, on the ECO's layout (build/eco/spare_reach.txt)
    make regression    # 4-lane benches, bad inputs of the own checks and of the ECO's tests, simulation and equivalence cases, proofs
    make signoff       # release 1.0 from scratch, the 1.1 and 1.2 ECOs on it, then the whole sign-off of release 1.2
    make signoff-1.1   # release 1.1 alone, as it was signed off (signoff/dasyure_fpn_eco.toml)
    make signoff-1.0   # release 1.0 alone, as it was signed off (signoff/dasyure_fpn.toml)
    make summary       # worst paths by group, grid share of every layer and drop maps of a sign-off run

The test command, which CI runs, is:

    make ci

CI runs two lanes side by side (`scripts/ci.sh`), with pinned thread
counts. One synthesizes the 1.2 RTL, then runs the lock comparison, the
design rules, the testbench, mutants and coverage on it through the
sign-off command on six threads. The other derives the technology,
synthesizes release 1.0 and lays it out at full size to GDS on eight
threads, runs the 1.1 ECO on it and the 1.2 metal-only ECO on that, then
runs side by side the early sign-off on the placed design, the floorplan and
scan check on the 1.2 layout, the routed checks of the 1.2 configuration
(unconstrained endpoints, constraints that match nothing, macros, supplies,
opens, router DRC, slack and the frozen check, each failing unless
`signoff/pending` lists it) and the equivalence proof of the 1.2 netlist
with the 1.2 RTL. Each step's output is in `build/ci/`, and the run ends
with a line `N passed, N failed`. On a clean clone of commit baa1ec7 with
an empty `HOME`, alone on the machine, CI gave 11 passed, 0 failed in 22
minutes (run ci-9, `runs/release-1.2.rst`): the testbench lane took 8.5
minutes, and the layout lane 22 (layout 261 s, the 1.1 ECO 57 s, the 1.2
ECO 77 s, routed and frozen checks 914 s). The CI that landed release 1.2's
first record took 62 minutes. Its testbench lane compiled the 1.2 bench's
tests as one C++ function, which took over a quarter of an hour in run
bench-12a; each test is now a process of its own (`runs/release-1.2.rst`).

The other steps run outside CI:

| step | where it runs |
|---|---|
| own checks on the 1.2 layout (GDS layers, SLVT share, floorplan and scan, grid tracks, clock-path slew) | `make signoff`, `make own-checks-eco12` |
| four-state and scan shift simulations of the 1.2 netlist | `make signoff` |
| hand-off views of release 1.2 and their check | `make signoff`, `make views-eco12` |
| release 1.1's testbench, routed checks and sign-off | `make bench-1.1`, `make routed-1.1`, `make signoff-1.1` |
| release 1.0's testbench, routed checks and sign-off | `make bench-1.0`, `make routed-1.0`, `make signoff-1.0` |
| testbench on the 4-lane RTL and its two bad inputs | `make regression` |
| bad inputs of the own checks and of both ECOs' testbench checks | `make regression`, `make check-cases`, `make eco-bench-cases`, `make eco12-bench-cases` |
| netlist simulation cases and the equivalence case | `make regression` |
| mutant proofs, the saturating-count proof and its cases, the register-paired equivalence cases | `make regression` |

`make regression` builds release 1.0's layout first and then runs its 13
steps. On a clean clone of commit baa1ec7 (release 1.2 and that first
step) it passed whole: 13 passed, 0 failed in 62 minutes on four threads
(run release-1.2). On release 1.1 it ran whole: 12 passed, 0 failed in 95
minutes.

## Releases

Release 1.2 is commit 6e43247: release 1.1's layout with the metal-only
ECO, signed off by run release-1.2. The commits after it change only the
regression target, which now builds release 1.0's layout first, documents
and run records. Release 1.1 is
commit e7c162d, signed off by run release-1.1, and release 1.0 is commit
5fb93b1, signed off by run release-1.0; `make signoff-1.1` and `make
signoff-1.0` still rebuild and sign them off. Every view rebuilds from a
clean checkout with the installed tools:

    make signoff                # 1.0's layout, the 1.1 and 1.2 ECOs, own checks, views-eco12 and the whole sign-off
    signoff run signoff/dasyure_fpn_eco12.toml --release --out build/signoff/release
    make views-eco12            # build/views-eco12: GDS, LEF, Liberty, netlists, SPEF and SDC of release 1.2
    make summary SUMMARY_RUN=build/signoff/release

The views and how to read them are described in `doc/integration.rst`.
None of them names a path of the build machine or sources a file of a
tool's installation, which `scripts/check_views.py` checks.

### The ECO

The frozen design stays as it was, so `make layout` still rebuilds release
1.0's database. Every change to the RTL and the testbench is a patch in
`eco/` that `make eco-src` applies to a copy, with its own file list
(`eco/files.f`) and design description (`eco/design.json`). The ECO is a
script on 1.0's routed database (`scripts/eco/`, run by `tools/eco.tcl`):
it checks the start's SHA-256, adds the patch logic of `eco/logic` beside
the registers it reads, stitches its flops and the spare flops into the clk
chains, routes the changed nets incrementally, repairs what misses and puts
the fillers back. The ECO's sign-off configuration includes the same locked
limits, keeps ports, pins, pin order, outline, placement and the clock tree
frozen against 1.0's `6_final.def`, and has goals of its own
(`runs/eco-1.rst` derives them).

## Open items

Nothing stands in `signoff/pending`. Beyond the sign-off:

- 36 of the 85 spare groups can't serve a change that holds M6 and M7:
  their tie net runs on M6 or M7 to the group's flop beside a far leaf
  buffer, so cutting an input off it would route the tie again there. Over
  the register file only groups 53 and 58 are usable, and release 1.2 used
  most of group 53 (`doc/integration.rst`). The next release that changes
  base layers should tie each spare flop's D to a TIELO beside the flop.
- A spare gate's open output may be shut in by held metal: in one trial
  the route found no access to `spare_065_nor2_1/Y`. The make rule leaves
  such a spare out and tries again (run eco-2).
- In release 1.2 a write of 1 to `STATUS[3]` accepted on the edge that
  first samples `s_axil_aresetn` low gets no response and leaves the flag
  set, while it still clears bits 2:0 (specification, "Clip flag"). The
  clear is taken from the response register, since the valid inputs arrive
  too late for a `clk` register.
- Release 1.2's taps move the register interface's port timing:
  `s_axil_bvalid` leaves 104.6 ps later at SS and `s_axil_arvalid` needs
  78.3 ps more setup, within the budgets (`doc/integration.rst`). The read
  response's worst input path has 18.4 ps left at SS (1.1: 201 ps on that
  path).
- The spares are chosen by weighted wire length, not by a timer: each
  round of the choice was judged by the sign-off command's slack and
  electrical checks (eight trials, run eco-2).
- The equivalence proof of release 1.2 names the three used spare flops
  after the RTL registers in the proof's copy of the netlist; without the
  names it ends with no answer.
- `route_held.tcl` reads wire patches through a call that OpenROAD 26Q2
  binds differently, so it runs in the router of `tools/README.rst` only.

- The sign-off command adds the locked 4 mW to each SRAM's own simulated
  power, so every macro is charged at least the 4 mW that the
  specification assumes for a line-buffer or statistics macro, and the
  offset and variance macros more than their 2 mW, because one master
  serves all 36. That is a bound above the specification's assumption, and
  the grid meets 3% under it (release-1.2).
- `LANES = 4` is built in the RTL and simulated (run lanes4-1 in
  `runs/lanes4-1.rst`, review items R4 and S5), and its netlist was placed
  on the 8-lane outline (run place-lanes4, review item S4, -48 ps at
  placement). It was not routed or signed off. It synthesizes to 64,855
  cells against the planned 45,000. The sign-off command's mutants and
  coverage run at 8 lanes only, so `fpn_window_split` and the 4-lane
  generate blocks have no mutant or coverage check.
- Four mutants survive the bench on the 1.2 RTL (run release-1.2, 28 of
  30 and 18 of 20 caught; the same four in release-1.1). Three are release 1.0's, and none changes what the
  specification defines at the pins, so none has a test (run mutants-2,
  `runs/mutants-2.rst`). The offset word-0 clear (8) adds 8/64 DN to column 5
  of a frame's first beat, where the dither threshold is 40 and the drift
  still 0, so it rounds away. The wider read hit in the offset store (92) and
  the gradient gate's clock enable (103) are proved equivalent at their
  units' pins (`make mutant-proofs`), under assumptions that the RTL asserts
  in simulation. At the block's pins all three proofs ran out of time, so
  none is proved there. The fourth (15) holds bit 29 of the published
  `CLIPPED` total at 0, which shows only after 2^29 clipped samples in one
  frame, beyond simulation at the pins; the counter's proof catches it
  (`make clip-count-proof-case`, run clip-count-proof), and it stays listed
  with that proof.
- The saturation of `CLIPPED` is proved on `fpn_clip_count` alone, not at
  the block's pins, and no simulation reaches it.
- The bench on the 1.2 RTL never reads `DRIFT` while the status is hidden,
  so that branch of the read mux is not covered (release-1.2: 392 of 394
  branches). The bar is met, but the hidden read of `DRIFT` has no test.
- The testbench checks the update edge of `CLIPPED` only with `m_axis_tready`
  held high; under output backpressure it checks the count after the block
  has drained. `s_axil_aresetn` is asserted at one point of a frame only,
  the run with both resets has no clipped sample before them, and only the
  dither run's counts are worked out apart from the reference model. The
  4-lane build was not simulated with the patched testbench.
- The frozen check counts one removed cell on the ECO's layout. It is the
  1.0 tie `u_line_buffer.g_slot[0].g_quarter[2].u_sram.u_macro_53` (a
  `TIELOx1` on that macro's `wd_in[123]`), which the router's repair after
  the edits replaced by a new tie beside it. The old tie keeps its place but
  has no pin connected (run eco-1, ECO notes).
- Spare cells reach the middle column and the arm, but the channels between
  the macros hold two of the 85 groups. A tenth of the line buffer's cells
  lie more than 169 um from a spare NAND2 (543 ps of detour, 79% of the
  period), and of the gradient gate's 123 um, the column statistics' 76 um
  and the offset store's 82 um (run eco-1's layout, `make spare-reach`). A
  metal-only fix there needs that much slack. The floorplan notes derive
  groups on the channels' centre lines for the next release that changes
  base layers.
- The equivalence checker gives no answer (rather than a difference) on the
  gate that `make equiv-case-deep` changes in the blend's write-back beat
  counter, a listed miss. The register-paired comparison with Yosys and
  yosys-abc finds it (`make equiv-paired-cases`, mutants-2).
- Hold at sign-off has 1.7 ps left at the fast corner (release-1.2; 1.8 ps
  in release 1.1, 1.4 ps in release 1.0, 5.8 ps in route-2). The flow's 5 ps
  margin covers its difference from sign-off at 99% of the ends
  (`runs/route-3.rst`), not at every end.
- At global route the setup paths from `scan_en` to the scan enables cost
  1,087 buffers and 7,287 resizes, because the setup repair after the clock
  tree runs with `scan_en` held. Sign-off never times those paths. A setup
  repair with `scan_en` free at that stage was not tried (`runs/route-3.rst`).
- `make summary` times the functional mode only by group. With `scan_en`
  held at 1 the open timer passes no clock edge through a clock gate, so the
  shift mode's figures in the summary are the sign-off's alone.
- The sign-off's DRC deck ran on 247 of the die's 1,232 windows, which the
  command draws (release-1.2).
- The testbenches of releases 1.0 and 1.1 keep all tests in one process,
  so `make bench-1.0` and `make bench-1.1` still spend a quarter of an hour
  or more compiling it (run bench-12a measured 1.2's before the change).
  Neither runs in CI.
- The floorplan script's bad inputs take five minutes each, and the clock
  slew check's up to three, so they run in `make regression`, not in CI.
- The grid trials in `scripts/grid_trial/` estimate the drop of other grids
  on a routed layout. They chose the grid and are not a sign-off check.
