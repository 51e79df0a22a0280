comma := ,
space := $(subst ,, )
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= LVT

CELL_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,SEQ SIMPLE INVBUF AO OA,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(patsubst %,$(ASAP7_LIBS)/%.lib,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64)
GATESYN_LIBS := $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS))
LAYOUT_CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach group,SEQ SIMPLE INVBUF AO OA,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQCHECK_LIBS := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(LAYOUT_CELL_LIBS) $(MACRO_LIBS)))

# synthesis

$(ENGINE_BUILD)/synth.v: $(call sums,tools/synth.tcl constraints/rast_engine_func.sdc designs/rast_engine.json $(ENGINE_RTL_FILES))
	rm -rf $(ENGINE_BUILD)/synth_stages
	mkdir -p $(ENGINE_BUILD)
	gatesyn tools/synth.tcl top $(ENGINE) out $(ENGINE_BUILD) sdc constraints/rast_engine_func.sdc \
	    libs "$(CELL_LIBS)" macros "$(MACRO_LIBS)" files "$(ENGINE_RTL_FILES)" \
	    > $(ENGINE_BUILD)/synth.log 2>&1 || (tail -20 $(ENGINE_BUILD)/synth.log; exit 1)
	cp constraints/rast_engine_func.sdc $(ENGINE_BUILD)/synth.sdc
	grep -E "FLOW-04|PROOF-001" $(ENGINE_BUILD)/synth.log

$(TOP_BUILD)/synth.v: $(call sums,tools/synth.tcl constraints/scrubbird_rast_func.sdc design.json $(RTL_FILES))
	rm -rf $(TOP_BUILD)/synth_stages
	mkdir -p $(TOP_BUILD)
	gatesyn tools/synth.tcl top $(TOP) out $(TOP_BUILD) sdc constraints/scrubbird_rast_func.sdc \
	    libs "$(CELL_LIBS)" macros "$(MACRO_LIBS)" blackbox $(ENGINE) files "$(RTL_FILES)" \
	    > $(TOP_BUILD)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth.log; exit 1)
	cp constraints/scrubbird_rast_func.sdc $(TOP_BUILD)/synth.sdc
	grep -E "FLOW-04|PROOF-001" $(TOP_BUILD)/synth.log

# layout, with the procs that the stages take from the router's own commands
PNR := laypnr -exit
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl

# Equivalence of a netlist with its RTL; the engine is a black box at the top.
# scan_out is taken off both sides, since the RTL ties it low and the chains
# drive it in the layout. The checker refuses paths through the build link and
# inputs in its own folder, so it runs in the real folder with its inputs in in/.
# $(call eqcheck_netlist,level,netlist,folder,reference options,rtl files)
define eqcheck_netlist
	rm -rf $(3)
	mkdir -p $(3)/in
	cp -r build/$(1)/synth_stages $(3)/in/stages
	perl -0pe 's/,\s*scan_out\s*(?=[,)])//; s/\(\s*scan_out\s*,/(/; s/\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;/wire $$1scan_out;/' $(2) > $(3)/in/net.v
	gatesyn ref --top $(1) $(GATESYN_LIBS) $(4) --remove-port scan_out -o $(3)/in/ref.v --findings $(3)/in/ref.findings $(5) \
	    > $(3)/ref.log 2>&1 || (tail -20 $(3)/ref.log; exit 1)
	sed "s|@LIBERTY@|$(EQCHECK_LIBS)|" tools/eqcheck/$(1).yaml > $(3)/job.yaml
	cd $(realpath $(dir $(3)))/$(notdir $(3)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep Verdict run.log; exit $$status
endef

equiv-engine: $(ENGINE_BUILD)/synth.v tools/eqcheck/$(ENGINE).yaml
	$(call eqcheck_netlist,$(ENGINE),$<,$(ENGINE_BUILD)/eqcheck,,$(ENGINE_RTL_FILES))

equiv-top: $(TOP_BUILD)/synth.v tools/eqcheck/$(TOP).yaml
	$(call eqcheck_netlist,$(TOP),$<,$(TOP_BUILD)/eqcheck,--blackbox $(ENGINE),$(RTL_FILES))

equiv: equiv-engine equiv-top

equiv-engine-placed: $(ENGINE_LAYOUT)/placed.odb tools/eqcheck/$(ENGINE).yaml
	$(call eqcheck_netlist,$(ENGINE),$(ENGINE_LAYOUT)/placed.v,$(ENGINE_LAYOUT)/eqcheck,,$(ENGINE_RTL_FILES))

equiv-top-placed: $(TOP_LAYOUT)/placed.odb tools/eqcheck/$(TOP).yaml
	$(call eqcheck_netlist,$(TOP),$(TOP_LAYOUT)/placed.v,$(TOP_LAYOUT)/eqcheck,--blackbox $(ENGINE),$(RTL_FILES))

.PHONY: equiv equiv-engine equiv-top equiv-engine-placed equiv-top-placed

# The router's tree builder spends skew on timing unless a limit bounds it.
PNR_CTS_ARGS = -max_skew $(CTS_MAX_SKEW)
