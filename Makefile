export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

REV ?= a
ENGINE := rast_engine
TOP := scrubbird_rast
ENGINE_BUILD := build/$(ENGINE)
TOP_BUILD := build/$(TOP)
ENGINE_LAYOUT := $(ENGINE_BUILD)/$(REV)
TOP_LAYOUT := $(TOP_BUILD)/$(REV)

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_FILES := $(call json_files,design.json)
ENGINE_RTL_FILES := $(call json_files,designs/$(ENGINE).json)

all: synth layout

# A stage restarts when the content of a source file changes, not its date: each
# source stands behind a checksum file that is rewritten only when it differs.
SUMS := build/sums
sums = $(patsubst %,$(SUMS)/%.md5,$(1))

$(SUMS)/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth-engine: $(ENGINE_BUILD)/synth.v
synth-top: $(TOP_BUILD)/synth.v
synth: synth-engine synth-top

# sign-off
check:
	@test "$(sort $(wildcard rtl/*.sv))" = "$(sort $(RTL_FILES))" || (echo "design.json does not list exactly rtl/*.sv"; exit 1)
	signoff run signoff/$(ENGINE).toml --only lock,design,bench,coverage
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage

# The top's draw of mutants covers the engine's RTL too, since the engine is
# simulated as RTL inside the top's bench.
check-mutants:
	signoff run signoff/$(TOP).toml --only mutants --out build/signoff/$(TOP)-mutants

early: synth
	signoff run signoff/$(ENGINE).toml --early $(ENGINE_BUILD)/synth.v -D rev=$(REV)
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/synth.v -D rev=$(REV)

# Both revisions are built side by side; the sign-off runs take their turns,
# one at a time, and each level's verdict is gathered at the end.
SIGNOFF_FLAGS ?=
SIGNOFF_TURN = flock build/signoff.lock

signoff:
	rm -rf build/verdicts && mkdir -p build/verdicts
	$(MAKE) synth
	$(MAKE) -k -j2 signoff-a signoff-b; status=$$?; \
	$(MAKE) compare-revisions > build/verdicts/compare-revisions.log 2>&1 \
	    && echo "compare-revisions: PASS" >> build/verdicts/summary \
	    || { echo "compare-revisions: FAIL" >> build/verdicts/summary; status=1; }; \
	cat build/verdicts/summary; \
	exit $$status

signoff-a signoff-b: signoff-%:
	$(MAKE) REV=$* signoff-revision

signoff-revision:
	mkdir -p build/verdicts
	status=0; \
	$(MAKE) final-engine views-engine-final || status=1; \
	$(SIGNOFF_TURN) signoff run signoff/$(ENGINE).toml -D rev=$(REV) $(SIGNOFF_FLAGS) \
	    > build/verdicts/$(ENGINE)-$(REV).log 2>&1 || status=1; \
	echo "$(ENGINE)-$(REV): $$(tail -1 build/verdicts/$(ENGINE)-$(REV).log)" >> build/verdicts/summary; \
	$(MAKE) final-top || status=1; \
	$(SIGNOFF_TURN) signoff run signoff/$(TOP).toml -D rev=$(REV) $(SIGNOFF_FLAGS) \
	    > build/verdicts/$(TOP)-$(REV).log 2>&1 || status=1; \
	echo "$(TOP)-$(REV): $$(tail -1 build/verdicts/$(TOP)-$(REV).log)" >> build/verdicts/summary; \
	$(MAKE) -k CHECK_STAGE=final check-own > build/verdicts/check-own-$(REV).log 2>&1 \
	    && echo "check-own-$(REV): PASS" >> build/verdicts/summary \
	    || { echo "check-own-$(REV): FAIL" >> build/verdicts/summary; status=1; }; \
	exit $$status

# Proofs that a mutant changes no port, outside CI. Each proof has a negative
# task that must fail.
PROOFS := lane_far_term

prove: $(PROOFS:%=prove-%)

prove-%:
	mkdir -p build/formal
	cd formal && sby -f -d ../build/formal/$*-proof $*.sby proof
	cd formal && sby -f -d ../build/formal/$*-negative $*.sby negative

clean:
	rm -rf $(ENGINE_BUILD) $(TOP_BUILD) build/handoff

.PHONY: all synth synth-engine synth-top check check-mutants prove early signoff signoff-a signoff-b signoff-revision clean

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include checks/checks.mk
