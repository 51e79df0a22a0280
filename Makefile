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

signoff:
	status=0; \
	for rev in a b; do \
	    $(MAKE) REV=$$rev final-engine views-engine-final || status=1; \
	    signoff run signoff/$(ENGINE).toml -D rev=$$rev || status=1; \
	    $(MAKE) REV=$$rev final-top || status=1; \
	    signoff run signoff/$(TOP).toml -D rev=$$rev || status=1; \
	    $(MAKE) -k REV=$$rev CHECK_STAGE=final check-own || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(ENGINE_BUILD) $(TOP_BUILD) build/handoff

.PHONY: all synth synth-engine synth-top check check-mutants early signoff clean

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include checks/checks.mk
