# Dasyure-FPN

Dasyure-FPN is the active-area column fixed-pattern-noise estimator and
corrector of a cinema and scientific camera ISP. Each copy takes eight 14-bit
raw Bayer samples a cycle at 1.45 GHz over AXI4-Stream, subtracts a stored
offset for every column with a fixed latency of 5 cycles, and between frames
blends a new estimate of the column offsets into the store. It is one flat
level, `dasyure_fpn`, on ASAP7 with M8, M9 and the vias above M7 removed, with
about 88,000 standard cells and 36 `fakeram_256x128` macros on an L-shaped
outline.

![release 1.0 layout](runs/release-1.0/layout.png)

**Release 1.0, signed off.** `make signoff` from a clean checkout of
commit 5fb93b1 rebuilt the block to GDS, ran the project's own checks and
the whole sign-off, and ended with all 9 steps passing. The release run of
the sign-off command on that build, `signoff run signoff/dasyure_fpn.toml
--release`, gave SIGNOFF PASS at the release bars with 29 checks passing
and nothing pending (run release-1.0, record `runs/release-1.0.rst`). The
figures below come from that run unless the last column names another. The
layout is byte-identical to the one recorded as route-3. The design is one
flat level, so flat timing across a hierarchy does not apply. The timing,
IR and track-usage summary is `doc/summary.rst`, and the chip team's notes
are `doc/integration.rst`.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C with 5% OCV | slack >= 0 | +9.1 ps (func, SS) | release-1.0 |
| hold at SS and FF | slack >= 0 | +6.9 ps at SS, +1.4 ps at FF (func) | release-1.0 |
| setup / hold uncertainty | 20 / 8 ps | in the SDCs | |
| SLVT share of cells | <= 35% | 12.17% of 100,825 standard cells | release checkout, `scripts/check_slvt.py` |
| static IR drop per rail | <= 3% | VDD 2.19%, VSS 2.32% (estimate, typical-only SRAM power) | release-1.0 |
| power grid share of M7 / M6 tracks | <= 25% / 20% | 24.8% / 18.8% | release checkout, `scripts/grid_tracks.tcl` |
| shapes on M8, M9, V7, V8, V9 in the GDS | none | none | release checkout, `scripts/check_gds_layers.py` |
| clock-path slew, every tree pin | <= 70 ps | 67.3 ps at SS | release checkout, `scripts/check_clock_slew.tcl` |
| outline (bounding box of the L) | <= 119,930 um2 | 119,929 um2 | release-1.0 |
| correction latency | <= 6 cycles | 5 cycles | release-1.0, bench workload |
| throughput | >= 11.6 Gpixel/s | 11.6 Gpixel/s | release-1.0, bench workload |
| cells (planned about 80,000) | <= 160,000 | 87,921 synthesized | release-1.0 |
| utilization over the L at the start | 62% | 62.0% synthesized; the placed design is held to 62 +- 5% (66.2% placed) | place-4, release checkout, `scripts/check_floorplan.tcl` |
| coverage of lines and branches | >= 90% | 100% and 100% | release-1.0 |
| mutants caught, all / control | >= 85% / 70% | 96.7% (29 of 30) / 90% (18 of 20) | release-1.0 |
| power at the workload (typical) | none | 357 mW, 290 mW of it charged to the SRAMs (estimate) | release-1.0 |

The SRAM has a typical-only Liberty view, so its timing arcs at SS and FF,
its power and the IR drop that rests on that power are estimates. The worst
setup and hold paths above do not pass through an SRAM, and the paths that
do have at least 11 ps of hold and 32 ps of setup slack (`doc/summary.rst`).

Closed: every target of the specification and every check of the sign-off
command, the project's own checks on the final layout, the four-state and
scan shift simulations of the final netlist, equivalence of the final
netlist with the RTL, and the hand-off views with their check.

Open, and listed under Open items below: the 4-lane build is simulated and
placed but not routed, three mutants survive and their proofs at the block's
pins are undecided, and the equivalence checker gives no answer on one
changed gate (a listed miss). Hold has 1.4 ps left at the fast corner.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/` | reference model and self-checking testbench |
| `eco/` | release 1.1 ECO: patches to the RTL and testbench, the patched file list and design description, the patch logic that the ECO adds to the 1.0 layout |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | flow settings and our floorplan, macro, pin, grid and scan hooks |
| `scripts/` | technology derivation, the project's own checks, and the ECO's edit scripts (`scripts/eco/`) |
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
    make layout        # clock trees, scan chains in leaf order, routing, routed repair, GDS
    make bench         # lock, design rules, testbench, mutants and coverage
    make early         # constraints and taps on the placed design
    make routed        # router log and the routed checks of the sign-off command
    make own-checks    # GDS layers, SLVT share, floorplan, grid track share and clock-path slew
    make hold-report   # hold slack by endpoint class, hold buffers by the pin they protect
    make views         # hand-off views in build/views (GDS, LEF, Liberty, netlists, SPEF, SDC), then their check
    make regression    # 4-lane benches, bad inputs of the own checks, simulation and equivalence cases, mutant proofs
    make signoff       # everything from scratch, then the whole sign-off
    make summary       # worst paths by group, grid share of every layer and drop maps of a sign-off run

The test command, which CI runs, is:

    make ci

CI runs two lanes side by side (`scripts/ci.sh`), with pinned thread
counts. One runs the lock comparison, the design rules, the testbench,
mutants and coverage through the sign-off command on six threads. The other
derives the technology, synthesizes and lays the block out at full size to
GDS on eight threads, then runs side by side the early sign-off on the
placed design, the floorplan and scan check, the routed checks
(unconstrained endpoints, constraints that match nothing, macros, supplies,
opens, router DRC and slack, each failing unless `signoff/pending` lists
it) and the equivalence proof on the final netlist. Each step's output is
in `build/ci/`, and the run ends with a line `N passed, N failed`. On a
clean clone of commit 2873461 with an empty `HOME`, `.ci/run` ended with
8 passed, 0 failed in 30 minutes, the testbench lane and the routed checks
taking 25 minutes each (run ci-7).

The other steps run outside CI:

| step | where it runs |
|---|---|
| own checks on the final layout (GDS layers, SLVT share, grid tracks, clock-path slew) | `make signoff`, `make own-checks` |
| four-state and scan shift simulations of the final netlist | `make signoff` |
| hand-off views and their check | `make signoff`, `make views` |
| testbench on the 4-lane RTL and its two bad inputs | `make regression` |
| bad inputs of the own checks | `make regression`, `make check-cases` |
| netlist simulation cases and the equivalence case | `make regression` |
| mutant proofs at the units' pins and the register-paired equivalence cases | `make regression` |

## Release 1.0

Version 1.0 is the layout and views of commit 5fb93b1, signed off by run
release-1.0. The commits after it add only documents and run records.
Every view rebuilds from a clean
checkout with the installed tools:

    make tech layout views      # build/views: GDS, LEF, Liberty, netlists, SPEF and SDC
    make signoff                # the same, with the own checks and the whole sign-off
    signoff run signoff/dasyure_fpn.toml --release --out build/signoff/release
    make summary                # paths by group, grid track shares and drop maps of that run

The views and how to read them are described in `doc/integration.rst`.
None of them names a path of the build machine or sources a file of a
tool's installation, which `scripts/check_views.py` checks.

## Open items

Nothing stands in `signoff/pending`. Beyond the sign-off:

- The sign-off command adds the locked 4 mW to each SRAM's own simulated
  power, so every macro is charged at least the 4 mW that the
  specification assumes for a line-buffer or statistics macro, and the
  offset and variance macros more than their 2 mW, because one master
  serves all 36. That is a bound above the specification's assumption, and
  the grid meets 3% under it (release-1.0).
- `LANES = 4` is built in the RTL and simulated (run lanes4-1 in
  `runs/lanes4-1.rst`, review items R4 and S5), and its netlist was placed
  on the 8-lane outline (run place-lanes4, review item S4, -48 ps at
  placement). It was not routed or signed off. It synthesizes to 64,855
  cells against the planned 45,000. The sign-off command's mutants and
  coverage run at 8 lanes only, so `fpn_window_split` and the 4-lane
  generate blocks have no mutant or coverage check.
- Three mutants survive the bench (run release-1.0, 29 of 30 and 18 of 20
  caught), and none changes what the specification defines at the pins, so
  none has a test (run mutants-2, `runs/mutants-2.rst`). The offset word-0
  clear (8) adds 8/64 DN to column 5 of a frame's first beat, where the
  dither threshold is 40 and the drift still 0, so it rounds away. The wider
  read hit in the offset store (92) and the gradient gate's clock enable
  (103) are proved equivalent at their units' pins (`make mutant-proofs`),
  under assumptions that the RTL asserts in simulation. At the block's pins
  all three proofs ran out of time, so none is proved there.
- The equivalence checker gives no answer (rather than a difference) on the
  gate that `make equiv-case-deep` changes in the blend's write-back beat
  counter, a listed miss. The register-paired comparison with Yosys and
  yosys-abc finds it (`make equiv-paired-cases`, mutants-2).
- Hold at sign-off has 1.4 ps left at the fast corner (release-1.0, route-2
  had 5.8 ps). The flow's 5 ps margin covers its difference from sign-off at
  99% of the ends (`runs/route-3.rst`), not at every end.
- At global route the setup paths from `scan_en` to the scan enables cost
  1,087 buffers and 7,287 resizes, because the setup repair after the clock
  tree runs with `scan_en` held. Sign-off never times those paths. A setup
  repair with `scan_en` free at that stage was not tried (`runs/route-3.rst`).
- `make summary` times the functional mode only by group. With `scan_en`
  held at 1 the open timer passes no clock edge through a clock gate, so the
  shift mode's figures in the summary are the sign-off's alone.
- The sign-off's DRC deck ran on 247 of the die's 1,232 windows, which the
  command draws (release-1.0).
- The floorplan script's bad inputs take five minutes each, and the clock
  slew check's up to three, so they run in `make regression`, not in CI.
- The grid trials in `scripts/grid_trial/` estimate the drop of other grids
  on a routed layout. They chose the grid and are not a sign-off check.
