# Simulation in Poppy

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(abspath build/platform/asap7_m7)
POPPY        ?= poppy
SIM_SEED     ?= 1
SIM_THREADS  ?= 2
SIM_TIMEOUT  ?= 1800
SIM_WORK     ?= build/sim
KIT_VERILOG  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SIM_SYNTH_NETLIST ?= build/synth/dasyure_fpn.synth.v
SIM_LAYOUT_DEF    ?= build/flow/results/asap7/dasyure_fpn/base/3_place.def

SIM_ENV = POPPY=$(POPPY) SIM_SEED=$(SIM_SEED) SIM_THREADS=$(SIM_THREADS) SIM_TIMEOUT=$(SIM_TIMEOUT) \
          FLOW_HOME=$(FLOW_HOME) KIT_VERILOG=$(KIT_VERILOG) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: fourstate scan-shift sim-cases bench-lanes4 bench-lanes8 bench-lanes4-cases

# The sign-off bench holds twelve runs at most and builds 8 lanes. The 4-lane
# build runs the same twelve here with the beat-selection run, which also
# runs here at 8 lanes.
BENCH_RUNS = workload:1 stripes:2 backpressure:3 minimum:4 errors:5 reset_core:6 reset_axil:7 \
             reset_both:8 registers:9 tall:10 dither:11 random:12 lanes:13

bench-lanes4:
	$(SIM_ENV) tools/sim/rtl_bench.sh 4 . $(SIM_WORK)/lanes4 $(BENCH_RUNS)

bench-lanes8:
	$(SIM_ENV) tools/sim/rtl_bench.sh 8 . $(SIM_WORK)/lanes8 lanes:13

# Each bad input is a patch on a copy of rtl/ and tb/, and every run given
# with it must fail.
define lanes_case
	rm -rf $(SIM_WORK)/cases_lanes4/$(1)
	mkdir -p $(SIM_WORK)/cases_lanes4/$(1)/src
	cp -r rtl tb $(SIM_WORK)/cases_lanes4/$(1)/src/
	patch -s -p1 -d $(SIM_WORK)/cases_lanes4/$(1)/src < tests/cases/$(1).patch
	$(SIM_ENV) tools/sim/rtl_bench.sh --expect-fail 4 $(SIM_WORK)/cases_lanes4/$(1)/src \
	  $(SIM_WORK)/cases_lanes4/$(1)/runs $(2)
endef

bench-lanes4-cases:
	$(call lanes_case,lanes4_no_hold,workload:1 lanes:13)
	$(call lanes_case,lanes4_raw_pairs,lanes:13)

fourstate:
	@test -n "$(NETLIST)" || { echo "FAIL fourstate: give NETLIST=..."; exit 1; }
	$(SIM_ENV) tools/sim/netlist_sim.sh fourstate $(NETLIST) $(SIM_WORK)/fourstate/$(basename $(notdir $(NETLIST)))

scan-shift:
	@test -n "$(NETLIST)" || { echo "FAIL scan_shift: give NETLIST=..."; exit 1; }
	$(SIM_ENV) tools/sim/netlist_sim.sh scan_shift $(NETLIST) $(SIM_WORK)/scan_shift/$(basename $(notdir $(NETLIST)))

sim-cases:
	$(SIM_ENV) tools/sim/cases.sh $(SIM_SYNTH_NETLIST) $(SIM_LAYOUT_DEF) $(SIM_WORK)/cases
