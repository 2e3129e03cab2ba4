# FLAT TIMING AND TARGETS
OWN_WORK := $(BUILD)/own
OWN_THREADS := 2
OWN_OPENROAD = openroad -no_init -threads $(OWN_THREADS) -exit

# INPUTS
# Sign-off's final data by default. The placed runs serve through flat-timing-placed.
FLAT_SLICE_DIR ?= $(BUILD)/signoff/vlsu_slice
FLAT_TOP_DIR ?= $(BUILD)/signoff/vlsu
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_DIR)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/layout/final.v
FLAT_SLICE_SPEF_SS ?= $(FLAT_SLICE_DIR)/parasitics/SS.spef
FLAT_SLICE_SPEF_FF ?= $(FLAT_SLICE_DIR)/parasitics/FF.spef
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_DIR)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_DIR)/parasitics/FF.spef
FLAT_SDC_func ?= $(ROOT)/constraints/vlsu_func.sdc
FLAT_SDC_shift ?= $(ROOT)/constraints/vlsu_shift.sdc
FLAT_MACRO_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
FLAT_CLOCKS ?= propagated
FLAT_OUT ?= $(OWN_WORK)/flat

TARGET_SLICE_ODB ?= $(FLAT_SLICE_DIR)/layout/final.odb
TARGET_TOP_ODB ?= $(FLAT_TOP_DIR)/layout/final.odb
TARGET_BENCH_REPORT ?= $(BUILD)/signoff/vlsu/report.json
TARGET_UTILIZATION ?= 52
TARGET_UTILIZATION_TOLERANCE ?= 1
TARGET_CHANNEL_LIMIT ?= 12
TARGET_SLVT_LIMIT ?= 35
TARGET_LATENCY_LIMIT ?= 11

PLACED_SLICE_ODB ?= $(BUILD)/slice/3_place.odb
PLACED_TOP_ODB ?= $(BUILD)/top/results/asap7/vlsu/base/3_3_place.odb
PLACED_SLICE_LIB ?= $(BUILD)/slice/abstract/vlsu_slice_slow.lib
PLACED_DIR := $(OWN_WORK)/placed

# One sta session for each mode and corner, $(call flat_run,MODE,CORNER,SDC,TOP SPEF,SLICE SPEF),
# with shell words as arguments.
flat_run = mkdir -p $(FLAT_OUT)/$(1)_$(2) && cd $(ROOT) && /usr/bin/time -f "%e s" -o $(FLAT_OUT)/$(1)_$(2)/time.txt \
  env FLAT_CORNER=$(2) FLAT_MODE=$(1) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SDC=$(3) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(4) FLAT_SLICE_SPEF=$(5) FLAT_MACRO_LIB=$(FLAT_MACRO_LIB) FLAT_OUT=$(FLAT_OUT)/$(1)_$(2) \
  sta -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$(1)_$(2)/log.txt 2>&1

.PHONY: flat-timing flat-budgets flat-timing-placed flat-export-placed targets target-utilization target-channels \
  target-slvt target-latency target-clock own-checks own-checks-fails

# FLAT TIMING
# The four sessions run side by side; every one runs, and the target fails if one of them
# failed.
flat-timing:
	@status=0; pids=""; \
	for run in "func SS" "func FF" "shift SS" "shift FF"; do \
	  set -- $$run; \
	  sdc=$(FLAT_SDC_func); [ $$1 = func ] || sdc=$(FLAT_SDC_shift); \
	  top=$(FLAT_TOP_SPEF_SS); slice=$(FLAT_SLICE_SPEF_SS); \
	  [ $$2 = SS ] || { top=$(FLAT_TOP_SPEF_FF); slice=$(FLAT_SLICE_SPEF_FF); }; \
	  ( $(call flat_run,$$1,$$2,$$sdc,$$top,$$slice) ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in func_SS func_FF shift_SS shift_FF; do \
	  grep -a -E "^(PASS|FAIL|FLAT|port group)|^  " $(FLAT_OUT)/$$run/log.txt | sed "s/^/$$run: /"; \
	  echo "$$run: $$(tail -1 $(FLAT_OUT)/$$run/time.txt 2>/dev/null)"; \
	done; \
	exit $$status

# The placed databases, written out as sign-off writes its final data, and timed with ideal
# clocks since neither level has a clock tree yet.
flat-export-placed:
	@mkdir -p $(OWN_WORK)/log
	cd $(ROOT) && EXPORT_ODB=$(PLACED_SLICE_ODB) EXPORT_DIR=$(PLACED_DIR)/vlsu_slice EXPORT_MACRO_LIBS=$(FLAT_MACRO_LIB) \
	  $(OWN_OPENROAD) scripts/flat_export.tcl > $(OWN_WORK)/log/export_slice.log 2>&1 \
	  || { tail -20 $(OWN_WORK)/log/export_slice.log; exit 1; }
	cd $(ROOT) && EXPORT_ODB=$(PLACED_TOP_ODB) EXPORT_DIR=$(PLACED_DIR)/vlsu EXPORT_MACRO_LIBS=$(PLACED_SLICE_LIB) \
	  $(OWN_OPENROAD) scripts/flat_export.tcl > $(OWN_WORK)/log/export_top.log 2>&1 \
	  || { tail -20 $(OWN_WORK)/log/export_top.log; exit 1; }

# The budget table's figures, and the per-port table with the columns before the rebudget.
flat-budgets:
	cd $(ROOT) && python3 scripts/flat_budgets.py --before runs/budget_before --after $(FLAT_OUT) \
	  --rst doc/budget_ports.rst

flat-timing-placed: flat-export-placed
	$(MAKE) --no-print-directory flat-timing FLAT_SLICE_DIR=$(PLACED_DIR)/vlsu_slice FLAT_TOP_DIR=$(PLACED_DIR)/vlsu \
	  FLAT_CLOCKS=ideal FLAT_OUT=$(OWN_WORK)/flat_placed

# TARGETS
target-utilization:
	cd $(ROOT) && TARGET_ODB=$(TARGET_SLICE_ODB) TARGET_UTILIZATION=$(TARGET_UTILIZATION) \
	  TARGET_UTILIZATION_TOLERANCE=$(TARGET_UTILIZATION_TOLERANCE) $(OWN_OPENROAD) scripts/target_utilization.tcl \
	  2>&1 | grep -a -E "^(PASS|FAIL)"; exit $${PIPESTATUS[0]}

target-channels:
	cd $(ROOT) && TARGET_ODB=$(TARGET_TOP_ODB) TARGET_CHANNEL_LIMIT=$(TARGET_CHANNEL_LIMIT) \
	  $(OWN_OPENROAD) scripts/target_channels.tcl 2>&1 | grep -a -E "^(PASS|FAIL|  )"; exit $${PIPESTATUS[0]}

target-slvt:
	cd $(ROOT) && python3 scripts/targets.py slvt --slice $(FLAT_SLICE_NETLIST) --top $(FLAT_TOP_NETLIST) \
	  --limit $(TARGET_SLVT_LIMIT)

target-latency:
	cd $(ROOT) && python3 scripts/targets.py latency --report $(TARGET_BENCH_REPORT) --limit $(TARGET_LATENCY_LIMIT)

target-clock:
	cd $(ROOT) && python3 scripts/targets.py clock --flat $(FLAT_OUT) --spec doc/spec.rst

# Every target runs; the target fails if one of them failed.
targets:
	@status=0; \
	for target in utilization channels slvt latency clock; do \
	  $(MAKE) --no-print-directory target-$$target || status=1; \
	done; \
	exit $$status

own-checks:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	exit $$status

# DAMAGED INPUTS
# Each check must fail its damaged input on the item that the damage breaks. The flat
# cases run at FF in the mode func; the clock case needs the output of flat-timing.
OWN_DAMAGE := $(OWN_WORK)/damaged
comma := ,
OWN_FAST_SDC := $(ROOT)/constraints/vlsu_func.sdc

# $(call expect_fail,NAME,COMMAND,PATTERN,FILE): the command must fail, and FILE (its log
# by default) must match the pattern.
define expect_fail
	@mkdir -p $(OWN_DAMAGE)/log
	@log=$(OWN_DAMAGE)/log/$(1).log; \
	if ( $(2) ) > $$log 2>&1; then \
	  echo "own-checks-fails: $(1) passed"; exit 1; \
	fi; \
	found=$$(grep -a -E "$(strip $(3))" $(or $(strip $(4)),$$log) | head -1 | cut -c1-160); \
	if [ -z "$$found" ]; then \
	  echo "own-checks-fails: $(1) failed, but not on '$(strip $(3))'"; tail -5 $$log; exit 1; \
	fi; \
	echo "$(1) fails: $$found"
endef

flat_damage_run = cd $(ROOT) && env FLAT_CORNER=FF FLAT_MODE=func FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SDC=$(1) \
  FLAT_TOP_NETLIST=$(2) FLAT_SLICE_NETLIST=$(3) FLAT_TOP_SPEF=$(4) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_FF) \
  FLAT_MACRO_LIB=$(FLAT_MACRO_LIB) FLAT_OUT=$(OWN_DAMAGE)/$(5) \
  sta -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl

own-checks-fails:
	@mkdir -p $(OWN_DAMAGE)/log
	cd $(ROOT) && tests/cases/flat_damage.sh $(OWN_FAST_SDC) $(FLAT_TOP_SPEF_FF) $(FLAT_TOP_NETLIST) $(OWN_DAMAGE)
	cd $(ROOT) && python3 tests/cases/target_damage.py $(FLAT_SLICE_NETLIST) $(TARGET_BENCH_REPORT) $(FLAT_OUT) $(OWN_DAMAGE)
	cd $(ROOT) && DAMAGE_KIND=utilization DAMAGE_IN=$(TARGET_SLICE_ODB) DAMAGE_OUT=$(OWN_DAMAGE)/utilization.odb \
	  $(OWN_OPENROAD) tests/cases/target_damage.tcl > $(OWN_DAMAGE)/log/damage_utilization.log 2>&1
	cd $(ROOT) && DAMAGE_KIND=channels DAMAGE_IN=$(TARGET_TOP_ODB) DAMAGE_OUT=$(OWN_DAMAGE)/channels.odb \
	  $(OWN_OPENROAD) tests/cases/target_damage.tcl > $(OWN_DAMAGE)/log/damage_channels.log 2>&1
	cd $(ROOT) && tests/cases/flat_risks_damage.sh $(OWN_FAST_SDC) $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) \
	  $(FLAT_TOP_SPEF_FF) $(FLAT_SLICE_SPEF_FF) $(FLAT_MACRO_LIB) $(OWN_DAMAGE)/risks
	$(call expect_fail,flat_missing_file,\
	  $(call flat_damage_run,$(OWN_FAST_SDC),$(FLAT_TOP_NETLIST),$(OWN_DAMAGE)/missing.v,$(FLAT_TOP_SPEF_FF),missing),\
	  ^FAIL inputs: .*missing.v is missing)
	$(call expect_fail,flat_unlinked,\
	  $(call flat_damage_run,$(OWN_FAST_SDC),$(OWN_DAMAGE)/unlinked.v,$(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF_FF),unlinked),\
	  ^FAIL link: .*BUFx2_ASAP7_75t_Q)
	$(call expect_fail,flat_short_period,\
	  $(call flat_damage_run,$(OWN_DAMAGE)/short_period.sdc,$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF_FF),short_period),\
	  ^FAIL setup: WNS .* at FF)
	$(call expect_fail,flat_slice3_unannotated,\
	  $(call flat_damage_run,$(OWN_FAST_SDC),$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(OWN_DAMAGE)/slice3_renamed.spef,slice3_renamed),\
	  : .*u_slice3/,$(OWN_DAMAGE)/slice3_renamed/annotation_misses.txt)
	$(call expect_fail,target_utilization,\
	  cd $(ROOT) && TARGET_ODB=$(OWN_DAMAGE)/utilization.odb TARGET_UTILIZATION=$(TARGET_UTILIZATION) \
	  TARGET_UTILIZATION_TOLERANCE=$(TARGET_UTILIZATION_TOLERANCE) $(OWN_OPENROAD) scripts/target_utilization.tcl,\
	  ^FAIL slice utilization: [0-9.]+%)
	$(call expect_fail,target_channels,\
	  cd $(ROOT) && TARGET_ODB=$(OWN_DAMAGE)/channels.odb TARGET_CHANNEL_LIMIT=$(TARGET_CHANNEL_LIMIT) \
	  $(OWN_OPENROAD) scripts/target_channels.tcl,\
	  ^FAIL channels: .*u_slice0 to u_slice1 14.32 um)
	$(call expect_fail,target_slvt,\
	  cd $(ROOT) && python3 scripts/targets.py slvt --slice $(OWN_DAMAGE)/all_slvt.v --top $(FLAT_TOP_NETLIST),\
	  ^FAIL SLVT share$(comma) slice:)
	$(call expect_fail,target_latency_slow,\
	  cd $(ROOT) && python3 scripts/targets.py latency --report $(OWN_DAMAGE)/slow_latency.json,\
	  ^FAIL load latency: 12 cycles)
	$(call expect_fail,target_latency_absent,\
	  cd $(ROOT) && python3 scripts/targets.py latency --report $(OWN_DAMAGE)/no_latency.json,\
	  ^FAIL latency: .*no figure bench_load_latency)
	$(call expect_fail,target_clock,\
	  cd $(ROOT) && python3 scripts/targets.py clock --flat $(OWN_DAMAGE)/flat --spec doc/spec.rst,\
	  ^FAIL clock: .*unparsed line)
