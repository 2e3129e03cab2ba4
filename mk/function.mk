COVERAGE_JOBS ?= 8

.PHONY: coverage coverage-top coverage-slice coverage-eco

# The top on release 1.1's RTL, the slice, and the ECO's patched copy
coverage: coverage-top coverage-slice coverage-eco

coverage-top:
	signoff run signoff/vlsu.toml --only coverage -j $(COVERAGE_JOBS) --out build/signoff/coverage_top

coverage-slice:
	signoff run signoff/vlsu_slice.toml --only coverage -j $(COVERAGE_JOBS) --out build/signoff/coverage_slice

coverage-eco: eco-source
	signoff run signoff/vlsu_eco.toml --only coverage -j $(COVERAGE_JOBS) --out build/signoff/coverage_eco

# PROOFS OF SURVIVING MUTANTS
# A survivor that no test can catch is proved equivalent to the design here, module
# against mutated module (formal/arbiter_equiv.ys). arbiter-mutant-proof takes the ECO
# arbiter's survivor, bit 0 of due[p] stuck at 1 where waiting reads it
# (vlsu_arbiter.sv:47); arbiter-mutant-proof-fails sees the same proof fail on a mutant
# that changes the arbiter, bit 1 of due[p] stuck at 0 there.
.PHONY: arbiter-mutant-proof arbiter-mutant-proof-fails
FORMAL_WORK := $(BUILD)/formal
ARBITER_WAITING := assign waiting[p] = due[p] != IDLE;

# $(call arbiter_proof,FOLDER,MUTATED EXPRESSION): the proof's exit status
define arbiter_proof
	rm -rf $(FORMAL_WORK)/$(1) && mkdir -p $(FORMAL_WORK)/$(1) && \
	cp $(ECO_SOURCE)/rtl/vlsu_arbiter.sv $(FORMAL_WORK)/$(1)/original.sv && \
	python3 $(ROOT)/formal/mutant.py --source $(ECO_SOURCE)/rtl/vlsu_arbiter.sv --module vlsu_arbiter \
	  --text '$(ARBITER_WAITING)' --mutated "$(2)" --out $(FORMAL_WORK)/$(1)/mutant.sv && \
	cd $(FORMAL_WORK)/$(1) && yosys -q -l equiv.log $(ROOT)/formal/arbiter_equiv.ys > /dev/null 2>&1
endef

arbiter-mutant-proof: eco-source
	@$(call arbiter_proof,arbiter_waiting,assign waiting[p] = {due[p][2:1]$(comma) 1'b1} != IDLE;) \
	  || { echo "arbiter-mutant-proof: not proved, see $(FORMAL_WORK)/arbiter_waiting/equiv.log"; exit 1; }
	@grep -h "are proven and 0 are unproven" $(FORMAL_WORK)/arbiter_waiting/equiv.log
	@echo "arbiter-mutant-proof: vlsu_arbiter.sv:47, bit 0 of due[p] stuck at 1, proved equivalent"

arbiter-mutant-proof-fails: eco-source
	@if $(call arbiter_proof,arbiter_waiting_damaged,assign waiting[p] = {due[p][2]$(comma) 1'b0$(comma) due[p][0]} != IDLE;); \
	  then echo "arbiter-mutant-proof-fails: a mutant that changes the arbiter was proved equivalent"; exit 1; fi
	@grep -m1 -h "^ERROR: Found [0-9]* unproven" $(FORMAL_WORK)/arbiter_waiting_damaged/equiv.log
	@echo "arbiter-mutant-proof-fails: the damaged mutant is not proved, as it must not be"
