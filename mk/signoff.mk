# Sign-off runs. Each partial run gets its own output folder, since a run empties it.
SIGNOFF_JOBS ?= 8

.PHONY: bench bench-slice bench-top mutants early-slice early-top signoff

bench: bench-slice bench-top

bench-slice:
	signoff run signoff/vlsu_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_slice

bench-top:
	signoff run signoff/vlsu.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_top

mutants:
	signoff run signoff/vlsu.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants_top

# The whole sign-off from the committed files: the slice to its GDS and views, then its
# sign-off beside the top's build, the top to its GDS with the feed points checked against
# its floorplan, the top's sign-off, and the project's own checks, the netlist runs and the
# hand-off views. Every step runs, and the target fails if one of them failed. Both runs
# write runs/signoff.csv, which make release-check then holds the release runs to.
SIGNOFF_FLAGS ?= --record
SIGNOFF_SLICE_JOBS ?= 4

signoff:
	@status=0; mkdir -p $(BUILD)/signoff; \
	$(MAKE) --no-print-directory slice-final || status=1; \
	signoff run signoff/vlsu_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_SLICE_JOBS) > $(BUILD)/signoff/slice.log 2>&1 & \
	slice_run=$$!; \
	$(MAKE) --no-print-directory top-gds || status=1; \
	$(MAKE) --no-print-directory top-power-check || status=1; \
	wait $$slice_run || status=1; tail -3 $(BUILD)/signoff/slice.log; \
	signoff run signoff/vlsu.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(BUILD)/signoff/top.log 2>&1 || status=1; \
	tail -3 $(BUILD)/signoff/top.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory gatesim || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# The release bars at both levels, on the built design and the committed record.
.PHONY: release-check
release-check:
	@status=0; \
	signoff run signoff/vlsu_slice.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_slice || status=1; \
	signoff run signoff/vlsu.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_top || status=1; \
	exit $$status

# Constraints and taps before routing: the slice on its placed database, the top on its
# synthesized netlist, since CI does not place the top.
early-slice: slice-place
	signoff run signoff/vlsu_slice.toml --early build/slice/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early_slice

early-top: top-synth
	signoff run signoff/vlsu.toml --early build/top/results/asap7/vlsu/base/1_2_yosys.v -j $(SIGNOFF_JOBS) --out build/signoff/early_top
