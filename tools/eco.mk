# Release 1.1 ECO: synthesis with gatesyn, the edit on the 1.0 layout with
# laypnr, and the final report and GDS merge of the flow's eco variant

ECO_SYNTH_DIR     = $(abspath $(ECO_WORK)/synth)
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/dasyure_fpn.synth.v
ECO_PATCH_DIR     = $(abspath $(ECO_WORK)/patch)
ECO_PATCH_NETLIST = $(ECO_PATCH_DIR)/fpn_eco_clipped.v
ECO_VARIANT       = eco
ECO_RESULTS       = $(FLOW_WORK)/results/asap7/dasyure_fpn/$(ECO_VARIANT)
ECO_THREADS      ?= $(NUM_CORES)

# patched RTL, the equivalence reference of the ECO's layout
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/.patched eco/files.f tools/synth.tcl constraints/func.sdc \
                      $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	mkdir -p $(ECO_SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILE_LIST=eco/files.f \
	LANES=$(LANES) NUM_CORES=$(NUM_CORES) \
	$(GATESYN) --run-record $(ECO_SYNTH_DIR)/synth.run.json tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1; \
	status=$$?; grep -E '^(ERROR|Warning|Note: \[FLOW-04)' $(ECO_SYNTH_DIR)/synth.log; exit $$status

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# patch logic on its own
$(ECO_PATCH_NETLIST): $(ECO_SRC)/.patched $(wildcard eco/logic/*) tools/eco_synth.tcl \
                      $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	mkdir -p $(ECO_PATCH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_SYNTH_DIR=$(ECO_PATCH_DIR) \
	ECO_CLIP_COUNT=$(ECO_SRC)/rtl/fpn_clip_count.sv NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/eco_synth.tcl > $(ECO_PATCH_DIR)/synth.log 2>&1; \
	status=$$?; grep -E '^(ERROR|Warning|Note: \[FLOW-04)' $(ECO_PATCH_DIR)/synth.log; exit $$status

# the edit on the 1.0 database, then the flow's final report and GDS
$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_PATCH_DIR)/patch_cells.tcl \
                             tools/eco.tcl $(wildcard scripts/eco/*.tcl)
	scripts/eco_start.sh $(FLOW_RESULTS)/6_final.def eco/start.sha256
	mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/dasyure_fpn/$(ECO_VARIANT)
	rm -f $(ECO_RESULTS)/6_*
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_FROM=$(FLOW_RESULTS) ECO_RESULTS=$(ECO_RESULTS) \
	ECO_PATCH_CELLS=$(ECO_PATCH_DIR)/patch_cells.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	FILL_CELLS="$$(cd $(FLOW_WORK) && $(FLOW_PRINT) print-FILL_CELLS | sed 's/^FILL_CELLS: //')" \
	$(LAYPNR) -threads $(ECO_THREADS) -exit tools/eco.tcl \
	  > $(FLOW_WORK)/logs/asap7/dasyure_fpn/$(ECO_VARIANT)/6_0_eco.log 2>&1; \
	status=$$?; grep -E '^(ECO|\[ERROR|Error)' $(FLOW_WORK)/logs/asap7/dasyure_fpn/$(ECO_VARIANT)/6_0_eco.log; exit $$status

FLOW_PRINT = $(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
             PLATFORM_DIR=$(PLATFORM_DIR)

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS)/6_final.def

# The ECO's final netlist against the patched RTL, with the patched
# synthesis's hints
.PHONY: equiv-eco
equiv-eco: $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv NETLIST=$(ECO_RESULTS)/6_final.v \
	  SYNTH_FILE_LIST=eco/files.f SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_WORK=$(abspath $(ECO_WORK)/equiv)

# Bad inputs of the ECO's testbench checks: each patch (tests/cases) goes on a
# copy of the patched sources, and the run named with it must fail in the
# testbench itself.
ECO_BENCH_CASES = eco_clipped_axil_reset:reset_axil:7 eco_clipped_early:registers:9 \
                  eco_clipped_idle:errors:5 eco_clipped_not_hidden:reset_core:6 \
                  eco_clipped_rail_values:dither:11 eco_model_start_error:errors:5

.PHONY: eco-bench-cases
eco-bench-cases: eco-src
	@failed=0; for item in $(ECO_BENCH_CASES); do \
	  name=$${item%%:*}; run=$${item#*:}; work=$(SIM_WORK)/cases_eco/$$name; \
	  rm -rf $$work; mkdir -p $$work; cp -r $(ECO_SRC) $$work/src; \
	  if ! patch --no-backup-if-mismatch -s -d $$work/src -p1 < tests/cases/$$name.patch; then \
	    echo "FAIL case $$name: the patch does not apply"; failed=$$((failed + 1)); continue; fi; \
	  if $(SIM_ENV) tools/sim/rtl_bench.sh --expect-fail 8 $$work/src $$work/out $$run > $$work/run.log 2>&1; then \
	    echo "PASS case $$name: $$run fails"; \
	  else echo "FAIL case $$name: $$run did not fail in the testbench, see $$work/run.log"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0
