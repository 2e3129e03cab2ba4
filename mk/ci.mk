# What CI runs on every landing. The steps run side by side, each runs to its end, and CI
# fails if any of them failed. The bench, coverage and the early sign-off run on release
# 1.1's configuration (signoff/vlsu.toml), on the ECO's (signoff/vlsu_eco.toml, the
# patched copy whose arbiter is release 1.2's) and on the slice's; the mutants run on the
# first two, whose draws take in the slice's modules.
.PHONY: ci ci-steps ci-function ci-mutants-top ci-mutants-eco ci-bench-coverage ci-model \
  ci-slice ci-early ci-early-top ci-early-eco

# THREADS
# CI has 15 cores. The mutant runs bound the run, so they take the largest share. At most
# five steps run at once: the two mutant runs (5 jobs each), the bench and coverage (3
# jobs), and the model's sample or the slice's flow and checks (3 threads); the early
# runs (3 jobs each) take a step's place as it ends. In the dry run of the commit that
# set these counts the load average stayed under 13.5 and CI took 655 s, bound by the
# ECO copy's mutants (626 s).
CI_STEPS := 5
CI_MUTANT_JOBS := 5
CI_BENCH_JOBS := 3
CI_FLOW_THREADS := 3
CI_EARLY_JOBS := 3

# The ECO's patched copy is written once, before the steps that read it run side by side.
ci:
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory -k -j $(CI_STEPS) --output-sync=target ci-steps \
	  SLICE_THREADS=$(CI_FLOW_THREADS) TOP_THREADS=$(CI_FLOW_THREADS) SIGNOFF_JOBS=$(CI_EARLY_JOBS) \
	  MODEL_THREADS=1
	@echo "CI PASS"

ci-steps: ci-function ci-model ci-slice ci-early

# FUNCTION
ci-function: ci-mutants-top ci-mutants-eco ci-bench-coverage

ci-mutants-top:
	$(MAKE) --no-print-directory mutants-top SIGNOFF_JOBS=$(CI_MUTANT_JOBS)

ci-mutants-eco:
	$(MAKE) --no-print-directory mutants-eco SIGNOFF_JOBS=$(CI_MUTANT_JOBS)

ci-bench-coverage:
	@status=0; \
	for target in bench-slice bench-top bench-eco coverage-top coverage-slice coverage-eco \
	  arbiter-mutant-proof arbiter-mutant-proof-fails; do \
	  $(MAKE) --no-print-directory $$target SIGNOFF_JOBS=$(CI_BENCH_JOBS) COVERAGE_JOBS=$(CI_BENCH_JOBS) \
	  || status=1; \
	done; \
	exit $$status

# MODEL
ci-model: model-sample

# SLICE AND EARLY SIGN-OFF
ci-slice: slice-ci

ci-early: early-slice ci-early-top ci-early-eco

# The tops' synthesis reads the placed slice's timing views, which slice-place writes.
ci-early-top: slice-place
	$(MAKE) --no-print-directory early-top

ci-early-eco: slice-place
	$(MAKE) --no-print-directory early-eco
