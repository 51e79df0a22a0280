# The block's abstract and Liberty, from its routed layout on the routed
# engine's views. Like the engine's, each Liberty view is written in a
# session of its own; the corners run one after another, since they share
# the stage's log.
TOP_VIEWS := $(TOP_LAYOUT)/$(TOP).lef $(foreach corner,$(CORNERS),$(TOP_LAYOUT)/$(TOP)_$(corner).lib)

$(TOP_LAYOUT)/$(TOP).lef: $(call sums,flow/top/abstract.tcl) $(TOP_LAYOUT)/final.odb
	$(call top_stage,abstract)

$(TOP_LAYOUT)/$(TOP)_%.lib: $(call sums,flow/top/timing_model.tcl) $(TOP_LAYOUT)/final.odb $(ENGINE_LAYOUT)/$(ENGINE)_%.lib
	$(call top_stage,timing_model,CORNER=$*)
	mv $(TOP_LAYOUT)/timing_model.log $(TOP_LAYOUT)/timing_model_$*.log

$(TOP_LAYOUT)/$(TOP)_TT.lib: | $(TOP_LAYOUT)/$(TOP)_SS.lib
$(TOP_LAYOUT)/$(TOP)_FF.lib: | $(TOP_LAYOUT)/$(TOP)_TT.lib

views-top: views-engine-final
	$(MAKE) ENGINE_VIEW_FROM=final $(TOP_VIEWS)

# hand-off views of both levels for one revision, in build/handoff/REV/LEVEL
HANDOFF := build/handoff/$(REV)

# $(call handoff_copy,level,view name,source)
define handoff_copy
$(HANDOFF)/$(1)/$(2): $(3)
	mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(HANDOFF)/$(1)/$(2)
endef

# Every port check and clock-to-output arc of a hand-off Liberty view is moved
# towards pessimism: setup constraints and late clock-to-output times by
# VIEW_SETUP_GUARD_PS, hold constraints and early clock-to-output times by
# VIEW_HOLD_GUARD_PS. The writer leaves out the full adder's arc from its carry
# output to its sum, so an input whose worst path takes that arc gets too
# short a setup. It also stands a lumped capacitance for the clock pin's net,
# into which the cell that drives clk is up to 2.2 ps slower than into the
# routed net. The integration notes derive both figures. The views that the
# flow and the sign-off read are left as written; flat timing across the
# engines' boundary is an own check.
VIEW_SETUP_GUARD_PS := 7
VIEW_HOLD_GUARD_PS := 3

# $(call handoff_view,level,corner,layout folder)
define handoff_view
$(HANDOFF)/$(1)/$(1)_$(2).lib: $(call sums,flow/view_guard.py flow/handoff.mk) $(3)/$(1)_$(2).lib
	mkdir -p $$(@D)
	python3 -B flow/view_guard.py --setup-ps $(VIEW_SETUP_GUARD_PS) --hold-ps $(VIEW_HOLD_GUARD_PS) \
	    --input $(3)/$(1)_$(2).lib --output $$@
HANDOFF_FILES += $(HANDOFF)/$(1)/$(1)_$(2).lib
endef

# Plain constraints of one mode, with each at_mean_arrival of the sources
# resolved on the routed netlist and parasitics of the hand-off, so that
# they can be read without the sign-off command.
# $(call handoff_sdc,level,layout folder,mode,lower level's timing views by corner)
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(3).sdc: $(call sums,flow/handoff_sdc.tcl $(FLOW_COMMON) constraints/$(1)_$(3).sdc) \
	    $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $(filter %.lib,$(4))
	mkdir -p $$(@D)
	LEVEL=$(1) REV=$(REV) NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1).spef \
	    SDC=constraints/$(1)_$(3).sdc BLOCK_VIEWS="$(4)" OUTPUT=$$@ $(PNR) flow/handoff_sdc.tcl \
	    > $(2)/handoff_sdc_$(3).log 2>&1 || (tail -20 $(2)/handoff_sdc_$(3).log; exit 1)
HANDOFF_FILES += $(HANDOFF)/$(1)/$(1)_$(3).sdc
endef

# $(call handoff_level,level,layout folder,lower level's timing views by corner)
define handoff_level
$(call handoff_copy,$(1),$(1).gds,$(2)/final.gds)
$(call handoff_copy,$(1),$(1)_synth.v,build/$(1)/synth.v)
$(call handoff_copy,$(1),$(1).v,$(2)/final.v)
$(call handoff_copy,$(1),$(1).spef,$(2)/final.spef)
$(call handoff_sdc,$(1),$(2),func,$(3))
$(call handoff_sdc,$(1),$(2),shift,$(3))
$(call handoff_copy,$(1),$(1).lef,$(2)/$(1).lef)
$(foreach corner,$(CORNERS),$(eval $(call handoff_view,$(1),$(corner),$(2))))

$(HANDOFF)/$(1)/pins.csv: $(call sums,flow/pin_list.py) $(2)/final.def
	mkdir -p $$(@D)
	python3 -B flow/pin_list.py --def $(2)/final.def --output $$@
HANDOFF_FILES += $(HANDOFF)/$(1)/pins.csv
endef

HANDOFF_ENGINE_VIEWS := $(foreach corner,$(CORNERS),$(corner) $(HANDOFF)/$(ENGINE)/$(ENGINE)_$(corner).lib)
$(eval $(call handoff_level,$(ENGINE),$(ENGINE_LAYOUT)))
$(eval $(call handoff_level,$(TOP),$(TOP_LAYOUT),$(HANDOFF_ENGINE_VIEWS)))

# The layouts and views are built first, each make call on the routed
# engine's views; what is current is left as it is.
handoff-rev:
	$(MAKE) final-top
	$(MAKE) views-top
	$(MAKE) ENGINE_VIEW_FROM=final handoff-files

handoff-files: $(HANDOFF_FILES)

handoff:
	$(MAKE) REV=a handoff-rev
	$(MAKE) REV=b handoff-rev

.PHONY: views-top handoff handoff-rev handoff-files
