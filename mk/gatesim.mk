# NETLIST SIMULATION
GATESIM_WORK := $(BUILD)/gatesim
GATESIM_RUN ?= final
GATESIM_DIR = $(GATESIM_WORK)/$(GATESIM_RUN)
GATESIM_THREADS := 2

SLICE_NETLIST ?= $(BUILD)/slice/final/vlsu_slice.v
TOP_NETLIST ?= $(BUILD)/top/final/vlsu.v
# The slice's chains are reordered after its clock tree, so the final netlist follows the
# second order file and the placed one the first.
SLICE_SCAN_RECORD ?= $(BUILD)/slice/scan_chains_cts.txt
TOP_SCAN_RECORD ?= $(BUILD)/top/reports/asap7/vlsu/base/top_scan_chains.rpt

GATESIM_CELLS := $(GATESIM_WORK)/cells.v
GATESIM_MODELS := $(GATESIM_CELLS) $(ROOT)/sim/fakeram_256x64.v

$(GATESIM_CELLS): $(ROOT)/sim/cell_library.py
	python3 $< $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# $(call gatesim_sim,FOLDER,BENCH,BENCH FILES,NETLISTS,PLUSARGS) builds and runs one bench
# in Icarus Verilog. A missing netlist stops the build, and so the check.
define gatesim_sim
iverilog -g2012 -o $(1)/$(2).vvp -s $(2) $(3) $(GATESIM_MODELS) $(4) > $(1)/$(2)_build.log 2>&1 \
  || { echo "$(2): the build failed"; tail -5 $(1)/$(2)_build.log; exit 1; }; \
start=$$(date +%s); \
vvp -n $(1)/$(2).vvp $(5) > $(1)/$(2).log 2>&1; \
echo "$(2): $$(( $$(date +%s) - start )) s"
endef

# $(call gatesim_shift,FOLDER,TOP,BENCH,NETLISTS,RECORDS) traces the chains in the netlist,
# then shifts through them. Both must pass.
define gatesim_shift
@mkdir -p $(1)
@status=0; \
rm -f $(1)/chains.txt $(1)/chains.hex; \
python3 $(ROOT)/sim/scan_chains.py --cells $(GATESIM_MODELS) --netlist $(4) --top $(2) $(5) \
  --table $(1)/chains.txt --expect $(1)/chains.hex > $(1)/trace.log 2>&1 || status=1; \
grep -h "FAIL\|PASS" $(1)/trace.log || tail -3 $(1)/trace.log; \
test -s $(1)/chains.hex || { echo "$(2): no chain table"; exit 1; }; \
$(call gatesim_sim,$(1),$(3),$(ROOT)/sim/$(3).sv $(ROOT)/sim/scan_checker.sv,$(4),+expect=$(1)/chains.hex); \
grep -h "FAIL\|PASS" $(1)/$(3).log || tail -3 $(1)/$(3).log; \
grep -q "^SHIFT PASS" $(1)/$(3).log && ! grep -q "FAIL" $(1)/$(3).log || status=1; \
exit $$status
endef

define gatesim_fourstate
@mkdir -p $(1)
@$(call gatesim_sim,$(1),$(2),$(ROOT)/sim/$(2).sv,$(3)); \
grep -h "FAIL\|PASS\|flush low\|delivered" $(1)/$(2).log || tail -3 $(1)/$(2).log; \
grep -q "^FOURSTATE PASS" $(1)/$(2).log && ! grep -q "FAIL" $(1)/$(2).log
endef

SLICE_RECORDS = --slice-record $(SLICE_SCAN_RECORD)
TOP_RECORDS = --slice-record $(SLICE_SCAN_RECORD) --top-record $(TOP_SCAN_RECORD)

# CHECKS
.PHONY: gatesim gatesim-placed gatesim-fails gatesim-placed-fails gatesim-netlists \
  gatesim-slice-shift gatesim-top-shift gatesim-slice-fourstate gatesim-top-fourstate

gatesim-slice-shift: $(GATESIM_CELLS)
	$(call gatesim_shift,$(GATESIM_DIR)/slice_shift,vlsu_slice,slice_shift_tb,$(SLICE_NETLIST),$(SLICE_RECORDS))

gatesim-top-shift: $(GATESIM_CELLS)
	$(call gatesim_shift,$(GATESIM_DIR)/top_shift,vlsu,top_shift_tb,\
	  $(TOP_NETLIST) $(SLICE_NETLIST),$(TOP_RECORDS))

gatesim-slice-fourstate: $(GATESIM_CELLS)
	$(call gatesim_fourstate,$(GATESIM_DIR)/slice_fourstate,slice_reset_tb,$(SLICE_NETLIST))

gatesim-top-fourstate: $(GATESIM_CELLS)
	$(call gatesim_fourstate,$(GATESIM_DIR)/top_fourstate,top_reset_tb,$(TOP_NETLIST) $(SLICE_NETLIST))

# Every check runs, and the target fails if any of them failed.
GATESIM_CHECKS := gatesim-top-shift gatesim-top-fourstate gatesim-slice-shift gatesim-slice-fourstate

gatesim: $(GATESIM_CELLS)
	@mkdir -p $(GATESIM_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(GATESIM_THREADS) --output-sync=target \
	  $(GATESIM_CHECKS) > $(GATESIM_DIR)/gatesim.log 2>&1; status=$$?; \
	cat $(GATESIM_DIR)/gatesim.log; \
	echo "gatesim on $(SLICE_NETLIST) and $(TOP_NETLIST): $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "GATESIM FAIL"; exit 1; fi; echo "GATESIM PASS"

# The netlists of the placed databases, until the routed flow writes the final ones
PLACED_SLICE_ODB ?= $(BUILD)/slice/3_place.odb
PLACED_TOP_ODB ?= $(BUILD)/top/results/asap7/vlsu/base/3_3_place.odb

gatesim-netlists:
	@mkdir -p $(GATESIM_WORK)/placed
	cd $(ROOT) && NETLIST_ODB=$(PLACED_SLICE_ODB) NETLIST_OUT=$(GATESIM_WORK)/placed/vlsu_slice.v \
	  openroad -no_init -threads 1 -exit sim/write_netlist.tcl > $(GATESIM_WORK)/placed/slice_netlist.log 2>&1
	cd $(ROOT) && NETLIST_ODB=$(PLACED_TOP_ODB) NETLIST_OUT=$(GATESIM_WORK)/placed/vlsu.v \
	  openroad -no_init -threads 1 -exit sim/write_netlist.tcl > $(GATESIM_WORK)/placed/top_netlist.log 2>&1

GATESIM_PLACED = GATESIM_RUN=placed SLICE_NETLIST=$(GATESIM_WORK)/placed/vlsu_slice.v \
  TOP_NETLIST=$(GATESIM_WORK)/placed/vlsu.v SLICE_SCAN_RECORD=$(BUILD)/slice/scan_chains.txt

gatesim-placed: gatesim-netlists
	$(MAKE) --no-print-directory gatesim $(GATESIM_PLACED)

gatesim-placed-fails: gatesim-netlists
	$(MAKE) --no-print-directory gatesim-fails $(GATESIM_PLACED)

# DAMAGED INPUTS
# Each damaged netlist must fail its check with the expected messages: a slice chain one
# flop short, a top chain broken, and a control flop without reset at each level.
GATESIM_DAMAGE = $(GATESIM_WORK)/$(GATESIM_RUN)_damaged

gatesim-fails: $(GATESIM_CELLS)
	@mkdir -p $(GATESIM_DAMAGE)
	python3 $(ROOT)/tests/cases/scan_damage.py --cells $(GATESIM_MODELS) --netlist $(SLICE_NETLIST) \
	  --top vlsu_slice --chain 2 --position 400 --mode short --output $(GATESIM_DAMAGE)/slice_short.v
	python3 $(ROOT)/tests/cases/scan_damage.py --cells $(GATESIM_MODELS) --netlist $(TOP_NETLIST) \
	  $(SLICE_NETLIST) --top vlsu --chain 49 --position 300 --mode break --output $(GATESIM_DAMAGE)/top_break.v
	python3 $(ROOT)/tests/cases/scan_damage.py --cells $(GATESIM_MODELS) --netlist $(TOP_NETLIST) \
	  $(SLICE_NETLIST) --top vlsu --chain 50 --position 10 --mode stray --output $(GATESIM_DAMAGE)/top_stray.v
	python3 $(ROOT)/tests/cases/gate_reset_damage.py --cells $(GATESIM_MODELS) --netlist $(SLICE_NETLIST) \
	  --top vlsu_slice --port lane_ld_valid --output $(GATESIM_DAMAGE)/slice_reset.v
	python3 $(ROOT)/tests/cases/gate_reset_damage.py --cells $(GATESIM_MODELS) --netlist $(TOP_NETLIST) \
	  $(SLICE_NETLIST) --top vlsu --port cmd_ready --output $(GATESIM_DAMAGE)/top_reset.v
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(GATESIM_THREADS) --output-sync=target gatesim-damaged-slice-shift \
	  gatesim-damaged-top-shift gatesim-damaged-top-stray gatesim-damaged-slice-fourstate \
	  gatesim-damaged-top-fourstate || status=1; \
	exit $$status

# $(call gatesim_expect_fail,TARGET,SETTINGS,LOGS,MESSAGES[,LOG NAME]) runs a check that
# must fail, and whose logs must name the damage with every message, a regular expression
# each. Two damages of one check need log names of their own.
define gatesim_expect_fail
	@if $(MAKE) --no-print-directory $(1) $(2) > $(GATESIM_DAMAGE)/$(or $(5),$(1)).log 2>&1; then \
	  echo "gatesim-fails: $(1) passed a damaged netlist"; exit 1; fi
	@grep -h "FAIL" $(GATESIM_DAMAGE)/$(or $(5),$(1)).log | head -5
	@for message in $(4); do \
	  grep -q "$$message" $(3) || { echo "gatesim-fails: $(1) missed the damage: $$message"; exit 1; }; \
	done
endef

.PHONY: gatesim-damaged-slice-shift gatesim-damaged-top-shift gatesim-damaged-top-stray \
  gatesim-damaged-slice-fourstate gatesim-damaged-top-fourstate

DAMAGED_SHORT = GATESIM_RUN=$(GATESIM_RUN)_damaged/short SLICE_NETLIST=$(GATESIM_DAMAGE)/slice_short.v
DAMAGED_BREAK = GATESIM_RUN=$(GATESIM_RUN)_damaged/break TOP_NETLIST=$(GATESIM_DAMAGE)/top_break.v
DAMAGED_STRAY = GATESIM_RUN=$(GATESIM_RUN)_damaged/stray TOP_NETLIST=$(GATESIM_DAMAGE)/top_stray.v
DAMAGED_SLICE_RESET = GATESIM_RUN=$(GATESIM_RUN)_damaged/reset SLICE_NETLIST=$(GATESIM_DAMAGE)/slice_reset.v
DAMAGED_TOP_RESET = GATESIM_RUN=$(GATESIM_RUN)_damaged/reset TOP_NETLIST=$(GATESIM_DAMAGE)/top_reset.v

gatesim-damaged-slice-shift:
	$(call gatesim_expect_fail,gatesim-slice-shift,$(DAMAGED_SHORT),$(GATESIM_DAMAGE)/short/slice_shift/*.log,\
	  "FAIL chain 2: 804 flops" "FAIL chain 2: shifts through 804 stages")

gatesim-damaged-top-shift:
	$(call gatesim_expect_fail,gatesim-top-shift,$(DAMAGED_BREAK),$(GATESIM_DAMAGE)/break/top_shift/*.log,\
	  "FAIL chain 49: breaks after" "FAIL chain 49: no length")

# A scan input that reaches a flop's data pin has a mission path, which the mission SDC's
# false path on the scan inputs would hide.
gatesim-damaged-top-stray:
	$(call gatesim_expect_fail,gatesim-top-shift,$(DAMAGED_STRAY),$(GATESIM_DAMAGE)/stray/top_shift/*.log,\
	  "FAIL chain 50: scan_in.50. also reaches",gatesim-top-stray)

gatesim-damaged-slice-fourstate:
	$(call gatesim_expect_fail,gatesim-slice-fourstate,$(DAMAGED_SLICE_RESET),\
	  $(GATESIM_DAMAGE)/reset/slice_fourstate/*.log,"FAIL: lane_ld_valid unknown after edge 1$$")

gatesim-damaged-top-fourstate:
	$(call gatesim_expect_fail,gatesim-top-fourstate,$(DAMAGED_TOP_RESET),\
	  $(GATESIM_DAMAGE)/reset/top_fourstate/*.log,"FAIL: cmd_ready unknown after edge 4$$")
