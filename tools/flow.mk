# Synthesis with gatesyn and layout with laypnr in OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
NUM_CORES ?= 4
LANES     ?= 8

PLATFORM_DIR  ?= $(abspath build/platform/asap7_m7)
SYNTH_DIR     ?= $(abspath build/synth)
FLOW_CONFIG   ?= $(abspath flow/config.mk)
FLOW_WORK     ?= $(abspath build/flow)
FLOW_VARIANT  ?= base
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/dasyure_fpn/$(FLOW_VARIANT)
SYNTH_NETLIST  = $(SYNTH_DIR)/dasyure_fpn.synth.v
SYNTH_FILE_LIST ?= rtl/files.f

# derived platform
$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef: scripts/derive_tech.tcl
	tclsh scripts/derive_tech.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)

.PHONY: platform
platform: $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# synthesis
$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc $(SYNTH_FILE_LIST) \
                  $(shell cat $(SYNTH_FILE_LIST) 2>/dev/null) \
                  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILE_LIST=$(SYNTH_FILE_LIST) \
	LANES=$(LANES) NUM_CORES=$(NUM_CORES) \
	$(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1; \
	status=$$?; grep -E '^(ERROR|Warning|Note: \[FLOW-04)' $(SYNTH_DIR)/synth.log; exit $$status

.PHONY: synth
synth: $(SYNTH_NETLIST)

# layout
# The flow takes the netlist as its own synthesis result. The -o options tell
# make never to remake 1_2_yosys.v and 1_2_yosys.sdc, so it does not run its
# own synthesis, nor redo every stage on each call. A new netlist therefore
# removes 1_synth.odb itself, and every later stage follows from that.
# DONT_USE_CELLS must be given on the command line, or the platform sets its own.
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRH* DHLx* DLLx*
FLOW_MAKE = mkdir -p $(FLOW_WORK) && cd $(FLOW_WORK) && $(MAKE) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
            PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
            SYNTH_NETLIST_FILES=$(FLOW_RESULTS)/1_2_yosys.v DONT_USE_CELLS="$(FLOW_DONT_USE)" \
            SDC_FILE=$(FLOW_RESULTS)/1_2_yosys.sdc FLOW_SDC_FILE=$(FLOW_RESULTS)/1_2_yosys.sdc \
            PLATFORM_TCL=$(abspath tools/repair_policy.tcl) POST_DETAIL_ROUTE_TCL=$(abspath tools/route_eco.tcl) \
            -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# The layout reads the functional constraints with the additions of
# constraints/flow.sdc.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) constraints/func.sdc constraints/flow.sdc
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc
	cat constraints/func.sdc constraints/flow.sdc > $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(SYNTH_NETLIST) $@

.PHONY: floorplan place cts grt route finish
floorplan place cts grt route finish: $(FLOW_RESULTS)/1_2_yosys.v platform
	scripts/stage_inputs.sh $(FLOW_RESULTS)
	$(FLOW_MAKE) $@

# Sign-off reads 6_final.def and 6_final.gds from the results folder.
.PHONY: layout
layout: finish

.PHONY: clean-layout
clean-layout:
	rm -rf $(FLOW_WORK)

# The place-and-route tool's database is read only by itself, so a DEF is
# written for OpenROAD, the pictures and the sign-off command.
%.def: %.odb
	DATABASE=$< DEF_OUT=$@ $(LAYPNR) -exit scripts/write_def.tcl > $@.log 2>&1

# Hold slack by endpoint class and hold buffers by the pin they protect, on
# the final layout (HOLD_STAGE=cts: on the placed design with the tree built
# and no hold repair)
HOLD_STAGE ?= final
HOLD_DB    ?= $(FLOW_RESULTS)/$(if $(filter cts,$(HOLD_STAGE)),3_place,6_final).odb
HOLD_OUT   ?= $(abspath build/hold/$(FLOW_VARIANT)_$(HOLD_STAGE))

.PHONY: hold-report
hold-report:
	mkdir -p $(HOLD_OUT)
	HOLD_STAGE=$(HOLD_STAGE) HOLD_DB=$(HOLD_DB) HOLD_OUT=$(HOLD_OUT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -threads 4 -exit scripts/hold_report.tcl > $(HOLD_OUT)/run.log 2>&1
	python3 scripts/hold_classes.py $(HOLD_OUT) | tee $(HOLD_OUT)/summary.txt
