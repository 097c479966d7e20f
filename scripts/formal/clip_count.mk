# Saturating clipped-sample count, proved with SymbiYosys
#
#   make clip-count-proof         abc pdr and k-induction on smtbmc z3, and the covers
#   make clip-count-proof-case    mutants of the saturation that must end in a counterexample

CLIP_COUNT_WORK = build/formal/clip_count
CLIP_COUNT_RTL  = build/eco/src/rtl/fpn_clip_count.sv
CLIP_COUNT_SBY  = scripts/formal/clip_count.sby scripts/formal/clip_count_check.sv

.PHONY: clip-count-proof clip-count-proof-case

# Every task must end in PASS. A time-out (900 s per task), an undecided
# proof or an error of the tools is a FAIL.
CLIP_COUNT_TASKS = pdr kind cover

clip-count-proof: eco-src
	rm -rf $(CLIP_COUNT_WORK)/proof
	mkdir -p $(CLIP_COUNT_WORK)/proof/src
	cp $(CLIP_COUNT_RTL) $(CLIP_COUNT_SBY) $(CLIP_COUNT_WORK)/proof/src/
	@failed=0; for task in $(CLIP_COUNT_TASKS); do \
	  log=$(CLIP_COUNT_WORK)/proof/$$task.log; \
	  start=$$(date +%s); \
	  (cd $(CLIP_COUNT_WORK)/proof/src && sby -f -d ../$$task clip_count.sby $$task) > $$log 2>&1; status=$$?; \
	  wall=$$(( $$(date +%s) - start )); \
	  grep -E "summary: |DONE" $$log; \
	  if [ $$status -eq 0 ] && grep -q "DONE (PASS, rc=0)" $$log; then \
	    echo "PASS clip_count $$task: $$wall s"; \
	  else echo "FAIL clip_count $$task: exit $$status after $$wall s, see $$log"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# Each case is a patch to a copy of the module (tests/cases/clip_count_NAME.patch)
# and the assertions that may fail on it. Both proof tasks must end in a
# counterexample, and only on those assertions.
CLIP_COUNT_SUM   = count_step,count_never_drops,saturated_stays
CLIP_COUNT_CLOSE = close_total,close_total_not_below
CLIP_COUNT_CASES = wrap:$(CLIP_COUNT_SUM),$(CLIP_COUNT_CLOSE) \
                   count_wrap:$(CLIP_COUNT_SUM) \
                   total_wrap:$(CLIP_COUNT_CLOSE) \
                   bit29:close_total,close_total_not_below

clip-count-proof-case: eco-src
	@failed=0; for entry in $(CLIP_COUNT_CASES); do \
	  name=$${entry%%:*}; expect=" $$(echo $${entry#*:} | tr , ' ') "; \
	  work=$(CLIP_COUNT_WORK)/$$name; \
	  rm -rf $$work; mkdir -p $$work/src; \
	  if ! cp $(CLIP_COUNT_RTL) $(CLIP_COUNT_SBY) $$work/src/ || \
	     ! patch --no-backup-if-mismatch -s -d $$work/src -p1 < tests/cases/clip_count_$$name.patch; then \
	    echo "FAIL case clip_count_$$name: no patched copy"; failed=$$((failed + 1)); continue; fi; \
	  for task in pdr kind; do \
	    log=$$work/$$task.log; \
	    (cd $$work/src && sby -f -d ../$$task clip_count.sby $$task) > $$log 2>&1; status=$$?; \
	    grep -E "summary: |DONE" $$log; \
	    asserts=$$(sed -n 's/.*summary: .*failed assertion [^ ]*properties\.\([a-z_]*\) at .* step \([0-9]*\)$$/\1/p' $$log | sort -u); \
	    steps=$$(sed -n 's/.*summary: .*failed assertion .* step \([0-9]*\)$$/\1/p' $$log | sort -u); \
	    unexpected=$$(for assert in $$asserts; do case "$$expect" in *" $$assert "*) ;; *) echo $$assert;; esac; done); \
	    if [ $$status -eq 2 ] && grep -q "DONE (FAIL, rc=2)" $$log && [ -n "$$asserts" ] && [ -z "$$unexpected" ]; then \
	      echo "PASS case clip_count_$$name $$task: counterexample at step" $$steps "on" $$asserts; \
	    else echo "FAIL case clip_count_$$name $$task: exit $$status, failed assertions" $${asserts:-none}, \
	      "unexpected" $${unexpected:-none}; failed=$$((failed + 1)); fi; \
	  done; \
	done; test $$failed -eq 0
