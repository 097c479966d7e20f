# Hand-off views of the final layout, and their check
#
# VIEWS_FROM names the folder that holds 6_final.def, .gds and .v; it is the
# flow's results folder unless given on the command line.

PLATFORM_DIR ?= $(abspath build/platform/asap7_m7)
PYTHON_EXE   ?= python3

VIEWS_FROM    ?= build/flow/results/asap7/dasyure_fpn/base
VIEWS_DIR     ?= build/views
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_DEF      = $(VIEWS_FROM)/6_final.def
VIEWS_THREADS ?= 4

# Sign-off corners and modes
# SS is 0.63 V and 100 C, FF 0.77 V and 0 C, as the kit's Liberty states.
VIEWS_CORNERS = SS FF
VIEWS_MODES   = func shift
VIEWS_VT      = LVT SLVT
views_lib_files = $(sort $(foreach vt,$(VIEWS_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*))) \
                  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

VIEWS_SPEF   = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dasyure_fpn_$(corner).spef)
VIEWS_MODELS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dasyure_fpn_$(mode)_$(corner).lib))
VIEWS_SDC    = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dasyure_fpn_$(mode)_$(corner).sdc))
VIEWS_FILES  = $(VIEWS_DIR)/dasyure_fpn.gds $(VIEWS_DIR)/dasyure_fpn.v $(VIEWS_DIR)/dasyure_fpn.pg.v \
               $(VIEWS_DIR)/dasyure_fpn.lef $(VIEWS_MODELS) $(VIEWS_SPEF) $(VIEWS_SDC)

.PHONY: views view-files check-views

views: view-files
	$(MAKE) --no-print-directory check-views

view-files: $(VIEWS_FILES)

# copies
$(VIEWS_DIR)/dasyure_fpn.gds: $(VIEWS_FROM)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/dasyure_fpn.v: $(VIEWS_FROM)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# Constraints for the timing models
# The models take the modes' own constraints without set_driving_cell,
# because the model counts the clock port's driver into every arc.
$(VIEWS_WORK)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# Parasitics, one extraction a corner
# The router's own extraction puts the clock arrivals up to 5 ps from
# sign-off's, which moved the budgets' reference pins, so the views take
# sign-off's extraction.
VIEWS_OPENROAD = openroad -no_init -exit -threads $(VIEWS_THREADS)

$(VIEWS_DIR)/dasyure_fpn_%.spef: $(VIEWS_DEF) scripts/views/parasitics.tcl scripts/views/load.tcl
	@mkdir -p $(VIEWS_WORK)
	DESIGN_DEF=$(VIEWS_DEF) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* LIB_FILES="$(call views_lib_files,$*)" \
	SPEF_OUT=$@ $(VIEWS_OPENROAD) scripts/views/parasitics.tcl > $(VIEWS_WORK)/parasitics_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/parasitics_$*.log; exit 1; }
	grep -E '^\[(WARNING|ERROR)' $(VIEWS_WORK)/parasitics_$*.log || true

# Stand-alone constraints, one session for each mode and corner
# The timer picks each reference pin as sign-off does, on the same parasitics.
define views_constraints
$(VIEWS_DIR)/dasyure_fpn_$(1)_$(2).sdc: $(VIEWS_DEF) $(VIEWS_DIR)/dasyure_fpn_$(2).spef constraints/$(1).sdc \
                                        scripts/views/constraints.tcl scripts/views/load.tcl
	DESIGN_DEF=$(VIEWS_DEF) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(2) LIB_FILES="$$(call views_lib_files,$(2))" \
	SPEF=$(VIEWS_DIR)/dasyure_fpn_$(2).spef SDC=constraints/$(1).sdc SDC_OUT=$$@ \
	$(VIEWS_OPENROAD) scripts/views/constraints.tcl > $(VIEWS_WORK)/constraints_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/constraints_$(1)_$(2).log; exit 1; }
	grep -E '^(\[ERROR|references:|  -reference_pin)' $(VIEWS_WORK)/constraints_$(1)_$(2).log || true
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_constraints,$(mode),$(corner)))))

# check
CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py

check-views:
	$(CHECK_VIEWS) --def $(VIEWS_DEF) --netlist $(VIEWS_DIR)/dasyure_fpn.v --lef $(VIEWS_DIR)/dasyure_fpn.lef \
	  $(foreach view,$(VIEWS_MODES:%=dasyure_fpn_%),$(foreach corner,$(VIEWS_CORNERS),\
	    --sdc $(view)_$(corner)=$(VIEWS_DIR)/$(view)_$(corner).sdc --liberty $(view)_$(corner)=$(VIEWS_DIR)/$(view)_$(corner).lib)) \
	  --text $(VIEWS_DIR)/dasyure_fpn.pg.v $(foreach spef,$(VIEWS_SPEF),--text $(spef)) \
	  --allow signoff/dasyure_fpn.toml
