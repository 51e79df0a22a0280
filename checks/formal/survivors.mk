# equivalence of surviving mutants at the ports of their enclosing units

FORMAL := build/formal
FORMAL_TABLE := checks/formal/mutations.tsv
FORMAL_SOURCES := checks/formal/icg_model.sv checks/formal/macro_boxes.sv $(filter-out rtl/$(TOP).sv,$(RTL_FILES))
FORMAL_SECONDS := 3600
FORMAL_PROVER := fold; strash; scorr; dc2; scorr; print_stats; pdr

survivor_20_top := survivor_20_unit
survivor_20_cut := eng_coverage eng_window eng_xbar eng_lane eng_drain
survivor_20_assume :=
reset_stage_top := scrubbird_rast
reset_stage_cut := rast_intake rast_parambuf rast_tilelist rast_dispatch rast_bcast rast_engine rast_pixwr rast_ahb sync_bit
survivor_91_top := survivor_91_unit
survivor_91_cut := eng_inq eng_coverage eng_window eng_xbar eng_lane
survivor_91_assume := checks/formal/drain_queue_limit.sv checks/formal/drain_queue_assumed.sv
survivor_91_lemmas := checks/formal/drain_queue_limit.sv checks/formal/drain_queue_lemmas.sv

formal_unit = $(shell awk -F'\t' '$$1 == "$(1)" { print $$2 }' $(FORMAL_TABLE))

# the edited copy against the report's change to the netlist
# $(call formal_same_change,mutation)
define formal_same_change
FORMAL_TABLE=$(FORMAL_TABLE) FORMAL_NAME=$(1) FORMAL_MUTANT=$(FORMAL)/$(1)/mutant FORMAL_LISTING=$(FORMAL)/$(1)/cell.txt \
	    yosys -q -l $(FORMAL)/$(1)/same_change.log -c checks/formal/same_change.tcl > /dev/null \
	    || { echo "FAIL mutant $(1): the edited copy is not the report's change"; false; }
endef

# Build the proof and run it without bound: signal correspondence merges the
# registers that both sides share, then property-directed reachability
# (PDR) proves the rest or finds a counterexample.
# $(call formal_proof,folder,mode,unit,guarantees,mutant folder)
define formal_proof
FORMAL_MODE=$(2) FORMAL_TOP=$($(3)_top) FORMAL_CUT="$($(3)_cut)" FORMAL_ASSUME="$(4)" FORMAL_MUTANT=$(5) \
	    FORMAL_FILES="$(FORMAL_SOURCES) $(or $(wildcard checks/formal/$(3)_unit.sv),rtl/$(TOP).sv)" FORMAL_OUTPUT=$(1)/proof \
	    yosys -q -l $(1)/proof_build.log -c checks/formal/proof.tcl > /dev/null \
	&& { timeout $(FORMAL_SECONDS) yosys-abc -c "read_aiger $(1)/proof.aig; $(FORMAL_PROVER)" \
	    > $(1)/proof.log 2>&1 || true; } \
	&& tail -3 $(1)/proof.log
endef

# Only the prover's own words count: a proof, or a counterexample.
formal_verdict = $$(if grep -q "^Property proved" $(1)/proof.log; then echo PROVED; \
	elif grep -q "was asserted in frame" $(1)/proof.log; then echo COUNTEREXAMPLE; else echo UNDECIDED; fi)

# $(call formal_mutant,mutation)
define formal_mutant
rm -rf $(FORMAL)/$(1) && mkdir -p $(FORMAL)/$(1) \
	&& python3 -B checks/formal/mutate.py --table $(FORMAL_TABLE) --name $(1) --output $(FORMAL)/$(1)/mutant \
	&& $(call formal_same_change,$(1)) \
	&& $(call formal_proof,$(FORMAL)/$(1),equivalence,$(call formal_unit,$(1)),$($(call formal_unit,$(1))_assume),$(FORMAL)/$(1)/mutant)
endef

prove-mutant-%:
	$(call formal_mutant,$*)
	@verdict=$(call formal_verdict,$(FORMAL)/$*); test "$$verdict" = PROVED \
	    || { echo "FAIL mutant $*: $$verdict"; false; }
	@echo "PASS mutant $*: equivalent at the ports of $(call formal_unit,$*)_unit"

refute-mutant-%:
	$(call formal_mutant,$*)
	@verdict=$(call formal_verdict,$(FORMAL)/$*); test "$$verdict" = COUNTEREXAMPLE \
	    || { echo "FAIL mutant $*: $$verdict where a counterexample was due"; false; }
	@echo "PASS mutant $*: counterexample at the ports of $(call formal_unit,$*)_unit"

# the drain's guarantees and counter relations, on the original engine
prove-lemmas-91:
	rm -rf $(FORMAL)/lemmas-91 && mkdir -p $(FORMAL)/lemmas-91
	$(call formal_proof,$(FORMAL)/lemmas-91,lemmas,survivor_91,$(survivor_91_lemmas),)
	@verdict=$(call formal_verdict,$(FORMAL)/lemmas-91); test "$$verdict" = PROVED \
	    || { echo "FAIL lemmas 91: $$verdict"; false; }
	@echo "PASS lemmas 91: the drain's counters hold their relations under its guarantees"

# The unit of mutant 20 repeats the top level's reset stage. In the top
# level itself, engine 2's reset agrees with the broadcast's from the first
# edge on. Signal correspondence alone settles it, and PDR then has no
# property left to report on, so PDR runs alone.
prove-reset-stage: FORMAL_PROVER := fold; strash; pdr
prove-reset-stage:
	rm -rf $(FORMAL)/reset-stage && mkdir -p $(FORMAL)/reset-stage
	$(call formal_proof,$(FORMAL)/reset-stage,lemmas,reset_stage,checks/formal/reset_stage.sv,)
	@verdict=$(call formal_verdict,$(FORMAL)/reset-stage); test "$$verdict" = PROVED \
	    || { echo "FAIL reset stage: $$verdict"; false; }
	@echo "PASS reset stage: engine_rst_n is the inverse of bcast_rst after the first edge"

prove-survivors: prove-reset-stage prove-lemmas-91 prove-mutant-20 prove-mutant-91 prove-engine-mutant-0

# mutant 0 of the engine's draw: the lane's horizontal term saturating at
# 15871 in place of 16383 changes no accumulator write
prove-engine-mutant-0:
	mkdir -p $(FORMAL)
	cd checks/formal && sby -f -d $(abspath $(FORMAL))/lane-far-term lane_far_term.sby proof

engine-mutant-0-negative:
	mkdir -p $(FORMAL)
	cd checks/formal && sby -f -d $(abspath $(FORMAL))/lane-far-term-negative lane_far_term.sby negative

# The drain's guarantees are assumed in the proofs. Every bench run checks
# them, and the counter relations, in all four engines of the design.
FORMAL_BENCH_TESTS := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
FORMAL_CHECKED := checks/formal/drain_queue_limit.sv checks/formal/drain_queue_checked.sv

# $(call guarantee_run,folder,rtl files,test)
define guarantee_run
mkdir -p $(1) && { $(call simulate_rtl,scrubbird_rast_tb,$(wildcard tb/macros/*.v) $(2) $(FORMAL_CHECKED) $(CHECK_BENCH_FILES),\
    +test=$(3)) > $(1)/$(3).log 2>&1; status=$$?; \
    if [ $$status = 0 ] && grep -qx "BENCH PASS" $(1)/$(3).log && ! grep -q "drain guarantee" $(1)/$(3).log; \
    then echo "PASS guarantees $(3)"; else echo "FAIL guarantees $(3): $$(grep -m1 'drain guarantee' $(1)/$(3).log || tail -1 $(1)/$(3).log)"; false; fi; }
endef

check-drain-guarantees:
	status=0; for test in $(FORMAL_BENCH_TESTS); do \
	    $(call guarantee_run,$(FORMAL)/guarantees,$(RTL_FILES),$$test) || status=1; \
	done; exit $$status

# neighbouring changes that a port sees, so each harness must find a counterexample
prove-survivors-negative: refute-mutant-20-reset-middle refute-mutant-91-entry-0 reset-stage-negative lemmas-negative \
	same-change-negative check-drain-guarantees-negative engine-mutant-0-negative

# the bench on a drain that keeps a drained tile in its rendered count
check-drain-guarantees-negative:
	rm -rf $(FORMAL)/guarantees-broken && mkdir -p $(FORMAL)/guarantees-broken
	python3 -B checks/formal/mutate.py --table $(FORMAL_TABLE) --name 91-rendered-kept --output $(FORMAL)/guarantees-broken/mutant
	! ( $(call guarantee_run,$(FORMAL)/guarantees-broken,$(patsubst rtl/eng_drain.sv,$(FORMAL)/guarantees-broken/mutant/eng_drain.sv,$(RTL_FILES)),split) )
	grep -q "drain guarantee: the drain's counters lost their relation" $(FORMAL)/guarantees-broken/split.log

# a top level whose engines leave reset a stage before the broadcast
reset-stage-negative: FORMAL_PROVER := fold; strash; pdr
reset-stage-negative:
	rm -rf $(FORMAL)/reset-stage-early && mkdir -p $(FORMAL)/reset-stage-early
	python3 -B checks/formal/mutate.py --table $(FORMAL_TABLE) --name reset-stage-early --output $(FORMAL)/reset-stage-early/mutant
	$(call formal_proof,$(FORMAL)/reset-stage-early,lemmas,reset_stage,checks/formal/reset_stage.sv,$(FORMAL)/reset-stage-early/mutant)
	@verdict=$(call formal_verdict,$(FORMAL)/reset-stage-early); test "$$verdict" = COUNTEREXAMPLE \
	    || { echo "FAIL reset stage negative: $$verdict where a counterexample was due"; false; }
	@echo "PASS reset stage negative: counterexample on the early engine reset"

# a drain that keeps a drained tile in its rendered count
lemmas-negative:
	rm -rf $(FORMAL)/lemmas-broken && mkdir -p $(FORMAL)/lemmas-broken
	python3 -B checks/formal/mutate.py --table $(FORMAL_TABLE) --name 91-rendered-kept --output $(FORMAL)/lemmas-broken/mutant
	$(call formal_proof,$(FORMAL)/lemmas-broken,lemmas,survivor_91,$(survivor_91_lemmas),$(FORMAL)/lemmas-broken/mutant)
	@verdict=$(call formal_verdict,$(FORMAL)/lemmas-broken); test "$$verdict" = COUNTEREXAMPLE \
	    || { echo "FAIL lemmas negative: $$verdict where a counterexample was due"; false; }
	@echo "PASS lemmas negative: counterexample on the broken drain"

# an edit of the middle stage's reset against a change of the output stage's
same-change-negative:
	rm -rf $(FORMAL)/20-wrong-line && mkdir -p $(FORMAL)/20-wrong-line
	python3 -B checks/formal/mutate.py --table $(FORMAL_TABLE) --name 20-wrong-line --output $(FORMAL)/20-wrong-line/mutant
	! ( $(call formal_same_change,20-wrong-line) ) > $(FORMAL)/20-wrong-line/verdict.log
	cat $(FORMAL)/20-wrong-line/verdict.log
	grep -q "unproven .equiv cells" $(FORMAL)/20-wrong-line/same_change.log

.PHONY: prove-survivors prove-engine-mutant-0 engine-mutant-0-negative prove-reset-stage reset-stage-negative prove-survivors-negative check-drain-guarantees check-drain-guarantees-negative prove-lemmas-91 lemmas-negative same-change-negative
