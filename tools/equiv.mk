# Equivalence of a netlist with the RTL: reference by gatesyn, proof by eqcheck

PLATFORM_DIR    ?= $(abspath build/platform/asap7_m7)
SYNTH_DIR       ?= $(abspath build/synth)
SYNTH_NETLIST   ?= $(SYNTH_DIR)/dasyure_fpn.synth.v
SYNTH_FILE_LIST ?= rtl/files.f
FLOW_RESULTS    ?= $(abspath build/flow/results/asap7/dasyure_fpn/base)
GATESYN         ?= gatesyn
EQCHECK         ?= eqcheck
LAYPNR          ?= /usr/local/bin/laypnr

EQUIV_WORK    ?= $(abspath build/equiv)
EQUIV_THREADS ?= 2
EQUIV_WALL_S  ?= 3600

# eqcheck refuses any path through a symbolic link, and build/ is one, so
# every path that the job names is resolved first.
EQUIV_LIBS = $(realpath \
  $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib)
EQUIV_HINTS = $(realpath $(SYNTH_DIR)/stages)

empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

# reference
# The RTL ties scan_out low, while the layout drives it from the chains,
# so the port is left out of the reference and of each netlist copy.
EQUIV_REF = $(EQUIV_WORK)/ref/ref.v

EQUIV_CHECK_LIBS = test "$(words $(EQUIV_LIBS))" = 11 || { echo "FAIL equiv: Liberty files missing under $(PLATFORM_DIR)"; exit 1; }

$(EQUIV_REF): $(SYNTH_FILE_LIST) $(shell cat $(SYNTH_FILE_LIST) 2>/dev/null)
	@$(EQUIV_CHECK_LIBS)
	mkdir -p $(@D)
	$(GATESYN) ref --top dasyure_fpn $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $@.findings --threads $(EQUIV_THREADS) -o $@ $$(cat $(SYNTH_FILE_LIST)) > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }

# proof
EQUIV_NAME = $(basename $(notdir $(NETLIST)))
EQUIV_RUN  = $(EQUIV_WORK)/$(EQUIV_NAME)

# The netlist and the reference lie one folder below the run folder, since
# eqcheck refuses inputs in its own working folder. The exit code is kept in
# the run folder for equiv-case.
.PHONY: equiv
equiv: $(EQUIV_REF)
	@test -n "$(NETLIST)" || { echo "FAIL equiv: give NETLIST=<netlist.v>"; exit 1; }
	@$(EQUIV_CHECK_LIBS)
	@test -n "$(EQUIV_HINTS)" || { echo "FAIL equiv: no $(SYNTH_DIR)/stages"; exit 1; }
	rm -rf $(EQUIV_RUN)
	mkdir -p $(EQUIV_RUN)/in
	cp $(EQUIV_REF) $(EQUIV_REF).boxes $(EQUIV_RUN)/in/
	python3 scripts/drop_ports.py dasyure_fpn $(NETLIST) $(EQUIV_RUN)/in/net.v scan_out
	sed -e "s|@LIBERTY_FILES@|$(EQUIV_LIB_LIST)|" \
	    -e "s|@HINTS@|$(EQUIV_HINTS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    tools/equiv.yaml > $(EQUIV_RUN)/job.yaml
	@cd "$$(realpath $(EQUIV_RUN))" && \
	  { /usr/bin/time -f "%e s wall, %M KB peak" $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; echo $$status > status; }; \
	  grep -E 'Verdict|diagnosis|s wall' run.log; \
	  if [ $$status -eq 0 ]; then echo "PASS equiv $(NETLIST)"; \
	  else echo "FAIL equiv $(NETLIST): eqcheck exit $$status, see $(EQUIV_RUN)/run.log"; exit 1; fi

# layout netlists
$(EQUIV_WORK)/netlists/%.v: $(FLOW_RESULTS)/%.def scripts/def_netlist.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_IN=$< VERILOG_OUT=$@ \
	  $(LAYPNR) -no_init -no_splash -threads $(EQUIV_THREADS) -exit scripts/def_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

.PHONY: equiv-synth equiv-placed equiv-final
equiv-synth:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv NETLIST=$(SYNTH_NETLIST)

equiv-placed: $(EQUIV_WORK)/netlists/3_place.v
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv NETLIST=$<

equiv-final:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv NETLIST=$(FLOW_RESULTS)/6_final.v

# Bad inputs from tests/cases/netlist_gate_swap.py, each of which the check
# must find as a difference (exit 1). No answer (exit 2) or a refusal is a
# miss. The changed gate in the register interface is found. The one in a
# blend lane is a known miss: eqcheck ends with no answer there, though its
# diagnosis names the gate.
EQUIV_CASE_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: equiv-case equiv-case-deep
equiv-case: EQUIV_CASE_UNDER = u_axil_regs
equiv-case-deep: EQUIV_CASE_UNDER = u_blend
equiv-case equiv-case-deep:
	rm -rf $(EQUIV_WORK)/$@
	mkdir -p $(EQUIV_WORK)/netlists
	python3 tests/cases/netlist_gate_swap.py --under $(EQUIV_CASE_UNDER) \
	  $(EQUIV_CASE_NETLIST) $(EQUIV_WORK)/netlists/$@.v
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv NETLIST=$(EQUIV_WORK)/netlists/$@.v
	@status=$$(cat $(EQUIV_WORK)/$@/status 2>/dev/null); \
	  if [ "$$status" = 1 ]; then echo "PASS $@: the changed gate was found"; \
	  else echo "FAIL $@: eqcheck exit '$$status', expected 1"; exit 1; fi
