# Project checks on the layout, and the bad inputs they must fail on

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(abspath build/platform/asap7_m7)
RESULTS      ?= build/flow/results/asap7/dasyure_fpn/base
PYTHON_EXE   ?= python3

KIT_DIR     ?= $(FLOW_HOME)/platforms/asap7
FINAL_DEF   ?= $(RESULTS)/6_final.def
FINAL_GDS   ?= $(RESULTS)/6_final.gds
FINAL_TOP   ?= dasyure_fpn
CASES_DEF   ?= $(RESULTS)/3_place.def
CHECKS_WORK ?= build/checks

OPENROAD_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
comma := ,

.PHONY: own-checks check-cases gds-cases

# final layout
OWN_CHECKS = own-gds-layers own-slvt own-floorplan own-grid-tracks own-clock-slew

.PHONY: $(OWN_CHECKS)
own-gds-layers:
	$(PYTHON_EXE) scripts/check_gds_layers.py --kit $(KIT_DIR) --top $(FINAL_TOP) $(FINAL_GDS)

own-slvt:
	$(PYTHON_EXE) scripts/check_slvt.py $(FINAL_DEF)

# The floorplan targets, utilization among them, are those of the placement.
own-floorplan:
	DESIGN_DEF=$(CASES_DEF) $(OPENROAD_CHECK) scripts/check_floorplan.tcl

own-grid-tracks:
	DESIGN_DEF=$(FINAL_DEF) $(OPENROAD_CHECK) scripts/grid_tracks.tcl

# Clock-path slew, one session for each corner and mode, three at a time.
# A session passes only with its closing line, so a crash cannot pass.
CLOCK_SLEW_CORNERS = SS TT FF
CLOCK_SLEW_MODES   = func shift
CLOCK_SLEW_JOBS   ?= 3
CLOCK_SLEW_WORK    = $(CHECKS_WORK)/clock_slew
CLOCK_SLEW_RUNS    = $(foreach corner,$(CLOCK_SLEW_CORNERS),$(foreach mode,$(CLOCK_SLEW_MODES),clock-slew-$(corner)-$(mode)))
CLOCK_SLEW_CHECK   = $(OPENROAD_CHECK) -threads 1 scripts/check_clock_slew.tcl

.PHONY: $(CLOCK_SLEW_RUNS)
own-clock-slew:
	@$(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory -k -j $(CLOCK_SLEW_JOBS) $(CLOCK_SLEW_RUNS)

$(CLOCK_SLEW_RUNS): clock-slew-%:
	@mkdir -p $(CLOCK_SLEW_WORK)
	@DESIGN_DEF=$(FINAL_DEF) CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) \
	  SPEF_OUT=$(CLOCK_SLEW_WORK)/$*.spef $(CLOCK_SLEW_CHECK) > $(CLOCK_SLEW_WORK)/$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Case)' $(CLOCK_SLEW_WORK)/$*.log; \
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(CLOCK_SLEW_WORK)/$*.log && [ $$status -eq 0 ] || \
	  { echo "clock slew $*: exit $$status, see $(CLOCK_SLEW_WORK)/$*.log"; exit 1; }

# Every check runs, so that one failure does not hide the next.
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "MISS $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# bad and good inputs
# $(call expect,STATUS,PATTERN,COMMAND) passes when the command exits with
# STATUS and prints a line that matches PATTERN. A bad input must fail for the
# reason it was written for, not just exit 1, so a check that cannot read its
# input does not pass a case.
define expect
	@mkdir -p $(CHECKS_WORK)/cases
	@echo '$(strip $(3))'
	@$(3) > $(CHECKS_WORK)/cases/$@.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Case|check_tech)|passed, ' $(CHECKS_WORK)/cases/$@.log; \
	if [ $$status -ne $(1) ]; then echo "$@: exit $$status, expected $(1)"; exit 1; fi; \
	grep -Eq '$(2)' $(CHECKS_WORK)/cases/$@.log || { echo "$@: no line matches '$(2)'"; exit 1; }
endef

CASES_TECH = case-tech-kit case-tech-derived case-tech-no-pad case-tech-m7-spacing
CASES_GDS = case-gds-m8-shape case-gds-above-m7 case-gds-no-top case-gds-truncated case-gds-not-stream \
            case-gds-wrong-top case-gds-two-tops case-gds-two-tops-named case-gds-missing case-gds-m7-only \
            case-gds-stdcells
CASES_SLVT = case-slvt-over-limit case-slvt-at-limit case-slvt-split-component case-slvt-lost-plus case-slvt-count-short \
             case-slvt-no-cells case-slvt-unknown-master case-slvt-no-components case-slvt-missing
CASES_GRID = case-grid-clean case-grid-wide-m7
CASES_VIEWS = case-views-small case-views-obs-m8 case-views-obs-notch case-views-bus-width case-views-no-hold \
              case-views-missing case-views-sourced case-views-path
# Each floorplan case reads the placed DEF again, about five minutes apiece.
CASES_FLOORPLAN = case-floorplan-clean case-floorplan-cell-in-notch case-floorplan-wire-in-notch \
                  case-floorplan-macro-flipped case-floorplan-pin-moved case-floorplan-chain-broken
# The clock-slew cases read the routed DEF, one to three minutes apiece.
CASES_CLOCK_SLEW = case-clock-slew-clean case-clock-slew-over case-clock-slew-ports-open case-clock-slew-bare-spef \
                   case-clock-slew-no-liberty case-clock-slew-missing
CHECK_CASES ?= $(CASES_TECH) $(CASES_GDS) $(CASES_SLVT) $(CASES_GRID) $(CASES_VIEWS) $(CASES_FLOORPLAN) \
               $(CASES_CLOCK_SLEW)

.PHONY: $(CASES_TECH) $(CASES_GDS) $(CASES_SLVT) $(CASES_GRID) $(CASES_VIEWS) $(CASES_FLOORPLAN) $(CASES_CLOCK_SLEW) \
        views-cases

KIT_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
DERIVED_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

case-tech-kit:
	$(call expect,1,^check_tech: FAIL: .*defines M8; defines M9; defines V7; defines V8; defines V9, scripts/check_tech $(KIT_LEF) $(KIT_LEF))

case-tech-derived:
	$(call expect,0,^check_tech: PASS, scripts/check_tech $(DERIVED_LEF) $(KIT_LEF))

case-tech-no-pad:
	@mkdir -p $(CHECKS_WORK)
	sed '/^LAYER Pad$$/,/^END Pad$$/d' $(DERIVED_LEF) > $(CHECKS_WORK)/tech_no_pad.lef
	$(call expect,1,^check_tech: FAIL: .*lacks Pad, scripts/check_tech $(CHECKS_WORK)/tech_no_pad.lef $(KIT_LEF))

case-tech-m7-spacing:
	@mkdir -p $(CHECKS_WORK)
	sed '/^LAYER M7$$/,/^END M7$$/s/^ SPACING 0.032 ;/ SPACING 0.036 ;/' $(DERIVED_LEF) > $(CHECKS_WORK)/tech_m7_spacing.lef
	$(call expect,1,^check_tech: FAIL: .*differs from the kit in LAYER M7: "SPACING 0.036 ;" for "SPACING 0.032 ;", \
	  scripts/check_tech $(CHECKS_WORK)/tech_m7_spacing.lef $(KIT_LEF))

CHECK_GDS = $(PYTHON_EXE) scripts/check_gds_layers.py --kit $(KIT_DIR)

case-gds-m8-shape:
	$(call expect,1,^FAIL M8: 1 object on GDS layer 80 .*case_m8_strap, $(CHECK_GDS) tests/cases/gds_m8_shape.gds)

case-gds-above-m7:
	$(call expect,1,^1 passed$(comma) 5 failed, $(CHECK_GDS) tests/cases/gds_above_m7.gds)

case-gds-no-top:
	$(call expect,1,^FAIL top: the file holds no top cell, $(CHECK_GDS) tests/cases/gds_no_top.gds)

case-gds-truncated:
	$(call expect,1,^FAIL run: .*could not be read, $(CHECK_GDS) tests/cases/gds_truncated.gds)

case-gds-not-stream:
	$(call expect,1,^FAIL run: .*does not begin with a GDS header, $(CHECK_GDS) tests/cases/slvt_at_limit.def)

case-gds-wrong-top:
	$(call expect,1,^FAIL top: case_m8_strap is not a top cell, $(CHECK_GDS) --top case_m8_strap tests/cases/gds_m8_shape.gds)

case-gds-two-tops:
	$(call expect,1,^FAIL M8: .*case_spare, $(CHECK_GDS) tests/cases/gds_two_tops.gds)

case-gds-two-tops-named:
	$(call expect,0,^PASS top: case_top$(comma) 2 cells checked$(comma) 1 unreachable, $(CHECK_GDS) --top case_top tests/cases/gds_two_tops.gds)

case-gds-missing:
	$(call expect,1,^FAIL run: .*does not exist, $(CHECK_GDS) tests/cases/gds_missing.gds)

case-gds-m7-only:
	$(call expect,0,^6 passed$(comma) 0 failed, $(CHECK_GDS) tests/cases/gds_m7_only.gds)

case-gds-stdcells:
	$(call expect,0,^6 passed$(comma) 0 failed, $(CHECK_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)

# The generator writes the stream-file cases above.
gds-cases:
	$(PYTHON_EXE) tests/cases/make_gds_m8_shape.py

CHECK_SLVT = $(PYTHON_EXE) scripts/check_slvt.py

case-slvt-over-limit:
	$(call expect,1,^FAIL slvt: 36.36% SLVT, $(CHECK_SLVT) tests/cases/slvt_over_limit.def)

case-slvt-at-limit:
	$(call expect,0,^PASS slvt: 35.00% SLVT, $(CHECK_SLVT) tests/cases/slvt_at_limit.def)

case-slvt-split-component:
	$(call expect,1,^FAIL run: .*component 3 does not parse, $(CHECK_SLVT) tests/cases/slvt_split_component.def)

case-slvt-lost-plus:
	$(call expect,1,^FAIL run: .*component 2 does not parse, $(CHECK_SLVT) tests/cases/slvt_lost_plus.def)

case-slvt-count-short:
	$(call expect,1,^FAIL run: .*4 declared$(comma) 3 found, $(CHECK_SLVT) tests/cases/slvt_count_short.def)

case-slvt-no-cells:
	$(call expect,1,^FAIL slvt: no standard cells, $(CHECK_SLVT) tests/cases/slvt_no_cells.def)

case-slvt-unknown-master:
	$(call expect,1,^FAIL masters: .*INVx1, $(CHECK_SLVT) tests/cases/slvt_unknown_master.def)

case-slvt-no-components:
	$(call expect,1,^FAIL run: .*no COMPONENTS section, $(CHECK_SLVT) tests/cases/slvt_no_components.def)

case-slvt-missing:
	$(call expect,1,^FAIL run: .*could not be read, $(CHECK_SLVT) tests/cases/slvt_missing.def)

GRID_CHECK = DESIGN_DEF=$(CASES_DEF) $(OPENROAD_CHECK) scripts/grid_tracks.tcl

case-grid-clean:
	$(call expect,0,^2 passed$(comma) 0 failed, $(GRID_CHECK))

case-grid-wide-m7:
	$(call expect,1,^FAIL M7:, CHECK_CASE=tests/cases/grid_tracks_wide_m7.tcl $(GRID_CHECK))

# The small block's views pass; each bad copy fails for its own fault.
VIEWS_CASE = $(PYTHON_EXE) scripts/check_views.py --top views_small --def tests/cases/views_small.def \
             --netlist tests/cases/views_small.v --sdc func=tests/cases/views_small.sdc

case-views-small:
	$(call expect,0,^12 passed$(comma) 0 failed, $(VIEWS_CASE) --lef tests/cases/views_small.lef --liberty func=tests/cases/views_small.lib)

case-views-obs-m8:
	$(call expect,1,^FAIL lef-layers: geometry on M8$(comma) V7$(comma) outside M1 to M7, \
	  $(VIEWS_CASE) --lef tests/cases/views_obs_m8.lef --liberty func=tests/cases/views_small.lib)

case-views-obs-notch:
	$(call expect,1,^FAIL lef-obstructions: M1 has 1 outside the die, \
	  $(VIEWS_CASE) --lef tests/cases/views_obs_notch.lef --liberty func=tests/cases/views_small.lib)

case-views-bus-width:
	$(call expect,1,^FAIL views_bus_width ports: 1 wrong: dout .type dout .3$(comma) 2$(comma) 0.$(comma) netlist .1:0., \
	  $(VIEWS_CASE) --lef tests/cases/views_small.lef --liberty func=tests/cases/views_bus_width.lib)

case-views-no-hold:
	$(call expect,1,^FAIL views_no_hold input-arcs: 1 missing: rst_n hold to clk, \
	  $(VIEWS_CASE) --lef tests/cases/views_small.lef --liberty func=tests/cases/views_no_hold.lib)

case-views-missing:
	$(call expect,1,^FAIL run: .*could not be read, \
	  $(VIEWS_CASE) --lef tests/cases/views_missing.lef --liberty func=tests/cases/views_small.lib)

case-views-sourced:
	$(call expect,1,^FAIL standalone: .*views_sourced.sdc sources /opt/signoff/sdc.tcl, \
	  $(PYTHON_EXE) scripts/check_views.py --top views_small --def tests/cases/views_small.def \
	  --netlist tests/cases/views_small.v --sdc func=tests/cases/views_sourced.sdc \
	  --lef tests/cases/views_small.lef --liberty func=tests/cases/views_small.lib)

case-views-path:
	$(call expect,1,^FAIL standalone: 1 found: views_path.lib:4 names /var/tmp/views_small/final.def, \
	  $(VIEWS_CASE) --lef tests/cases/views_small.lef --liberty func=tests/cases/views_path.lib)

# The generator writes the bad copies above from the small block's views.
views-cases:
	$(PYTHON_EXE) tests/cases/make_views_cases.py

FLOORPLAN_CHECK = DESIGN_DEF=$(CASES_DEF) $(OPENROAD_CHECK) scripts/check_floorplan.tcl

case-floorplan-clean:
	$(call expect,0,^7 passed$(comma) 0 failed, $(FLOORPLAN_CHECK))

case-floorplan-cell-in-notch:
	$(call expect,1,^FAIL keepout:, CHECK_CASE=tests/cases/floorplan_cell_in_notch.tcl $(FLOORPLAN_CHECK))

case-floorplan-wire-in-notch:
	$(call expect,1,^FAIL keepout:, CHECK_CASE=tests/cases/floorplan_wire_in_notch.tcl $(FLOORPLAN_CHECK))

case-floorplan-macro-flipped:
	$(call expect,1,^FAIL macros:, CHECK_CASE=tests/cases/floorplan_macro_flipped.tcl $(FLOORPLAN_CHECK))

case-floorplan-pin-moved:
	$(call expect,1,^FAIL pins:, CHECK_CASE=tests/cases/floorplan_pin_moved.tcl $(FLOORPLAN_CHECK))

case-floorplan-chain-broken:
	$(call expect,1,^FAIL scan:, CHECK_CASE=tests/cases/floorplan_chain_broken.tcl $(FLOORPLAN_CHECK))

CLOCK_SLEW_CASE = DESIGN_DEF=$(FINAL_DEF) CORNER=SS MODE=func SPEF_OUT=$(CHECKS_WORK)/cases/$@.spef $(CLOCK_SLEW_CHECK)

case-clock-slew-clean:
	$(call expect,0,^3 passed$(comma) 0 failed, $(CLOCK_SLEW_CASE))

case-clock-slew-over:
	$(call expect,1,^FAIL clk SS func: [0-9]+ pins over 70 ps: , \
	  CHECK_CASE=tests/cases/clock_slew_weak_leaf.tcl $(CLOCK_SLEW_CASE))

case-clock-slew-ports-open:
	$(call expect,1,^FAIL run: no pin of the design is on a clock network, \
	  CHECK_CASE=tests/cases/clock_slew_ports_open.tcl $(CLOCK_SLEW_CASE))

case-clock-slew-bare-spef:
	$(call expect,1,^FAIL run: [0-9]+ clock nets have no parasitics, SPEF=tests/cases/clock_slew_bare.spef $(CLOCK_SLEW_CASE))

# A copy of the platform's Liberty folder without the SLVT buffers at TT
CLOCK_SLEW_NO_LIBERTY = $(CHECKS_WORK)/platform_no_liberty

case-clock-slew-no-liberty:
	@rm -rf $(CLOCK_SLEW_NO_LIBERTY) && mkdir -p $(CLOCK_SLEW_NO_LIBERTY)/lib/NLDM
	@for file in $(PLATFORM_DIR)/lib/NLDM/*; do \
	  case $$file in *INVBUF_SLVT_TT*) ;; *) ln -s $$file $(CLOCK_SLEW_NO_LIBERTY)/lib/NLDM/ ;; esac; \
	done
	$(call expect,1,^FAIL run: Liberty at TT is missing .*INVBUF SLVT, \
	  DESIGN_DEF=$(FINAL_DEF) CORNER=TT MODE=func PLATFORM_DIR=$(CLOCK_SLEW_NO_LIBERTY) \
	  openroad -no_init -exit -threads 1 scripts/check_clock_slew.tcl)

case-clock-slew-missing:
	$(call expect,1,^FAIL run: the design could not be read, \
	  DESIGN_DEF=tests/cases/clock_slew_missing.def CORNER=SS MODE=func $(CLOCK_SLEW_CHECK))

check-cases:
	@passed=0; failed=0; \
	for name in $(CHECK_CASES); do \
	  echo "== $$name"; \
	  if $(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory $$name; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "MISS $$name"; fi; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
