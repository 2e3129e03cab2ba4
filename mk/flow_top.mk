# TOP LEVEL FLOW
TOP_WORK := $(BUILD)/top
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_FLOW_DIR := $(ROOT)/flow/top
TOP_CONFIG := $(TOP_FLOW_DIR)/config.mk
# The stages before routing share the machine with the slice's sign-off; routing runs
# alone at the end of the flow.
TOP_THREADS := 8
TOP_ROUTE_THREADS := 14
TOP_RTL ?= $(ROOT)/rtl
SLICE_ABSTRACT ?= $(BUILD)/slice/abstract
SLICE_GDS ?= $(BUILD)/slice/final/vlsu_slice.gds
TOP_FINAL := $(TOP_WORK)/final
TOP_RC_ORIGIN ?= the routed top

# The platform overwrites DONT_USE_CELLS, so the whole list goes on make's command line.
# DFFHQx4 is barred so that every flop maps to a DFFHQN, which has a scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  TOP_RTL=$(TOP_RTL) SLICE_ABSTRACT=$(SLICE_ABSTRACT) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  SLICE_GDS=$(SLICE_GDS) TOP_FINAL=$(TOP_FINAL)

TOP_SYNTH_INPUTS = $(TOP_CONFIG) $(ROOT)/constraints/vlsu_func.sdc \
  $(TOP_RTL)/vlsu.sv $(TOP_RTL)/vlsu_station.sv $(TOP_RTL)/vlsu_arbiter.sv \
  $(TOP_RTL)/vlsu_xbar_select.sv $(TOP_RTL)/vlsu_front_end.sv $(TOP_RTL)/vlsu_clock_gate.sv \
  $(sort $(wildcard $(TOP_RTL)/vlsu_fe_*.sv)) \
  $(SLICE_ABSTRACT)/vlsu_slice_slow.lib $(SLICE_ABSTRACT)/vlsu_slice_fast.lib
TOP_FLOORPLAN_INPUTS = $(TOP_CONFIG) $(ROOT)/constraints/vlsu_func.sdc \
  $(SLICE_ABSTRACT)/vlsu_slice.lef $(ROOT)/flow/common/session.tcl $(ROOT)/flow/common/scan.tcl \
  $(addprefix $(TOP_FLOW_DIR)/,util.tcl scan.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl)
TOP_PLACE_INPUTS = $(TOP_CONFIG) $(ROOT)/flow/common/session.tcl \
  $(ROOT)/flow/common/layout_picture.tcl $(ROOT)/flow/common/layout_picture.py \
  $(addprefix $(TOP_FLOW_DIR)/,util.tcl scan.tcl global_place.tcl repair.tcl detail_place.tcl report.tcl)
TOP_CTS_INPUTS = $(ROOT)/flow/common/session.tcl \
  $(addprefix $(TOP_FLOW_DIR)/,util.tcl clock.tcl scan.tcl scan_order.tcl cts.tcl) \
  $(SLICE_ABSTRACT)/vlsu_slice_slow_clock.txt $(SLICE_ABSTRACT)/vlsu_slice_fast_clock.txt
TOP_GRT_INPUTS = $(ROOT)/flow/common/session.tcl \
  $(addprefix $(TOP_FLOW_DIR)/,util.tcl clock.tcl layer_rc.tcl global_route.tcl)
TOP_ROUTE_INPUTS = $(ROOT)/flow/common/session.tcl \
  $(addprefix $(TOP_FLOW_DIR)/,util.tcl detail_route.tcl)
TOP_SWAP_INPUTS = $(ROOT)/flow/common/session.tcl \
  $(addprefix $(TOP_FLOW_DIR)/,util.tcl clock.tcl flavours.tcl eco_extract.tcl eco_swap.tcl)
TOP_FINAL_INPUTS = $(ROOT)/flow/common/session.tcl $(ROOT)/flow/common/layout_picture.tcl \
  $(ROOT)/flow/common/layout_picture.py $(addprefix $(TOP_FLOW_DIR)/,util.tcl clock.tcl final.tcl)
TOP_GDS_INPUTS = $(SLICE_GDS) $(addprefix $(TOP_FLOW_DIR)/,gds.tcl stream.py)

# A stage runs again only when the content of its inputs, or the key of the stage
# before it, has changed, or the thread count of a stage that names one:
# $(call top_stage,NAME,INPUTS,EARLIER KEY,COMMANDS[,THREADS]). With TOP_DRY=1 nothing
# runs: each stage says whether it would, and its new key goes to a side folder that the
# later stages read.
TOP_KEYS = $(TOP_STAMPS)$(if $(TOP_DRY),/dry)

define top_stage
	@mkdir -p $(TOP_KEYS)
	@set -o pipefail; key=$$(cat $(2) $(3) /dev/null | sha256sum | cut -c1-16) || exit 1; \
	key=$$(echo "$$key $(TOP_DONT_USE)$(if $(5), threads $(5))" | sha256sum | cut -c1-16); \
	if [ "$$(cat $(TOP_STAMPS)/$(1).key 2>/dev/null)" = "$$key" ]; then \
	  echo "top-$(1): inputs unchanged"; $(if $(TOP_DRY),echo $$key > $(TOP_KEYS)/$(1).key;) \
	elif [ -n "$(TOP_DRY)" ]; then \
	  echo "top-$(1): would run"; echo $$key > $(TOP_KEYS)/$(1).key; \
	else \
	  rm -f $(TOP_STAMPS)/$(1).key && $(4) && echo $$key > $(TOP_STAMPS)/$(1).key; \
	fi
endef

top_run = $(TOP_ORFS) $(if $(2),NUM_CORES=$(2)) run RUN_SCRIPT=$(TOP_FLOW_DIR)/$(1).tcl RUN_LOG_NAME_STEM=top_$(1)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-swap top-final top-gds
top-synth:
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),,$(TOP_ORFS) clean_synth synth)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_KEYS)/synth.key,\
	  $(call top_run,floorplan) && $(call top_run,macros) && $(call top_run,pins) && $(call top_run,pdn))

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_KEYS)/floorplan.key,\
	  $(call top_run,global_place) && $(call top_run,repair) && $(call top_run,detail_place) && $(call top_run,report))

top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_INPUTS),$(TOP_KEYS)/place.key,$(call top_run,cts))

# Global route and detailed route are stages of their own, so that a stopped detailed
# route (two hours or more) starts again from the saved global route.
top-grt: top-cts
	$(call top_stage,grt,$(TOP_GRT_INPUTS),$(TOP_KEYS)/cts.key,\
	  $(call top_run,global_route,$(TOP_ROUTE_THREADS)),$(TOP_ROUTE_THREADS))

top-route: top-grt
	$(call top_stage,route,$(TOP_ROUTE_INPUTS),$(TOP_KEYS)/grt.key,\
	  $(call top_run,detail_route,$(TOP_ROUTE_THREADS)),$(TOP_ROUTE_THREADS))

# The routed top's last setup and slew misses are repaired by threshold voltage swaps
# alone, on its own extraction, so that no wire changes.
top-swap: top-route
	$(call top_stage,swap,$(TOP_SWAP_INPUTS),$(TOP_KEYS)/route.key,\
	  $(call top_run,eco_extract) && $(call top_run,eco_swap))

top-final: top-swap
	$(call top_stage,final,$(TOP_FINAL_INPUTS),$(TOP_KEYS)/swap.key,$(call top_run,final))

# The global route stage's layer RC, fitted to the routed top's extraction. Run by hand on
# a routed top; its output is committed.
.PHONY: top-correlate-rc
top-correlate-rc: top-final
	$(call top_run,correlate_rc)
	$(PYTHON_EXE) flow/top/correlate_rc.py $(TOP_WORK)/results/asap7/vlsu/base/top_net_rc.csv \
	  flow/top/layer_rc.tcl "$(TOP_RC_ORIGIN)"

top-gds: top-final
	$(call top_stage,gds,$(TOP_GDS_INPUTS),$(TOP_KEYS)/final.key,$(call top_run,gds))

# The supply check must stop on a placed top with one cell taken off VDD, and the swap
# stage's flavour check on one with a buffer made an inverter.
.PHONY: top-check-fails
top-check-fails: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/top_supply_damage.tcl RUN_LOG_NAME_STEM=top_supply_damage
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/top_swap_damage.tcl RUN_LOG_NAME_STEM=top_swap_damage

# The swap stage's wire count must see a net of the routed top without its wire.
.PHONY: top-swap-fails
top-swap-fails: top-route
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/top_swap_wires_damage.tcl RUN_LOG_NAME_STEM=top_swap_wires_damage

# The reader of the slice's insertion delay must stop on a view without clock tree paths,
# and the feed point writer on a damaged pad list.
.PHONY: top-readers-fail
top-readers-fail:
	openroad -no_splash -exit tests/cases/top_insertion_damage.tcl
	! $(PYTHON_EXE) flow/top/power_sources.py tests/cases/top_bumps_damaged.txt

# The sign-off feed points are the power grid stage's pads. top-power-sources writes them
# into the top's sign-off file; top-power-check fails when the file and the floorplan
# disagree, so that sign-off never runs on another floorplan's feed points.
TOP_BUMPS := $(TOP_WORK)/results/asap7/vlsu/base/bumps.txt
.PHONY: top-power-sources top-power-check
top-power-sources: top-floorplan
	$(PYTHON_EXE) flow/top/power_sources.py $(TOP_BUMPS) > $(TOP_WORK)/power_sources.toml
	for file in signoff/vlsu.toml signoff/vlsu_eco.toml; do \
	  $(PYTHON_EXE) -c "import sys; text = open(sys.argv[2]).read(); head = text[:text.index('[power]')]; \
	    open(sys.argv[2], 'w').write(head + open(sys.argv[1]).read())" $(TOP_WORK)/power_sources.toml $$file; \
	done

top-power-check: top-floorplan
	@$(PYTHON_EXE) flow/top/power_sources.py $(TOP_BUMPS) > $(TOP_WORK)/power_sources.toml
	@for file in signoff/vlsu.toml signoff/vlsu_eco.toml; do \
	  $(PYTHON_EXE) -c "import sys; text = open(sys.argv[3]).read(); \
	    sys.exit(0 if text[text.index('[power]'):] == open(sys.argv[1]).read() else 'FAIL power sources: ' + sys.argv[3] + ' differs from ' + sys.argv[2] + '; run make top-power-sources')" \
	    $(TOP_WORK)/power_sources.toml $(TOP_BUMPS) $$file || exit 1; \
	  echo "PASS power sources: $$file matches $(TOP_BUMPS)"; \
	done

# A changed slice view must run the top again from the stage that reads it: the timing
# views from synthesis, the abstract from the floorplan, the register clock files at the
# clock tree and the GDS at the stream. Each view in turn is copied with one comment line
# added, and the dry run must name the first stage that would run and leave the ones
# before it unchanged.
TOP_KEYS_TEST := $(BUILD)/top_keys_test
.PHONY: top-keys-check
top-keys-check:
	@rm -rf $(TOP_KEYS_TEST) && mkdir -p $(TOP_KEYS_TEST)
	@$(MAKE) --no-print-directory top-gds TOP_DRY=1 > $(TOP_KEYS_TEST)/clean.log
	@! grep "would run" $(TOP_KEYS_TEST)/clean.log || { echo "FAIL top keys: the built top is not current"; exit 1; }
	@status=0; \
	for case in "slow.lib synth" "fast.lib synth" "lef floorplan" "slow_clock.txt cts" "fast_clock.txt cts" "gds gds"; do \
	  set -- $$case; view=$$1; first=$$2; \
	  rm -rf $(TOP_KEYS_TEST)/abstract $(TOP_KEYS_TEST)/slice.gds $(TOP_STAMPS)/dry; \
	  cp -r $(SLICE_ABSTRACT) $(TOP_KEYS_TEST)/abstract && cp $(SLICE_GDS) $(TOP_KEYS_TEST)/slice.gds; \
	  case $$view in \
	    gds) printf '\0' >> $(TOP_KEYS_TEST)/slice.gds ;; \
	    lef) echo "# changed" >> $(TOP_KEYS_TEST)/abstract/vlsu_slice.lef ;; \
	    *clock.txt) echo "# changed" >> $(TOP_KEYS_TEST)/abstract/vlsu_slice_$$view ;; \
	    *) echo "/* changed */" >> $(TOP_KEYS_TEST)/abstract/vlsu_slice_$$view ;; \
	  esac; \
	  $(MAKE) --no-print-directory top-gds TOP_DRY=1 SLICE_ABSTRACT=$(TOP_KEYS_TEST)/abstract \
	    SLICE_GDS=$(TOP_KEYS_TEST)/slice.gds > $(TOP_KEYS_TEST)/$$view.log; \
	  runs=$$(grep -o "top-[a-z]*: would run" $(TOP_KEYS_TEST)/$$view.log | cut -d: -f1 | tr '\n' ' '); \
	  if [ "$$(echo $$runs | cut -d' ' -f1)" = "top-$$first" ]; then \
	    echo "PASS top keys: a changed slice $$view runs $$runs"; \
	  else \
	    echo "FAIL top keys: a changed slice $$view runs '$$runs', from top-$$first expected"; status=1; \
	  fi; \
	done; \
	rm -rf $(TOP_STAMPS)/dry; exit $$status
