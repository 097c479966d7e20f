# Figures for the timing, IR and track-usage summary, from a sign-off run
#
# SUMMARY_RUN is the run's output folder. The worst paths by group are timed
# on the run's own layout and parasitics, one session for each corner, in the
# functional mode only. With scan_en held at 1 the open timer passes no clock
# edge through a clock gate, so in the shift mode it leaves every register
# behind a gate untimed.

SUMMARY_RUN     ?= build/signoff/release
SUMMARY_DIR     ?= build/summary
SUMMARY_THREADS ?= 2
SUMMARY_VDD      = 0.70

SUMMARY_MODES   = func
SUMMARY_PATHS   = $(foreach mode,$(SUMMARY_MODES),$(foreach corner,$(VIEWS_CORNERS),$(SUMMARY_DIR)/paths_$(mode)_$(corner).txt))

.PHONY: summary

summary: $(SUMMARY_PATHS) $(SUMMARY_DIR)/tracks.txt $(SUMMARY_DIR)/ir_VDD.png $(SUMMARY_DIR)/ir_VSS.png
	@cat $(SUMMARY_DIR)/tracks.txt $(SUMMARY_DIR)/ir_*.txt
	@grep -h '^summary' $(SUMMARY_PATHS)

define summary_paths
$(SUMMARY_DIR)/paths_$(1)_$(2).txt: $(SUMMARY_RUN)/layout/final.def $(SUMMARY_RUN)/parasitics/$(2).spef \
                                    constraints/$(1).sdc scripts/summary/timing_paths.tcl
	@mkdir -p $$(@D)
	DESIGN_DEF=$(SUMMARY_RUN)/layout/final.def PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$$(call views_lib_files,$(2))" \
	SPEF=$(SUMMARY_RUN)/parasitics/$(2).spef MODE=$(1) CORNER=$(2) \
	openroad -no_init -exit -threads $(SUMMARY_THREADS) scripts/summary/timing_paths.tcl > $$@.log 2>&1 \
	  || { tail -5 $$@.log; exit 1; }
	grep -E '^(registers|summary|path) ' $$@.log > $$@
endef
$(foreach mode,$(SUMMARY_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call summary_paths,$(mode),$(corner)))))

# Power grid's share of the tracks on every layer
$(SUMMARY_DIR)/tracks.txt: $(SUMMARY_RUN)/layout/final.def scripts/grid_tracks.tcl
	@mkdir -p $(@D)
	SHARE_LAYERS="M1 M2 M3 M4 M5" DESIGN_DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit scripts/grid_tracks.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	grep -E '^(PASS|FAIL|SHARE) ' $@.log > $@

# Drop maps, VDD below its supply and VSS above ground
$(SUMMARY_DIR)/ir_VDD.png: $(SUMMARY_RUN)/ir/VDD.voltage.csv scripts/ir_map.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/ir_map.py $< $@ $(SUMMARY_VDD) > $(SUMMARY_DIR)/ir_VDD.txt

$(SUMMARY_DIR)/ir_VSS.png: $(SUMMARY_RUN)/ir/VSS.voltage.csv scripts/ir_map.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/ir_map.py $< $@ > $(SUMMARY_DIR)/ir_VSS.txt
