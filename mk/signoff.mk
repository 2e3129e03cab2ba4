# Sign-off runs. Each partial run gets its own output folder, since a run empties it.
SIGNOFF_JOBS ?= 8

.PHONY: bench bench-slice bench-top bench-eco mutants mutants-top mutants-eco early-slice early-top \
  early-eco signoff

bench: bench-slice bench-top bench-eco

bench-slice:
	signoff run signoff/vlsu_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_slice

bench-top:
	signoff run signoff/vlsu.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_top

# The ECO's patched copy of the RTL and the bench
bench-eco: eco-source
	signoff run signoff/vlsu_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_eco

# The patched bench must fail on release 1.1's round-robin arbiter, by its own measure of
# the refusals and not by an assertion, since that arbiter has none on the wait.
ECO_ROUND_ROBIN := build/eco/src_round_robin
.PHONY: bench-eco-fails
bench-eco-fails: eco-source
	rm -rf $(ECO_ROUND_ROBIN) && cp -r build/eco/src $(ECO_ROUND_ROBIN)
	cp rtl/vlsu_arbiter.sv $(ECO_ROUND_ROBIN)/rtl/vlsu_arbiter.sv
	sed -i 's|"build/eco/src/|"$(ECO_ROUND_ROBIN)/|' $(ECO_ROUND_ROBIN)/design.json
	@if signoff run signoff/vlsu_eco.toml -D source=$(ECO_ROUND_ROBIN) --only design,bench -j $(SIGNOFF_JOBS) \
	  --out build/signoff/bench_eco_fails > build/signoff/bench_eco_fails.log 2>&1; then \
	  echo "bench-eco-fails: the patched bench passed release 1.1's arbiter"; exit 1; fi
	@grep -h "refused [0-9]* times in a row, the bound is 7" build/signoff/bench_eco_fails/bench/*.log | head -1 \
	  || { echo "bench-eco-fails: the bench failed, but not on its measure of the wait"; exit 1; }
	@grep -h "^FIGURE max_refusals" build/signoff/bench_eco_fails/bench/*.log

# The mutants of the top's bench on release 1.1's RTL, and on the ECO's patched copy, whose
# arbiter is release 1.2's. The slice's modules are drawn in both, since the top holds them.
mutants: mutants-top mutants-eco

mutants-top:
	signoff run signoff/vlsu.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants_top

mutants-eco: eco-source
	signoff run signoff/vlsu_eco.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants_eco

# The whole sign-off from the committed files. Release 1.2 is an ECO on the routed top of
# release 1.1: the slice to its GDS and views, then its sign-off beside the top's build,
# the release 1.1 top to its GDS with the feed points checked against its floorplan, the
# ECO on it, the ECO top's sign-off, and the project's own checks, the netlist runs and the
# hand-off views on the ECO top. Every step runs, and the target fails if one of them
# failed. Both sign-off runs write runs/signoff.csv, which make release-check then holds
# the release runs to.
SIGNOFF_FLAGS ?= --record
SIGNOFF_SLICE_JOBS ?= 4

# The own checks, the netlist runs and the views read the ECO top
ECO_CHECK_VARS = FLAT_TOP_DIR=$(BUILD)/signoff/vlsu_eco TARGET_BENCH_REPORT=$(BUILD)/signoff/vlsu_eco/report.json \
  TOP_NETLIST=$(ECO_FINAL)/vlsu.v TOP_SCAN_RECORD=$(ECO_REPORTS)/scan_chains.rpt \
  VIEWS_ODB_vlsu=$(ECO_FINAL)/vlsu.odb VIEWS_GDS_vlsu=$(ECO_FINAL)/vlsu.gds VIEWS_SIGNOFF_vlsu=$(BUILD)/signoff/vlsu_eco

signoff:
	@status=0; mkdir -p $(BUILD)/signoff; \
	$(MAKE) --no-print-directory slice-final || status=1; \
	signoff run signoff/vlsu_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_SLICE_JOBS) > $(BUILD)/signoff/slice.log 2>&1 & \
	slice_run=$$!; \
	$(MAKE) --no-print-directory top-gds || status=1; \
	$(MAKE) --no-print-directory top-power-check || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	wait $$slice_run || status=1; tail -3 $(BUILD)/signoff/slice.log; \
	signoff run signoff/vlsu_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(BUILD)/signoff/eco.log 2>&1 || status=1; \
	tail -3 $(BUILD)/signoff/eco.log; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory gatesim $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory views $(ECO_CHECK_VARS) || status=1; \
	exit $$status

# The release bars on the slice and the ECO top, on the built design and the committed record.
.PHONY: release-check
release-check:
	@status=0; \
	signoff run signoff/vlsu_slice.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_slice || status=1; \
	signoff run signoff/vlsu_eco.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_eco || status=1; \
	exit $$status

# Constraints and taps before routing: the slice on its placed database, the top on its
# synthesized netlist, since CI does not place the top.
early-slice: slice-place
	signoff run signoff/vlsu_slice.toml --early build/slice/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early_slice

early-top: top-synth
	signoff run signoff/vlsu.toml --early build/top/results/asap7/vlsu/base/1_2_yosys.v -j $(SIGNOFF_JOBS) --out build/signoff/early_top

# The ECO's patched top, synthesized as the top is
early-eco: eco-synth
	signoff run signoff/vlsu_eco.toml --early $(ECO_NETLIST) -j $(SIGNOFF_JOBS) --out build/signoff/early_eco
