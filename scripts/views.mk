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

# check
CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py

check-views:
	$(CHECK_VIEWS) --def $(VIEWS_DEF) --netlist $(VIEWS_DIR)/dasyure_fpn.v --lef $(VIEWS_DIR)/dasyure_fpn.lef \
	  $(foreach view,$(VIEWS_MODES:%=dasyure_fpn_%),$(foreach corner,$(VIEWS_CORNERS),\
	    --sdc $(view)_$(corner)=$(VIEWS_DIR)/$(view)_$(corner).sdc --liberty $(view)_$(corner)=$(VIEWS_DIR)/$(view)_$(corner).lib)) \
	  --text $(VIEWS_DIR)/dasyure_fpn.pg.v $(foreach spef,$(VIEWS_SPEF),--text $(spef)) \
	  --allow signoff/dasyure_fpn.toml
