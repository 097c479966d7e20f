# Mutant proofs with Yosys and yosys-abc
#
#   make mutant-proofs          survivors 92 and 103 at their units' pins
#   make mutant-proofs-block    the three survivors at the block's pins
#   make mutant-proof-cases     bad inputs that must end in a counterexample

FORMAL_WORK    ?= build/formal
FORMAL_TIMEOUT ?= 1800

.PHONY: mutant-proofs mutant-proofs-block mutant-proof-cases

# The unit proofs hold under the assumptions written in each case. The block
# proofs have none and have run out of time so far, which is a FAIL.
MUTANT_PROOFS = read_hit gate_enable stats_mask
MUTANT_PROOFS_BLOCK = block_word0 block_read_hit block_gate_enable

define run_proofs
	@failed=0; for proof in $(1); do \
	  python3 scripts/formal/mutant_miter.py $$proof --platform $(PLATFORM_DIR) --work $(FORMAL_WORK) \
	    --timeout $(FORMAL_TIMEOUT) || failed=$$((failed + 1)); \
	done; test $$failed -eq 0
endef

mutant-proofs: platform
	$(call run_proofs,$(MUTANT_PROOFS))

mutant-proofs-block: platform
	$(call run_proofs,$(MUTANT_PROOFS_BLOCK))

# Survivor 8 changes the offset store's pins, and the two halves of survivor
# 103 differ once the mask is compared, or taken, without accept_valid.
MUTANT_PROOF_CASES = word0_clear gate_enable_always stats_mask_always

mutant-proof-cases: platform
	@mkdir -p $(FORMAL_WORK)
	@failed=0; for proof in $(MUTANT_PROOF_CASES); do \
	  python3 scripts/formal/mutant_miter.py $$proof --platform $(PLATFORM_DIR) --work $(FORMAL_WORK) \
	    --timeout 1200 > $(FORMAL_WORK)/$$proof.log 2>&1; status=$$?; cat $(FORMAL_WORK)/$$proof.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL $$proof: counterexample" $(FORMAL_WORK)/$$proof.log; then \
	    echo "PASS case $$proof: counterexample found"; \
	  else echo "FAIL case $$proof: exit $$status, no counterexample"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0
