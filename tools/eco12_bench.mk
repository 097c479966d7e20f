# Bad inputs of release 1.2's testbench checks in the simulator: each patch
# (tests/cases) goes on a copy of the 1.2 sources, and the run named with it
# must end in BENCH FAIL from the testbench itself and print the message that
# the patch's "Message:" line gives.

ECO12_BENCH_CASES = eco12_clip_clear_late:registers:9 eco12_clip_clear_early:registers:9 \
                    eco12_clip_clear_twice:registers:9 eco12_clip_clear_wins:registers:9 \
                    eco12_clip_set_lost:registers:9 eco12_clip_set_late:registers:9 \
                    eco12_clip_not_sticky:registers:9 eco12_clip_read_after_write:registers:9 \
                    eco12_revision_value:registers:9 eco12_revision_slverr:registers:9 \
                    eco12_clip_clear_no_strobe:errors:5 eco12_clip_set_uncorrected:dither:11 \
                    eco12_clip_no_core_reset:reset_core:6 eco12_clip_not_hidden:reset_core:6 \
                    eco12_clip_axil_reset:reset_axil:7 eco12_clip_clear_unanswered:reset_axil:7 \
                    eco12_clip_clear_on_accept:reset_axil:7 eco12_model_set_edge:registers:9 \
                    eco12_model_clear_strobe:errors:5

.PHONY: eco12-bench-cases
eco12-bench-cases: eco12-src
	@failed=0; for item in $(ECO12_BENCH_CASES); do \
	  name=$${item%%:*}; run=$${item#*:}; work=$(SIM_WORK)/cases_eco12/$$name; \
	  message=$$(sed -n 's/^Message: //p' tests/cases/$$name.patch); \
	  if [ -z "$$message" ]; then echo "FAIL case $$name: no Message line"; failed=$$((failed + 1)); continue; fi; \
	  rm -rf $$work; mkdir -p $$work; cp -r $(ECO12_SRC) $$work/src; \
	  if ! patch --no-backup-if-mismatch -s -d $$work/src -p1 < tests/cases/$$name.patch; then \
	    echo "FAIL case $$name: the patch does not apply"; failed=$$((failed + 1)); continue; fi; \
	  if ! $(SIM_ENV) tools/sim/rtl_bench.sh --expect-fail 8 $$work/src $$work/out $$run > $$work/run.log 2>&1; then \
	    echo "FAIL case $$name: $$run did not fail in the testbench, see $$work/run.log"; failed=$$((failed + 1)); \
	  elif ! grep -qF -- "$$message" $$work/out/$${run%%:*}.$${run#*:}.log; then \
	    echo "FAIL case $$name: $$run failed without '$$message', see $$work/out"; failed=$$((failed + 1)); \
	  else echo "PASS case $$name: $$run fails with '$$message'"; fi; \
	done; test $$failed -eq 0
