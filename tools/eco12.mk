# Release 1.2 ECO: gatesyn for the patched RTL and the patch logic, laypnr for
# the edit on 1.1's routed database and for its route

ECO12_SYNTH_DIR     = $(abspath $(ECO12_WORK)/synth)
ECO12_SYNTH_NETLIST = $(ECO12_SYNTH_DIR)/dasyure_fpn.synth.v
ECO12_PATCH_DIR     = $(abspath $(ECO12_WORK)/patch)
ECO12_VARIANT       = eco12
ECO12_RESULTS       = $(FLOW_WORK)/results/asap7/dasyure_fpn/$(ECO12_VARIANT)
ECO12_LOGS          = $(FLOW_WORK)/logs/asap7/dasyure_fpn/$(ECO12_VARIANT)

# patched RTL, the equivalence reference of the ECO's layout
$(ECO12_SYNTH_NETLIST): $(ECO12_SRC)/.patched eco/1.2/files.f tools/synth.tcl constraints/func.sdc \
                        $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	mkdir -p $(ECO12_SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(ECO12_SYNTH_DIR) SYNTH_FILE_LIST=eco/1.2/files.f \
	LANES=$(LANES) NUM_CORES=$(NUM_CORES) \
	$(GATESYN) --run-record $(ECO12_SYNTH_DIR)/synth.run.json tools/synth.tcl > $(ECO12_SYNTH_DIR)/synth.log 2>&1; \
	status=$$?; grep -E '^(ERROR|Warning|Note: \[FLOW-04)' $(ECO12_SYNTH_DIR)/synth.log; exit $$status

.PHONY: eco12-synth
eco12-synth: $(ECO12_SYNTH_NETLIST)

# patch logic on its own, in the spare kinds
$(ECO12_PATCH_DIR)/fpn_eco_revision.v: $(wildcard eco/1.2/logic/*) tools/eco12_synth.tcl \
                                       $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	mkdir -p $(ECO12_PATCH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_SYNTH_DIR=$(ECO12_PATCH_DIR) NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/eco12_synth.tcl > $(ECO12_PATCH_DIR)/synth.log 2>&1; \
	status=$$?; grep -E '^(ERROR|Warning|Note: \[FLOW-04)' $(ECO12_PATCH_DIR)/synth.log; exit $$status

$(ECO12_PATCH_DIR)/patch_cells.tcl: $(ECO12_PATCH_DIR)/fpn_eco_revision.v scripts/eco/patch_netlist.py
	python3 scripts/eco/patch_netlist.py $< $@

# The connections on 1.1's database, then the changed nets routed with every
# other wire held, in a session of their own (scripts/eco_metal/route_held.tcl).
# A spare pin that the held metal shuts in stops the route. That spare is
# left out and both steps run again, at most five times. The route's thread
# count is pinned, since its result depends on it.
ECO12_ROUTE_THREADS = 4
ECO12_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(ECO12_RESULTS)/eco_routed.def: $(ECO_RESULTS)/6_final.def $(ECO12_PATCH_DIR)/patch_cells.tcl \
                                 tools/eco12.tcl scripts/eco_metal/revision.tcl scripts/eco_metal/route_held.tcl \
                                 scripts/eco_metal/splice_def.py
	scripts/eco_start.sh $(ECO_RESULTS)/6_final.def eco/1.2/start.sha256 1.1
	mkdir -p $(ECO12_RESULTS) $(ECO12_LOGS)
	rm -f $(ECO12_RESULTS)/*
	touch $(ECO12_RESULTS)/excluded.txt
	for attempt in 1 2 3 4 5; do \
	  ECO_FROM=$(ECO_RESULTS) ECO_RESULTS=$(ECO12_RESULTS) ECO_PATCH_CELLS=$(ECO12_PATCH_DIR)/patch_cells.tcl \
	  ECO_EXCLUDE=$(ECO12_RESULTS)/excluded.txt \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit tools/eco12.tcl > $(ECO12_LOGS)/6_0_edit.log 2>&1 \
	    || { grep -E '^(ECO|\[ERROR|Error)' $(ECO12_LOGS)/6_0_edit.log; exit 1; }; \
	  grep -E '^ECO' $(ECO12_LOGS)/6_0_edit.log; \
	  if ECO_DEF_IN=$(ECO12_RESULTS)/eco_edits.def ECO_NETS=$(ECO12_RESULTS)/eco_nets.txt \
	     ECO_LEFS="$(ECO12_LEFS)" ECO_TOP_LAYER=M5 ECO_THREADS=$(ECO12_ROUTE_THREADS) ECO_DEF_OUT=$@ \
	     $(LAYPNR) -threads $(ECO12_ROUTE_THREADS) -exit scripts/eco_metal/route_held.tcl \
	       > $(ECO12_LOGS)/6_1_route.log 2>&1; then \
	    grep -E '^ECO' $(ECO12_LOGS)/6_1_route.log; exit 0; \
	  fi; \
	  shut=$$(grep -oE 'DRT-0073\] No access point for spare_[0-9]+_[a-z0-9_]+/' $(ECO12_LOGS)/6_1_route.log \
	          | sed -E 's/.* for //; s|/$$||'); \
	  if [ -z "$$shut" ]; then grep -E '^(ECO|\[ERROR|Error)' $(ECO12_LOGS)/6_1_route.log; exit 1; fi; \
	  echo "ECO: try $$attempt, $$shut is shut in by held metal"; \
	  echo $$shut >> $(ECO12_RESULTS)/excluded.txt; \
	done; \
	echo "ECO: no route after five tries"; exit 1

# the routed DEF as the flow's fill stage of this variant, then its final
# report and GDS
$(ECO12_RESULTS)/6_1_fill.odb: $(ECO12_RESULTS)/eco_routed.def tools/eco12_final.tcl
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO12_RESULTS)/6_1_fill.sdc
	ECO_LEFS="$(ECO12_LEFS)" ECO_DEF=$< ECO_ODB=$@ \
	$(LAYPNR) -exit tools/eco12_final.tcl > $(ECO12_LOGS)/6_2_database.log 2>&1 || { tail $(ECO12_LOGS)/6_2_database.log; exit 1; }

$(ECO12_RESULTS)/6_final.def: $(ECO12_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO12_VARIANT) do-6_report do-gds

.PHONY: eco12-layout
eco12-layout: $(ECO12_RESULTS)/6_final.def

# The ECO's final netlist against the patched RTL. The spare flops keep their
# names in the layout; the proof's copy names them after the RTL registers
# that they hold (eco_registers.txt of the edit).
.PHONY: equiv-eco12
equiv-eco12: $(ECO12_SYNTH_NETLIST)
	mkdir -p $(ECO12_WORK)/equiv
	python3 scripts/eco_metal/rename_registers.py $(ECO12_RESULTS)/eco_registers.txt $(ECO12_V) \
	  $(abspath $(ECO12_WORK))/equiv/dasyure_fpn_eco12.v --names-from $(ECO12_SYNTH_NETLIST)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv \
	  NETLIST=$(abspath $(ECO12_WORK))/equiv/dasyure_fpn_eco12.v SYNTH_FILE_LIST=eco/1.2/files.f \
	  SYNTH_DIR=$(ECO12_SYNTH_DIR) EQUIV_WORK=$(abspath $(ECO12_WORK)/equiv)
