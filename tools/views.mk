# Hand-off views written by laypnr from the routed DEF (scripts/views/)
#
# Needs the variables of scripts/views.mk, which is included first.

LAYPNR ?= /usr/local/bin/laypnr
VIEWS_LAYPNR = $(LAYPNR) -threads $(VIEWS_THREADS) -exit
VIEWS_TECH   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# abstract and netlist with supplies
$(VIEWS_DIR)/dasyure_fpn.lef $(VIEWS_DIR)/dasyure_fpn.pg.v &: $(VIEWS_DEF) $(VIEWS_TECH) scripts/views/abstract.tcl \
                                                             scripts/views/outline.tcl scripts/views/load.tcl
	@mkdir -p $(VIEWS_WORK)
	DESIGN_DEF=$(VIEWS_DEF) PLATFORM_DIR=$(PLATFORM_DIR) LEF_OUT=$(VIEWS_DIR)/dasyure_fpn.lef \
	NETLIST_OUT=$(VIEWS_DIR)/dasyure_fpn.pg.v \
	$(VIEWS_LAYPNR) scripts/views/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -5 $(VIEWS_WORK)/abstract.log; exit 1; }
	grep -E '^(VDD|VSS|outline):' $(VIEWS_WORK)/abstract.log

# timing models, one session for each mode and corner
define views_model
$(VIEWS_DIR)/dasyure_fpn_$(1)_$(2).lib: $(VIEWS_DEF) $(VIEWS_DIR)/dasyure_fpn_$(2).spef $(VIEWS_WORK)/$(1).sdc \
                                        scripts/views/timing_model.tcl scripts/views/outline.tcl scripts/views/load.tcl
	DESIGN_DEF=$(VIEWS_DEF) PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$$(call views_lib_files,$(2))" \
	SPEF=$(VIEWS_DIR)/dasyure_fpn_$(2).spef SDC=$(VIEWS_WORK)/$(1).sdc LIBRARY=dasyure_fpn_$(1)_$(2) \
	LIB_OUT=$$@ $(VIEWS_LAYPNR) scripts/views/timing_model.tcl > $(VIEWS_WORK)/model_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/model_$(1)_$(2).log; exit 1; }
	grep -E '^\[(WARNING|ERROR)' $(VIEWS_WORK)/model_$(1)_$(2).log || true
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))
