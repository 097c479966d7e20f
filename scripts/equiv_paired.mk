# Register-paired equivalence of a netlist with the RTL (Yosys and yosys-abc)

PAIRED_WORK    ?= build/equiv_paired
PAIRED_NETLIST ?= $(SYNTH_NETLIST)
PAIRED_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: equiv-paired equiv-paired-final equiv-paired-cases equiv-paired-case-good equiv-paired-case-deep

equiv-paired: platform
	@test -n "$(NETLIST)" || { echo "FAIL equiv-paired: give NETLIST=<netlist.v>"; exit 1; }
	python3 scripts/equiv_registers.py --platform $(PLATFORM_DIR) \
	  --work $(PAIRED_WORK)/$(basename $(notdir $(NETLIST))) $(NETLIST)

equiv-paired-final:
	$(MAKE) --no-print-directory -f $(PAIRED_MAKEFILE) equiv-paired NETLIST=$(FLOW_RESULTS)/6_final.v

# The gate that equiv-case-deep changes, an AND2 made an OR2 in the blend's
# write-back beat counter, must be found and named; the unchanged netlist
# must pass the same comparison.
equiv-paired-case-good: $(PAIRED_NETLIST)
	@mkdir -p $(PAIRED_WORK)/cases
	python3 scripts/equiv_registers.py --platform $(PLATFORM_DIR) --work $(PAIRED_WORK)/case-good \
	  $(PAIRED_NETLIST) > $(PAIRED_WORK)/cases/$@.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|Comparison)|passed, ' $(PAIRED_WORK)/cases/$@.log; \
	  test $$status -eq 0 || { echo "$@: exit $$status, expected 0"; exit 1; }

equiv-paired-case-deep: $(PAIRED_NETLIST)
	@mkdir -p $(PAIRED_WORK)/cases
	python3 tests/cases/netlist_gate_swap.py --under u_blend $(PAIRED_NETLIST) $(PAIRED_WORK)/cases/deep.v
	python3 scripts/equiv_registers.py --platform $(PLATFORM_DIR) --work $(PAIRED_WORK)/case-deep \
	  $(PAIRED_WORK)/cases/deep.v > $(PAIRED_WORK)/cases/$@.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|Comparison|Verification|Output|Input)|passed, ' $(PAIRED_WORK)/cases/$@.log | cut -c1-300; \
	  test $$status -eq 1 || { echo "$@: exit $$status, expected 1"; exit 1; }; \
	  grep -q '^Output u_blend\.blend_write_beat' $(PAIRED_WORK)/cases/$@.log \
	    || { echo "$@: the changed gate's flop is not named"; exit 1; }

equiv-paired-cases: equiv-paired-case-good equiv-paired-case-deep
