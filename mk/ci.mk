# What CI runs on every landing. The steps run side by side, each runs to its end, and CI
# fails if any of them failed.
.PHONY: ci ci-steps ci-function ci-mutants ci-bench-coverage ci-model ci-slice ci-early ci-early-top

# THREADS
# CI has 15 cores. The slice's flow, its checks and the top's synthesis are mostly
# single-threaded and bound the run, so the mutants take the largest share. The counts
# below never add up to more than 15 at one time.
CI_STEPS := 4
CI_MUTANT_JOBS := 6
CI_BENCH_JOBS := 3
CI_FLOW_THREADS := 3
CI_EARLY_JOBS := 3

ci:
	$(MAKE) --no-print-directory -k -j $(CI_STEPS) --output-sync=target ci-steps \
	  SLICE_THREADS=$(CI_FLOW_THREADS) TOP_THREADS=$(CI_FLOW_THREADS) SIGNOFF_JOBS=$(CI_EARLY_JOBS) \
	  MODEL_THREADS=1
	@echo "CI PASS"

ci-steps: ci-function ci-model ci-slice ci-early

# FUNCTION
ci-function: ci-mutants ci-bench-coverage

ci-mutants:
	$(MAKE) --no-print-directory mutants SIGNOFF_JOBS=$(CI_MUTANT_JOBS)

ci-bench-coverage:
	@status=0; \
	for target in bench-slice bench-top bench-eco coverage-top coverage-slice; do \
	  $(MAKE) --no-print-directory $$target SIGNOFF_JOBS=$(CI_BENCH_JOBS) COVERAGE_JOBS=$(CI_BENCH_JOBS) \
	  || status=1; \
	done; \
	exit $$status

# MODEL
ci-model: model-sample

# SLICE AND EARLY SIGN-OFF
ci-slice: slice-ci

ci-early: early-slice ci-early-top

# The top's synthesis reads the placed slice's timing views, which slice-place writes.
ci-early-top: slice-place
	$(MAKE) --no-print-directory early-top
