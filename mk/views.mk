# HAND-OFF VIEWS
VIEWS_OUT ?= $(BUILD)/views
VIEWS_TEST ?= $(BUILD)/views_test
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_JOBS := 2
VIEWS_OPENROAD = openroad -no_init -threads 1 -exit
VIEWS_STA = sta -no_init -no_splash -threads 1 -exit
VIEWS_DESIGNS := vlsu_slice vlsu
VIEWS_MODES := func shift
VIEWS_CORNERS := SS TT FF
VIEWS_PERIOD := 813.8
VIEWS_SUPPLIES := VDD VSS
VIEWS_COMMIT = $(shell git -C $(ROOT) describe --always --dirty)

# INPUTS
# The final data of both levels. The netlists and parasitics are sign-off's, which name
# every net alike, and sign-off's layouts are what those parasitics were extracted from.
VIEWS_ODB_vlsu_slice ?= $(BUILD)/slice/final/vlsu_slice.odb
VIEWS_ODB_vlsu ?= $(BUILD)/top/final/vlsu.odb
VIEWS_GDS_vlsu_slice ?= $(BUILD)/slice/final/vlsu_slice.gds
VIEWS_GDS_vlsu ?= $(BUILD)/top/final/vlsu.gds
VIEWS_SIGNOFF_vlsu_slice ?= $(BUILD)/signoff/vlsu_slice
VIEWS_SIGNOFF_vlsu ?= $(BUILD)/signoff/vlsu
VIEWS_SLICE_ABSTRACT ?= $(BUILD)/slice/abstract
VIEWS_FLAT ?= $(FLAT_OUT)
VIEWS_MACRO_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
VIEWS_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_SDC_DIR ?= $(ROOT)/constraints

# The slice's timing views are named by the kit's corner names.
VIEWS_SLICE_CORNER_SS := slow
VIEWS_SLICE_CORNER_TT := typical
VIEWS_SLICE_CORNER_FF := fast

# $(call views_word,N,JOB): a word of a job's name, DESIGN-MODE-CORNER or DESIGN-CORNER.
views_word = $(word $(1),$(subst -, ,$(2)))
# $(call views_macro_libs,DESIGN,CORNER,SLICE LIBERTY FOLDER): the Liberty of the design's macros.
views_macro_libs = $(if $(filter vlsu,$(1)),$(3)/vlsu_slice_$(VIEWS_SLICE_CORNER_$(2)).lib,$(VIEWS_MACRO_LIB))
# The same from the hand-off copies, for the read-back checks.
views_handoff_libs = $(if $(filter vlsu,$(1)),$(VIEWS_OUT)/vlsu_slice/vlsu_slice_$(2).lib,$(VIEWS_MACRO_LIB))

# Each view taken as it is, as SOURCE:NAME.
VIEWS_COPY_vlsu_slice = $(VIEWS_GDS_vlsu_slice):vlsu_slice.gds $(VIEWS_ODB_vlsu_slice):vlsu_slice.odb \
  $(VIEWS_SIGNOFF_vlsu_slice)/layout/final.v:vlsu_slice.v $(VIEWS_SLICE_ABSTRACT)/vlsu_slice.lef:vlsu_slice.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SIGNOFF_vlsu_slice)/parasitics/$(corner).spef:vlsu_slice_$(corner).spef \
    $(VIEWS_SLICE_ABSTRACT)/vlsu_slice_$(VIEWS_SLICE_CORNER_$(corner)).lib:vlsu_slice_$(corner).lib)
VIEWS_COPY_vlsu = $(VIEWS_GDS_vlsu):vlsu.gds $(VIEWS_ODB_vlsu):vlsu.odb $(VIEWS_SIGNOFF_vlsu)/layout/final.v:vlsu.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SIGNOFF_vlsu)/parasitics/$(corner).spef:vlsu_$(corner).spef)

# The flat timing's reports must be newer than what they timed.
VIEWS_FLAT_INPUTS = $(foreach design,$(VIEWS_DESIGNS),$(VIEWS_SIGNOFF_$(design))/layout/final.v \
  $(foreach corner,SS FF,$(VIEWS_SIGNOFF_$(design))/parasitics/$(corner).spef))

# JOBS
# Each job writes its log as its target and prints its PASS and FAIL lines with its name.
# A whole run starts from an empty folder, so every job runs.
VIEWS_SDC_JOBS := $(foreach design,$(VIEWS_DESIGNS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(design)-$(mode)-$(corner))))
VIEWS_LOGS := $(addprefix $(VIEWS_WORK)/,$(addsuffix .log,\
  $(addprefix copy-,$(VIEWS_DESIGNS)) check-flat write-lef-vlsu $(addprefix write-lib-vlsu-,$(VIEWS_CORNERS)) \
  $(addprefix write-sdc-,$(VIEWS_SDC_JOBS)) $(addprefix check-timing-,$(VIEWS_SDC_JOBS)) \
  $(foreach design,$(VIEWS_DESIGNS),$(addprefix check-liberty-$(design)-,$(VIEWS_CORNERS)) \
    check-lef-$(design) check-odb-$(design) check-gds-$(design))))

# $(call views_job,NAME,COMMAND): runs the command into the job's log, and prints its verdicts
# and time.
define views_job
	@mkdir -p $(VIEWS_WORK)
	@cd $(ROOT) && status=0; \
	/usr/bin/time -f "time %e s" -o $(VIEWS_WORK)/$(1).time bash -c '$(2)' > $(VIEWS_WORK)/$(1).log.partial 2>&1 || status=1; \
	grep -a -E "^(PASS|FAIL)" $(VIEWS_WORK)/$(1).log.partial | sed "s/^/$(1): /"; \
	if [ $$status -ne 0 ]; then \
	  grep -a -q -E "^FAIL" $(VIEWS_WORK)/$(1).log.partial || { echo "$(1): FAIL the job stopped:"; tail -5 $(VIEWS_WORK)/$(1).log.partial; }; \
	  exit 1; \
	fi; \
	echo "$(1): done in $$(cut -d' ' -f2- $(VIEWS_WORK)/$(1).time)"; \
	mv $(VIEWS_WORK)/$(1).log.partial $(VIEWS_WORK)/$(1).log
endef

$(VIEWS_WORK)/copy-%.log:
	$(call views_job,copy-$*,mkdir -p $(VIEWS_OUT)/$* && count=0 && \
	  for pair in $(VIEWS_COPY_$*); do \
	    source=$${pair%:*}; [ -f $$source ] || { echo "FAIL copy: $$source is missing"; exit 1; }; \
	    cp -p $$source $(VIEWS_OUT)/$*/$${pair##*:} && echo "$$source" && count=$$((count + 1)) || exit 1; \
	  done && echo "PASS copy: $$count views of $* taken as they are")

$(VIEWS_WORK)/check-flat.log:
	$(call views_job,check-flat,python3 flow/views/flat_reports.py $(VIEWS_FLAT) $(VIEWS_OUT)/flat_timing \
	  --inputs $(VIEWS_FLAT_INPUTS))

$(VIEWS_WORK)/ports-%.txt: $(VIEWS_WORK)/copy-%.log
	cd $(ROOT) && python3 flow/views/ports.py $(VIEWS_OUT)/$*/$*.v $* > $@.partial && mv $@.partial $@

# WRITTEN VIEWS
# The top's outline abstract, as the slice's is written.
$(VIEWS_WORK)/write-lef-vlsu.log:
	$(call views_job,write-lef-vlsu,mkdir -p $(VIEWS_OUT)/vlsu && ABSTRACT_DIR=$(VIEWS_OUT)/vlsu \
	  ABSTRACT_ODB=$(VIEWS_ODB_vlsu) ABSTRACT_CORNER=none ABSTRACT_SDC=$(VIEWS_SDC_DIR)/vlsu_func.sdc \
	  ABSTRACT_MACRO_LIBS= $(VIEWS_OPENROAD) flow/common/abstract.tcl)

$(VIEWS_WORK)/write-lib-vlsu-%.log:
	$(call views_job,write-lib-vlsu-$*,mkdir -p $(VIEWS_OUT)/vlsu && VIEWS_DESIGN=vlsu VIEWS_CORNER=$* \
	  VIEWS_ODB=$(VIEWS_SIGNOFF_vlsu)/layout/final.odb VIEWS_SPEF=$(VIEWS_SIGNOFF_vlsu)/parasitics/$*.spef \
	  VIEWS_SDC=$(VIEWS_SDC_DIR)/vlsu_func.sdc VIEWS_MACRO_LIBS=$(call views_macro_libs,vlsu,$*,$(VIEWS_SLICE_ABSTRACT)) \
	  VIEWS_OUT_LIB=$(VIEWS_OUT)/vlsu/vlsu_$*.lib VIEWS_VIEW_SDC=$(VIEWS_WORK)/write-lib-vlsu-$*.sdc \
	  $(VIEWS_OPENROAD) flow/views/liberty.tcl)

# The standalone constraints of each mode and corner, and the committed file's port slacks
# that the read-back check compares them with.
$(VIEWS_WORK)/write-sdc-%.log:
	$(call views_job,write-sdc-$*,mkdir -p $(VIEWS_OUT)/$(call views_word,1,$*) $(VIEWS_WORK)/check-timing-$* && \
	  VIEWS_DESIGN=$(call views_word,1,$*) VIEWS_CORNER=$(call views_word,3,$*) \
	  VIEWS_ODB=$(VIEWS_SIGNOFF_$(call views_word,1,$*))/layout/final.odb \
	  VIEWS_SPEF=$(VIEWS_SIGNOFF_$(call views_word,1,$*))/parasitics/$(call views_word,3,$*).spef \
	  VIEWS_SDC=$(VIEWS_SDC_DIR)/$(call views_word,1,$*)_$(call views_word,2,$*).sdc \
	  VIEWS_MACRO_LIBS=$(call views_macro_libs,$(call views_word,1,$*),$(call views_word,3,$*),$(VIEWS_SLICE_ABSTRACT)) \
	  VIEWS_OUT_SDC=$(VIEWS_OUT)/$(call views_word,1,$*)/$(subst -,_,$*).sdc \
	  VIEWS_SLACKS=$(VIEWS_WORK)/check-timing-$*/committed_slacks.tsv VIEWS_COMMIT=$(VIEWS_COMMIT) \
	  $(VIEWS_OPENROAD) flow/views/sdc.tcl)

# READ-BACK CHECKS
# Every check reads the hand-off copies. $(call views_timing_check,DESIGN,CORNER,SDC,NETLIST,
# SPEF,SLACKS,OUT) is one sta session. The arguments are stripped, since a call split over
# lines hands them on with the break.
views_timing_check = CHECK_DESIGN=$(strip $(1)) CHECK_CORNER=$(strip $(2)) \
  CHECK_LIBS="$(call views_handoff_libs,$(strip $(1)),$(strip $(2)))" CHECK_SDC=$(strip $(3)) \
  CHECK_NETLIST=$(strip $(4)) CHECK_SPEF=$(strip $(5)) CHECK_SLACKS=$(strip $(6)) CHECK_OUT=$(strip $(7)) \
  $(VIEWS_STA) flow/views/check_timing.tcl

$(patsubst %,$(VIEWS_WORK)/check-timing-%.log,$(filter vlsu-%,$(VIEWS_SDC_JOBS))): $(VIEWS_WORK)/copy-vlsu.log \
  $(VIEWS_WORK)/copy-vlsu_slice.log
$(patsubst %,$(VIEWS_WORK)/check-timing-%.log,$(filter vlsu_slice-%,$(VIEWS_SDC_JOBS))): $(VIEWS_WORK)/copy-vlsu_slice.log
$(VIEWS_WORK)/check-timing-%.log: $(VIEWS_WORK)/write-sdc-%.log
	$(call views_job,check-timing-$*,$(call views_timing_check,$(call views_word,1,$*),$(call views_word,3,$*),\
	  $(VIEWS_OUT)/$(call views_word,1,$*)/$(subst -,_,$*).sdc,$(VIEWS_OUT)/$(call views_word,1,$*)/$(call views_word,1,$*).v,\
	  $(VIEWS_OUT)/$(call views_word,1,$*)/$(call views_word,1,$*)_$(call views_word,3,$*).spef,\
	  $(VIEWS_WORK)/check-timing-$*/committed_slacks.tsv,$(VIEWS_WORK)/check-timing-$*))

views_liberty_check = CHECK_DESIGN=$(strip $(1)) CHECK_LIB=$(strip $(2)) CHECK_PORTS=$(strip $(3)) \
  CHECK_SUPPLIES="$(VIEWS_SUPPLIES)" CHECK_PERIOD=$(VIEWS_PERIOD) CHECK_OUT=$(strip $(4)) \
  $(VIEWS_STA) flow/views/check_liberty.tcl

$(VIEWS_CORNERS:%=$(VIEWS_WORK)/check-liberty-vlsu-%.log): $(VIEWS_WORK)/check-liberty-vlsu-%.log: \
  $(VIEWS_WORK)/write-lib-vlsu-%.log $(VIEWS_WORK)/ports-vlsu.txt
$(VIEWS_CORNERS:%=$(VIEWS_WORK)/check-liberty-vlsu_slice-%.log): $(VIEWS_WORK)/copy-vlsu_slice.log \
  $(VIEWS_WORK)/ports-vlsu_slice.txt
$(VIEWS_WORK)/check-liberty-%.log:
	$(call views_job,check-liberty-$*,$(call views_liberty_check,$(call views_word,1,$*),\
	  $(VIEWS_OUT)/$(call views_word,1,$*)/$(subst -,_,$*).lib,$(VIEWS_WORK)/ports-$(call views_word,1,$*).txt,\
	  $(VIEWS_WORK)/check-liberty-$*))

# A fresh OpenROAD session for the abstract, and another for the database.
views_layout_check = CHECK_DESIGN=$(strip $(1)) CHECK_$(strip $(2))=$(strip $(3)) CHECK_PORTS=$(strip $(4)) \
  CHECK_SIZE=$(strip $(5)) CHECK_TECH_LEF=$(VIEWS_TECH_LEF) $(VIEWS_OPENROAD) flow/views/check_layout.tcl

$(VIEWS_WORK)/check-lef-vlsu.log: $(VIEWS_WORK)/write-lef-vlsu.log
$(VIEWS_WORK)/check-lef-%.log: $(VIEWS_WORK)/copy-%.log $(VIEWS_WORK)/ports-%.txt
	$(call views_job,check-lef-$*,$(call views_layout_check,$*,LEF,$(VIEWS_OUT)/$*/$*.lef,$(VIEWS_WORK)/ports-$*.txt,\
	  $(VIEWS_WORK)/outline-$*.txt))

$(VIEWS_WORK)/check-odb-%.log: $(VIEWS_WORK)/copy-%.log $(VIEWS_WORK)/ports-%.txt
	$(call views_job,check-odb-$*,$(call views_layout_check,$*,ODB,$(VIEWS_OUT)/$*/$*.odb,$(VIEWS_WORK)/ports-$*.txt,\
	  $(VIEWS_WORK)/die-$*.txt))

views_gds_check = $(PYTHON_EXE) flow/views/check_gds.py $(strip $(2)) --design $(strip $(1)) --sizes $(strip $(3))

$(VIEWS_WORK)/check-gds-%.log: $(VIEWS_WORK)/copy-%.log $(VIEWS_WORK)/check-lef-%.log $(VIEWS_WORK)/check-odb-%.log
	$(call views_job,check-gds-$*,$(call views_gds_check,$*,$(VIEWS_OUT)/$*/$*.gds,$(VIEWS_WORK)/outline-$*.txt \
	  $(VIEWS_WORK)/die-$*.txt))

.PHONY: views views-run views-jobs views-fails

views-jobs: $(VIEWS_LOGS) $(VIEWS_DESIGNS:%=$(VIEWS_WORK)/ports-%.txt)

# The jobs' make is named through a variable, so that make -n only prints the run.
VIEWS_SUBMAKE = $(MAKE) --no-print-directory -k -j $(VIEWS_JOBS) -O

# Every job runs, two at a time, and the target fails if one of them failed or a view is
# missing. The folders are emptied first, so that no view of an earlier build is left.
views-run:
	@rm -rf $(addprefix $(VIEWS_OUT)/,$(VIEWS_DESIGNS) flat_timing work checks.txt)
	@mkdir -p $(VIEWS_WORK)
	@start=$$(date +%s); status=0; \
	$(VIEWS_SUBMAKE) views-jobs 2>&1 | tee $(VIEWS_WORK)/jobs.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	cd $(ROOT) && python3 flow/views/manifest.py $(VIEWS_OUT) --designs $(VIEWS_DESIGNS) | tee -a $(VIEWS_WORK)/jobs.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	grep -a -E "^[^ ]*:? ?(PASS|FAIL)" $(VIEWS_WORK)/jobs.txt > $(VIEWS_OUT)/checks.txt; \
	echo "views: $$(grep -c ' PASS\|^PASS' $(VIEWS_OUT)/checks.txt) PASS, $$(grep -c ' FAIL\|^FAIL' $(VIEWS_OUT)/checks.txt) FAIL in $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && ! grep -q FAIL $(VIEWS_OUT)/checks.txt

# One run at a time: a second one would empty the folders under the first.
views:
	@mkdir -p $(VIEWS_OUT)
	@flock -n -E 75 $(VIEWS_OUT)/.lock $(MAKE) --no-print-directory views-run; status=$$?; \
	[ $$status -ne 75 ] || echo "views: another make views is writing $(VIEWS_OUT)"; \
	exit $$status

# DAMAGED VIEWS
# Each read-back check must fail a damaged copy of a slice view on the item damaged. The
# copies come from the views of the last make views.
VIEWS_DAMAGE = $(VIEWS_TEST)/damaged
VIEWS_GOOD = $(VIEWS_OUT)/vlsu_slice
VIEWS_GOOD_PORTS = $(VIEWS_WORK)/ports-vlsu_slice.txt
VIEWS_GOOD_SLACKS = $(VIEWS_WORK)/check-timing-vlsu_slice-func-SS/committed_slacks.tsv
views_comma := ,

# $(call views_expect_fail,NAME,COMMAND,PATTERN): the command must fail, and its log must
# match the pattern.
define views_expect_fail
	@mkdir -p $(VIEWS_TEST)/log
	@log=$(VIEWS_TEST)/log/$(1).log; \
	if ( cd $(ROOT) && $(2) ) > $$log 2>&1; then \
	  echo "views-fails: $(1) passed"; exit 1; \
	fi; \
	found=$$(grep -a -E "$(strip $(3))" $$log | head -1 | cut -c1-200); \
	if [ -z "$$found" ]; then \
	  echo "views-fails: $(1) failed, but not on '$(strip $(3))'"; tail -5 $$log; exit 1; \
	fi; \
	echo "$(1) fails: $$found"
endef

views_damaged_timing = $(call views_timing_check,vlsu_slice,SS,$(1),$(2),$(3),$(VIEWS_GOOD_SLACKS),$(VIEWS_TEST)/$(4))

views-fails:
	@[ -f $(VIEWS_GOOD_PORTS) ] && [ -f $(VIEWS_GOOD_SLACKS) ] || { echo "views-fails: no views to damage; run make views"; exit 1; }
	cd $(ROOT) && tests/cases/views_damage.sh $(VIEWS_OUT) $(VIEWS_SDC_DIR)/vlsu_slice_func.sdc $(VIEWS_FLAT) $(VIEWS_DAMAGE)
	$(call views_expect_fail,views_spef_truncated,\
	  $(call views_damaged_timing,$(VIEWS_GOOD)/vlsu_slice_func_SS.sdc,$(VIEWS_GOOD)/vlsu_slice.v,$(VIEWS_DAMAGE)/truncated.spef,spef),\
	  ^FAIL spef: )
	$(call views_expect_fail,views_sdc_sources,\
	  $(call views_damaged_timing,$(VIEWS_DAMAGE)/sources.sdc,$(VIEWS_GOOD)/vlsu_slice.v,$(VIEWS_GOOD)/vlsu_slice_SS.spef,sources),\
	  ^FAIL sdc: sources.sdc line [0-9]+: sources /opt/signoff/sdc.tcl)
	$(call views_expect_fail,views_sdc_unmatched,\
	  $(call views_damaged_timing,$(VIEWS_DAMAGE)/unmatched.sdc,$(VIEWS_GOOD)/vlsu_slice.v,$(VIEWS_GOOD)/vlsu_slice_SS.spef,unmatched),\
	  ^FAIL sdc: unmatched.sdc line [0-9]+: .*lane_st_vld)
	$(call views_expect_fail,views_sdc_no_latency,\
	  $(call views_damaged_timing,$(VIEWS_DAMAGE)/no_latency.sdc,$(VIEWS_GOOD)/vlsu_slice.v,$(VIEWS_GOOD)/vlsu_slice_SS.spef,no_latency),\
	  ^FAIL constraints: [0-9]+ port slacks differ)
	$(call views_expect_fail,views_netlist_unlinked,\
	  $(call views_damaged_timing,$(VIEWS_GOOD)/vlsu_slice_func_SS.sdc,$(VIEWS_DAMAGE)/unlinked.v,$(VIEWS_GOOD)/vlsu_slice_SS.spef,unlinked),\
	  ^FAIL link: .*BUFx2_ASAP7_75t_Q)
	$(call views_expect_fail,views_liberty_syntax,\
	  $(call views_liberty_check,vlsu_slice,$(VIEWS_DAMAGE)/syntax.lib,$(VIEWS_GOOD_PORTS),$(VIEWS_TEST)/syntax),\
	  ^FAIL liberty: syntax.lib: .*syntax error)
	$(call views_expect_fail,views_liberty_pin,\
	  $(call views_liberty_check,vlsu_slice,$(VIEWS_DAMAGE)/renamed_pin.lib,$(VIEWS_GOOD_PORTS),$(VIEWS_TEST)/renamed_pin),\
	  ^FAIL ports: 1 of the netlist's missing .lane_flush.$(views_comma) 1 extra .lane_flushed.)
	$(call views_expect_fail,views_lef_no_macro,\
	  $(call views_layout_check,vlsu_slice,LEF,$(VIEWS_DAMAGE)/no_macro.lef,$(VIEWS_GOOD_PORTS),$(VIEWS_TEST)/outline.txt),\
	  ^FAIL lef: no_macro.lef has no MACRO vlsu_slice)
	$(call views_expect_fail,views_lef_pin,\
	  $(call views_layout_check,vlsu_slice,LEF,$(VIEWS_DAMAGE)/renamed_pin.lef,$(VIEWS_GOOD_PORTS),$(VIEWS_TEST)/outline.txt),\
	  ^FAIL lef pins: 1 of the netlist's missing .lane_flush.$(views_comma) 1 extra .lane_flushed.)
	$(call views_expect_fail,views_odb_other_design,\
	  $(call views_layout_check,vlsu_slice,ODB,$(VIEWS_OUT)/vlsu/vlsu.odb,$(VIEWS_GOOD_PORTS),$(VIEWS_TEST)/die.txt),\
	  ^FAIL odb: vlsu.odb holds vlsu$(views_comma) not vlsu_slice)
	$(call views_expect_fail,views_gds_outline,\
	  $(call views_gds_check,vlsu_slice,$(VIEWS_GOOD)/vlsu_slice.gds,$(VIEWS_DAMAGE)/taller_outline.txt),\
	  ^FAIL gds: vlsu_slice.gds.* against [0-9.]+ x [0-9.]+ um;)
	$(call views_expect_fail,views_copy_missing,\
	  $(VIEWS_SUBMAKE) $(VIEWS_TEST)/copy/work/copy-vlsu_slice.log VIEWS_OUT=$(VIEWS_TEST)/copy \
	  VIEWS_GDS_vlsu_slice=$(VIEWS_DAMAGE)/missing.gds,\
	  FAIL copy: .*missing.gds is missing)
	$(call views_expect_fail,views_gds_truncated,\
	  $(call views_gds_check,vlsu_slice,$(VIEWS_DAMAGE)/truncated.gds,$(VIEWS_WORK)/outline-vlsu_slice.txt),\
	  ^FAIL gds: truncated.gds: )
	$(call views_expect_fail,views_flat_missing,\
	  python3 flow/views/flat_reports.py $(VIEWS_DAMAGE)/flat_missing $(VIEWS_TEST)/flat_missing --inputs $(VIEWS_FLAT_INPUTS),\
	  ^FAIL flat timing func FF: .*has no hold_paths.txt)
	$(call views_expect_fail,views_flat_stale,\
	  python3 flow/views/flat_reports.py $(VIEWS_DAMAGE)/flat_stale $(VIEWS_TEST)/flat_stale --inputs $(VIEWS_FLAT_INPUTS),\
	  ^FAIL flat timing func SS: .*older than)
	$(call views_expect_fail,views_incomplete,\
	  python3 flow/views/manifest.py $(VIEWS_DAMAGE)/incomplete --designs vlsu_slice,\
	  ^FAIL views vlsu_slice: missing ..vlsu_slice_shift_FF.sdc.)
