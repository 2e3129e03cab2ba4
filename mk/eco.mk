# ECO OF RELEASE 1.2
# The patched arbiter goes into the routed top of release 1.1 as an ECO: its logic is
# resynthesized with the rest of the top, and each station's new arbiter cones are copied
# into the routed database.
ECO_WORK := $(BUILD)/eco
ECO_STAMPS := $(ECO_WORK)/stamps
ECO_FLOW_DIR := $(ROOT)/flow/eco
ECO_SOURCE := $(ECO_WORK)/src
ECO_SYNTH := $(ECO_WORK)/synth
ECO_NETLIST := $(ECO_SYNTH)/results/asap7/vlsu/base/1_2_yosys.v
ECO_CONES := $(ECO_WORK)/cones
ECO_REPORTS := $(ECO_WORK)/reports
ECO_FINAL := $(ECO_WORK)/final
ECO_START ?= $(TOP_FINAL)/vlsu.odb
ECO_START_SPEF ?= $(TOP_FINAL)/vlsu.spef
ECO_START_CHAINS ?= $(TOP_WORK)/reports/asap7/vlsu/base/top_scan_chains.rpt
ECO_THREADS := 8

ECO_ORFS = $(TOP_ORFS) WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_THREADS) TOP_RTL=$(ECO_SOURCE)/rtl \
  TOP_FINAL=$(ECO_FINAL) ECO_NETLIST=$(ECO_NETLIST) ECO_CONES=$(ECO_CONES) \
  ECO_REPORTS=$(ECO_REPORTS) ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) \
  ECO_START_CHAINS=$(ECO_START_CHAINS) ECO_FLOW=$(ECO_FLOW_DIR)

eco_run = $(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW_DIR)/$(1).tcl RUN_LOG_NAME_STEM=eco_$(1)

# A stage runs again only when the content of its inputs, the key of the stage before it
# or the thread count changes: $(call eco_stage,NAME,INPUTS,EARLIER KEY,COMMANDS[,NAMES]).
# NAMES, where given, joins the key, so that a renamed or added file counts too.
define eco_stage
	@mkdir -p $(ECO_STAMPS)
	@set -o pipefail; key=$$( { cat $(2) $(3) /dev/null && echo "$(5)"; } | sha256sum | cut -c1-16) || exit 1; \
	key=$$(echo "$$key $(TOP_DONT_USE) threads $(ECO_THREADS)" | sha256sum | cut -c1-16); \
	if [ "$$(cat $(ECO_STAMPS)/$(1).key 2>/dev/null)" = "$$key" ]; then \
	  echo "eco-$(1): inputs unchanged"; \
	else \
	  rm -f $(ECO_STAMPS)/$(1).key && $(4) && echo $$key > $(ECO_STAMPS)/$(1).key; \
	fi
endef

# SOURCES
ECO_SOURCE_NAMES = $(sort $(shell cd $(ROOT) && find rtl tb -type f) $(wildcard $(ROOT)/eco/*.patch))
ECO_SOURCE_INPUTS = $(addprefix $(ROOT)/,$(filter rtl/% tb/%,$(ECO_SOURCE_NAMES))) \
  $(filter %.patch,$(ECO_SOURCE_NAMES)) $(ROOT)/design.json $(ECO_FLOW_DIR)/source.py

.PHONY: eco-source
eco-source:
	$(call eco_stage,source,$(ECO_SOURCE_INPUTS),,\
	  python3 $(ECO_FLOW_DIR)/source.py --root $(ROOT) --out $(ECO_SOURCE),$(notdir $(ECO_SOURCE_NAMES)))

# SYNTHESIS
# The patched top is synthesized as the top is, into a work folder of its own.
ECO_SYNTH_INPUTS = $(TOP_CONFIG) $(ROOT)/constraints/vlsu_func.sdc \
  $(addprefix $(ECO_SOURCE)/rtl/,vlsu.sv vlsu_station.sv vlsu_arbiter.sv vlsu_xbar_select.sv \
  vlsu_front_end.sv vlsu_clock_gate.sv) $(ECO_SOURCE)/rtl/vlsu_fe_*.sv \
  $(SLICE_ABSTRACT)/vlsu_slice_slow.lib $(SLICE_ABSTRACT)/vlsu_slice_fast.lib

.PHONY: eco-synth
eco-synth: eco-source
	$(call eco_stage,synth,$(ECO_SYNTH_INPUTS),$(ECO_STAMPS)/source.key,\
	  $(TOP_ORFS) WORK_HOME=$(ECO_SYNTH) NUM_CORES=$(ECO_THREADS) TOP_RTL=$(ECO_SOURCE)/rtl clean_synth synth)

# CONES
ECO_CONES_INPUTS = $(ECO_NETLIST) $(ECO_FLOW_DIR)/cones.tcl

.PHONY: eco-cones
eco-cones: eco-synth
	$(call eco_stage,cones,$(ECO_CONES_INPUTS),$(ECO_STAMPS)/synth.key,$(call eco_run,cones))

# ECO
# Edits, placement, scan, clock, repair of the changed nets and their global route
ECO_PLACE_INPUTS = $(ECO_START) $(ECO_START_SPEF) $(ECO_START_CHAINS) $(ECO_CONES)/arbiter_cones.txt \
  $(ROOT)/flow/common/session.tcl $(addprefix $(TOP_FLOW_DIR)/,util.tcl clock.tcl scan_order.tcl layer_rc.tcl) \
  $(ECO_FLOW_DIR)/place.tcl

.PHONY: eco-place
eco-place: eco-cones
	@mkdir -p $(ECO_REPORTS)
	$(call eco_stage,place,$(ECO_PLACE_INPUTS),$(ECO_STAMPS)/cones.key,$(call eco_run,place))

# ROUTE
ECO_ROUTE_INPUTS = $(ROOT)/flow/common/session.tcl $(TOP_FLOW_DIR)/util.tcl $(ECO_FLOW_DIR)/route.tcl

.PHONY: eco-route
eco-route: eco-place
	$(call eco_stage,route,$(ECO_ROUTE_INPUTS),$(ECO_STAMPS)/place.key,$(call eco_run,route))

# FINAL
# Fill, supplies, the ECO top's database, DEF, netlist, SDC and extraction, and the list
# of the cells that the ECO removed and the flops it added, which the sign-off's [frozen]
# table takes as its exceptions from the committed copy.
ECO_FINAL_INPUTS = $(ROOT)/flow/common/session.tcl $(ROOT)/flow/common/layout_picture.tcl \
  $(ROOT)/flow/common/layout_picture.py $(addprefix $(TOP_FLOW_DIR)/,util.tcl clock.tcl) \
  $(ECO_FLOW_DIR)/final.tcl $(ECO_FLOW_DIR)/frozen_list.py
ECO_FROZEN_LIST := $(ROOT)/signoff/vlsu_eco.frozen.toml

.PHONY: eco-final
eco-final: eco-route
	$(call eco_stage,final,$(ECO_FINAL_INPUTS),$(ECO_STAMPS)/route.key,\
	  $(call eco_run,final) && python3 $(ECO_FLOW_DIR)/frozen_list.py --removed $(ECO_REPORTS)/removed_cells.txt \
	  --added $(ECO_REPORTS)/new_flops.txt --out $(ECO_REPORTS)/frozen_except.toml)
	@cmp -s $(ECO_REPORTS)/frozen_except.toml $(ECO_FROZEN_LIST) || { \
	  echo "eco-final: this build's removed cells and new flops differ from signoff/vlsu_eco.frozen.toml;"; \
	  echo "  the list of this build is $(ECO_REPORTS)/frozen_except.toml"; exit 1; }

# GDS
ECO_GDS_INPUTS = $(SLICE_GDS) $(addprefix $(TOP_FLOW_DIR)/,gds.tcl stream.py)

.PHONY: eco-gds eco
eco-gds: eco-final
	$(call eco_stage,gds,$(ECO_GDS_INPUTS),$(ECO_STAMPS)/final.key,$(ECO_ORFS) run \
	  RUN_SCRIPT=$(TOP_FLOW_DIR)/gds.tcl RUN_LOG_NAME_STEM=eco_gds)

eco: eco-gds
