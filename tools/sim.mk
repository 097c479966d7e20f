# Netlist simulation in Poppy: four-state check after reset, scan shift and their bad inputs
#
#   make fourstate NETLIST=build/synth/dasyure_fpn.synth.v
#   make scan-shift NETLIST=build/flow/results/asap7/dasyure_fpn/base/3_place.def
#   make sim-cases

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

.PHONY: fourstate scan-shift sim-cases

fourstate:
	@test -n "$(NETLIST)" || { echo "FAIL fourstate: give NETLIST=..."; exit 1; }
	$(SIM_ENV) tools/sim/netlist_sim.sh fourstate $(NETLIST) $(SIM_WORK)/fourstate/$(basename $(notdir $(NETLIST)))

scan-shift:
	@test -n "$(NETLIST)" || { echo "FAIL scan_shift: give NETLIST=..."; exit 1; }
	$(SIM_ENV) tools/sim/netlist_sim.sh scan_shift $(NETLIST) $(SIM_WORK)/scan_shift/$(basename $(notdir $(NETLIST)))

sim-cases:
	$(SIM_ENV) tools/sim/cases.sh $(SIM_SYNTH_NETLIST) $(SIM_LAYOUT_DEF) $(SIM_WORK)/cases
