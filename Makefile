# Dasyure-FPN build, layout and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp
NUM_CORES ?= 8

CONFIG      = signoff/dasyure_fpn.toml
RESULTS     = build/flow/results/asap7/dasyure_fpn/base
PLACED_DEF  = $(RESULTS)/3_place.def
FINAL_DEF   = $(RESULTS)/6_final.def
FINAL_GDS   = $(RESULTS)/6_final.gds
FINAL_V     = $(RESULTS)/6_final.v

# The views are written from the final layout, or from another copy of it
# (make views VIEWS_FROM=DIR).
VIEWS_FROM ?= $(RESULTS)

# Tool commands, stage by stage
include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk

# Release 1.1 ECO on the 1.0 layout
include scripts/eco.mk
include tools/eco.mk
include tools/eco12_bench.mk
include scripts/spare_reach.mk

# Release 1.2: a metal-only ECO on the 1.1 layout
include tools/eco12.mk

# Register-paired equivalence and mutant proofs, with open tools
include scripts/equiv_paired.mk
include scripts/formal/proofs.mk

# Saturating clipped-sample count on the module by itself
include scripts/formal/clip_count.mk

# Hand-off views: their files and check, then the commands that write them
include scripts/views.mk
include tools/views.mk

# Own checks on the layout and their bad inputs
include scripts/checks.mk

# Figures of the timing, IR and track-usage summary
include scripts/summary.mk

.PHONY: all tech lint bench bench-1.1 bench-1.0 early check-floorplan check-floorplan-1.1 check-floorplan-1.0 \
        routed routed-1.1 routed-1.0 ci regression signoff signoff-run signoff-1.1 signoff-run-1.1 signoff-1.0 \
        signoff-run-1.0 fourstate-final scan-shift-final fourstate-eco scan-shift-eco fourstate-eco12 \
        scan-shift-eco12 own-checks-eco views-eco own-checks-eco12 views-eco12 eco-route-check eco12-route-check clean

all: eco12-layout

tech: platform
	scripts/check_tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Release 1.2 is the metal-only ECO on the 1.1 layout (ECO12_CONFIG). Releases
# 1.1 and 1.0 keep their configurations and targets (*-1.1 and *-1.0).
ECO12_CONFIG = signoff/dasyure_fpn_eco12.toml
ECO12_DEF    = $(ECO12_RESULTS)/6_final.def
ECO12_V      = $(ECO12_RESULTS)/6_final.v
ECO_CONFIG   = signoff/dasyure_fpn_eco.toml
ECO_DEF      = $(ECO_RESULTS)/6_final.def
ECO_V        = $(ECO_RESULTS)/6_final.v

# testbench, mutants, coverage, design rules and the lock, on RTL only
bench: eco12-src
	signoff lock
	signoff run $(ECO12_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench -j $(NUM_CORES)

bench-1.1: eco-src
	signoff lock
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench-1.1 -j $(NUM_CORES)

bench-1.0:
	signoff lock
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench-1.0 -j $(NUM_CORES)

# The placed database goes out as DEF for the sign-off command and OpenROAD.
$(RESULTS)/3_place.odb: place

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early -j $(NUM_CORES)

# Floorplan and scan targets: on the ECO's layout, and on 1.0's placement
check-floorplan: eco12-layout
	DESIGN_DEF=$(ECO12_DEF) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-1.1: eco-layout
	DESIGN_DEF=$(ECO_DEF) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-1.0: $(PLACED_DEF)
	DESIGN_DEF=$(PLACED_DEF) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit scripts/check_floorplan.tcl

# The routed layout's constraints, macros, supplies, wiring and slack,
# judged by the sign-off command; a miss fails unless signoff/pending lists it.
ROUTED_CHECKS = constrained,sdc,exceptions,macros,grid,routing,slack

eco-route-check:
	scripts/check_router_log.sh build/flow/logs/asap7/dasyure_fpn/$(ECO_VARIANT)/6_0_eco.log signoff/pending \
	  dasyure_fpn_eco

eco12-route-check:
	scripts/check_router_log.sh $(ECO12_LOGS)/6_1_route.log signoff/pending dasyure_fpn_eco12

routed: eco12-layout eco12-route-check
	signoff run $(ECO12_CONFIG) --only $(ROUTED_CHECKS),frozen --out build/signoff/routed -j $(NUM_CORES)

routed-1.1: eco-layout eco-route-check
	signoff run $(ECO_CONFIG) --only $(ROUTED_CHECKS),frozen --out build/signoff/routed-1.1 -j $(NUM_CORES)

routed-1.0: layout
	scripts/check_router_log.sh build/flow/logs/asap7/dasyure_fpn/base/5_2_route.log signoff/pending
	signoff run $(CONFIG) --only $(ROUTED_CHECKS) --out build/signoff/routed-1.0 -j $(NUM_CORES)

# CI: the testbench lane and the layout lane side by side (scripts/ci.sh)
ci:
	scripts/ci.sh

# Tests beyond CI: the 4-lane build, the bad inputs of the own checks, the
# simulations, the equivalence checks and the mutant and counter proofs.
# Every step runs, so that one failure does not hide the next. The layout of
# release 1.0 (synthesis, placement and routed database) is built first,
# since the bad inputs of the own checks and the netlist cases read it; if
# it fails, the steps still run and fail on its absence.
REGRESSION_STEPS = bench-lanes4 bench-lanes8 bench-lanes4-cases check-cases sim-cases equiv-case \
                   mutant-proofs mutant-proof-cases equiv-paired-cases clip-count-proof clip-count-proof-case \
                   eco-bench-cases eco12-bench-cases

regression:
	@passed=0; failed=0; \
	echo "== inputs"; \
	if $(MAKE) --no-print-directory tech layout $(PLACED_DEF); then echo "REGRESSION PASS inputs"; \
	else failed=$$((failed + 1)); echo "REGRESSION FAIL inputs"; fi; \
	for step in $(REGRESSION_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "REGRESSION PASS $$step"; \
	  else failed=$$((failed + 1)); echo "REGRESSION FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Netlist simulations on the final layouts
fourstate-final: layout
	$(MAKE) --no-print-directory fourstate NETLIST=$(FINAL_V)

scan-shift-final: layout
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FINAL_V)

fourstate-eco: eco-layout
	$(MAKE) --no-print-directory fourstate NETLIST=$(ECO_V)

scan-shift-eco: eco-layout
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_V)

fourstate-eco12: eco12-layout
	$(MAKE) --no-print-directory fourstate NETLIST=$(ECO12_V)

scan-shift-eco12: eco12-layout
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO12_V)

# Own checks and hand-off views of the ECOs' layouts
own-checks-eco: eco-layout
	$(MAKE) --no-print-directory own-checks RESULTS=$(ECO_RESULTS) CASES_DEF=$(ECO_DEF) CHECKS_WORK=build/checks-eco

views-eco: eco-layout
	$(MAKE) --no-print-directory views VIEWS_FROM=$(ECO_RESULTS) VIEWS_DIR=build/views-eco

own-checks-eco12: eco12-layout
	$(MAKE) --no-print-directory own-checks RESULTS=$(ECO12_RESULTS) CASES_DEF=$(ECO12_DEF) CHECKS_WORK=build/checks-eco12

views-eco12: eco12-layout
	$(MAKE) --no-print-directory views VIEWS_FROM=$(ECO12_RESULTS) VIEWS_DIR=build/views-eco12

# The whole sign-off: release 1.0's layout from scratch, the 1.1 ECO on it,
# the 1.2 ECO on that, the project's own checks on the 1.2 layout and the
# sign-off command on its configuration. Every step runs; the command runs
# last.
SIGNOFF_STEPS = tech layout $(PLACED_DEF) eco-layout eco12-synth eco12-layout eco12-route-check own-checks-eco12 \
                fourstate-eco12 scan-shift-eco12 equiv-eco12 views-eco12 signoff-run

# The command writes the run's figures to runs/signoff.csv.
signoff-run:
	signoff run $(ECO12_CONFIG) -j $(NUM_CORES) --record

signoff:
	@$(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_STEPS)"

# Release 1.1 alone, as it was signed off
SIGNOFF_STEPS_1.1 = tech layout $(PLACED_DEF) eco-synth eco-layout eco-route-check own-checks-eco fourstate-eco \
                    scan-shift-eco equiv-eco views-eco signoff-run-1.1

signoff-run-1.1:
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --out build/signoff/dasyure_fpn_eco

signoff-1.1:
	@$(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_STEPS_1.1)"

# Release 1.0 alone, as it was signed off
SIGNOFF_STEPS_1.0 = tech layout $(PLACED_DEF) own-checks fourstate-final scan-shift-final equiv-final views signoff-run-1.0

signoff-run-1.0:
	signoff run $(CONFIG) -j $(NUM_CORES) --out build/signoff/dasyure_fpn

signoff-1.0:
	@$(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_STEPS_1.0)"

.PHONY: signoff-steps
signoff-steps:
	@passed=0; failed=0; \
	for step in $(STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "SIGNOFF STEP PASS $$step"; \
	  else failed=$$((failed + 1)); echo "SIGNOFF STEP FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/synth build/flow build/signoff build/views build/views-eco build/views-eco12 build/eco build/eco12
