# equivalence of surviving mutants at the ports of their enclosing units

FORMAL := build/formal
FORMAL_TABLE := checks/formal/mutations.tsv
FORMAL_SOURCES := checks/formal/icg_model.sv checks/formal/macro_boxes.sv $(filter-out rtl/$(TOP).sv,$(RTL_FILES))

survivor_20_top := survivor_20_unit
survivor_20_cut := eng_coverage eng_window eng_xbar eng_lane eng_drain
survivor_20_assume :=
survivor_91_top := survivor_91_unit
survivor_91_cut := eng_inq eng_coverage eng_window eng_xbar eng_lane
survivor_91_assume := checks/formal/drain_queue_limit.sv

formal_unit = $(shell awk -F'\t' '$$1 == "$(1)" { print $$2 }' $(FORMAL_TABLE))

# the edited copy against the report's change to the netlist
# $(call formal_same_change,mutation)
define formal_same_change
FORMAL_TABLE=$(FORMAL_TABLE) FORMAL_NAME=$(1) FORMAL_MUTANT=$(FORMAL)/$(1)/mutant FORMAL_LISTING=$(FORMAL)/$(1)/cell.txt \
	    yosys -q -l $(FORMAL)/$(1)/same_change.log -c checks/formal/same_change.tcl > /dev/null \
	    || { echo "FAIL mutant $(1): the edited copy is not the report's change"; false; }
endef

# Build the mutated copy, the miter of the unit and prove it without bound.
# The proof's own status, not its exit code, is the verdict.
# $(call formal_run,mutation,unit)
define formal_run
rm -rf $(FORMAL)/$(1) && mkdir -p $(FORMAL)/$(1) \
	&& python3 -B checks/formal/mutate.py --table $(FORMAL_TABLE) --name $(1) --output $(FORMAL)/$(1)/mutant \
	&& $(call formal_same_change,$(1)) \
	&& FORMAL_TOP=$($(2)_top) FORMAL_CUT="$($(2)_cut)" FORMAL_ASSUME="$($(2)_assume)" FORMAL_MUTANT=$(FORMAL)/$(1)/mutant \
	    FORMAL_FILES="$(FORMAL_SOURCES) checks/formal/$(2)_unit.sv" FORMAL_OUTPUT=$(FORMAL)/$(1)/miter.il \
	    yosys -q -l $(FORMAL)/$(1)/miter.log -c checks/formal/miter.tcl > /dev/null \
	&& cp checks/formal/prove.sby $(FORMAL)/$(1)/ \
	&& { (cd $(FORMAL)/$(1) && sby -f prove.sby > sby.log 2>&1) || true; } \
	&& tail -4 $(FORMAL)/$(1)/sby.log
endef

formal_status = $$(cut -d' ' -f1 $(FORMAL)/$(1)/prove/status 2>/dev/null || echo MISSING)

prove-mutant-%:
	$(call formal_run,$*,$(call formal_unit,$*))
	@status=$(call formal_status,$*); test "$$status" = PASS \
	    || { echo "FAIL mutant $*: proof ended $$status"; false; }
	@echo "PASS mutant $*: equivalent at the ports of $(call formal_unit,$*)_unit"

refute-mutant-%:
	$(call formal_run,$*,$(call formal_unit,$*))
	@status=$(call formal_status,$*); test "$$status" = FAIL \
	    || { echo "FAIL mutant $*: expected a counterexample, proof ended $$status"; false; }
	@echo "PASS mutant $*: counterexample at the ports of $(call formal_unit,$*)_unit"

prove-survivors: prove-mutant-20 prove-mutant-91

# neighbouring changes that a port sees, so each harness must find a counterexample
prove-survivors-negative: refute-mutant-20-reset-middle refute-mutant-91-entry-0 same-change-negative

# an edit of the middle stage's reset against a change of the output stage's
same-change-negative:
	rm -rf $(FORMAL)/20-wrong-line && mkdir -p $(FORMAL)/20-wrong-line
	python3 -B checks/formal/mutate.py --table $(FORMAL_TABLE) --name 20-wrong-line --output $(FORMAL)/20-wrong-line/mutant
	! ( $(call formal_same_change,20-wrong-line) ) > $(FORMAL)/20-wrong-line/verdict.log
	cat $(FORMAL)/20-wrong-line/verdict.log
	grep -q "unproven .equiv cells" $(FORMAL)/20-wrong-line/same_change.log

.PHONY: prove-survivors prove-survivors-negative same-change-negative
