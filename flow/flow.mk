ENGINE_NETLIST ?= $(ENGINE_BUILD)/synth.v
ENGINE_SDC ?= $(ENGINE_BUILD)/synth.sdc
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
TOP_SDC ?= $(TOP_BUILD)/synth.sdc
FLOW_COMMON := $(wildcard flow/common/*.tcl) tools/layout_hooks.tcl
CORNERS := SS TT FF
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit

# one stage of a level: $(call stage,level,stage,layout folder,netlist,sdc,more environment)
define stage
	mkdir -p $(3)
	REV=$(REV) RESULTS=$(3) NETLIST=$(4) SDC=$(5) $(6) $(PNR) flow/$(1)/$(2).tcl > $(3)/$(2).log 2>&1 \
	    || (tail -30 $(3)/$(2).log; exit 1)
endef

# engine
engine_stage = $(call stage,engine,$(1),$(ENGINE_LAYOUT),$(ENGINE_NETLIST),$(ENGINE_SDC),$(2))

$(ENGINE_LAYOUT)/floorplan.odb: $(call sums,flow/engine/floorplan.tcl $(FLOW_COMMON)) $(ENGINE_NETLIST)
	$(call engine_stage,floorplan)

$(ENGINE_LAYOUT)/pdn.odb: $(call sums,flow/engine/pdn.tcl) $(ENGINE_LAYOUT)/floorplan.odb
	$(call engine_stage,pdn)

$(ENGINE_LAYOUT)/scan.odb: $(call sums,flow/engine/scan.tcl) $(ENGINE_LAYOUT)/pdn.odb
	$(call engine_stage,scan)

$(ENGINE_LAYOUT)/global_place.odb: $(call sums,flow/engine/global_place.tcl) $(ENGINE_LAYOUT)/scan.odb $(ENGINE_SDC)
	$(call engine_stage,global_place)

$(ENGINE_LAYOUT)/stitch.odb: $(call sums,flow/engine/stitch.tcl) $(ENGINE_LAYOUT)/global_place.odb
	$(call engine_stage,stitch)

$(ENGINE_LAYOUT)/placed.odb: $(call sums,flow/engine/place.tcl) $(ENGINE_LAYOUT)/stitch.odb
	$(call engine_stage,place)

# The engine's views come from its placement in CI, which ends there, and
# from its routed database (ENGINE_VIEW_FROM=final) for the routed top level
# and the hand-off.
ENGINE_VIEW_FROM ?= placed

$(ENGINE_LAYOUT)/rast_engine.lef: $(call sums,flow/engine/abstract.tcl) $(ENGINE_LAYOUT)/$(ENGINE_VIEW_FROM).odb
	$(call engine_stage,abstract,VIEW_FROM=$(ENGINE_VIEW_FROM))

$(ENGINE_LAYOUT)/rast_engine_%.lib: $(call sums,flow/engine/timing_model.tcl) $(ENGINE_LAYOUT)/$(ENGINE_VIEW_FROM).odb
	$(call stage,engine,timing_model,$(ENGINE_LAYOUT),$(ENGINE_NETLIST),$(ENGINE_SDC),CORNER=$* VIEW_FROM=$(ENGINE_VIEW_FROM))
	mv $(ENGINE_LAYOUT)/timing_model.log $(ENGINE_LAYOUT)/timing_model_$*.log

ENGINE_VIEWS := $(ENGINE_LAYOUT)/rast_engine.lef $(foreach corner,$(CORNERS),$(ENGINE_LAYOUT)/rast_engine_$(corner).lib)

floorplan-engine: $(ENGINE_LAYOUT)/pdn.odb
stitch-engine: $(ENGINE_LAYOUT)/stitch.odb
place-engine: $(ENGINE_LAYOUT)/placed.odb
views-engine: $(ENGINE_VIEWS)

# top level
top_stage = $(call stage,top,$(1),$(TOP_LAYOUT),$(TOP_NETLIST),$(TOP_SDC),ENGINE_RESULTS=$(ENGINE_LAYOUT) $(2))

$(TOP_LAYOUT)/floorplan.odb: $(call sums,flow/top/floorplan.tcl $(FLOW_COMMON)) $(TOP_NETLIST) $(ENGINE_VIEWS)
	$(call top_stage,floorplan)

$(TOP_LAYOUT)/pdn.odb: $(call sums,flow/top/pdn.tcl) $(TOP_LAYOUT)/floorplan.odb
	$(call top_stage,pdn)

$(TOP_LAYOUT)/scan.odb: $(call sums,flow/top/scan.tcl) $(TOP_LAYOUT)/pdn.odb
	$(call top_stage,scan)

$(TOP_LAYOUT)/global_place.odb: $(call sums,flow/top/global_place.tcl) $(TOP_LAYOUT)/scan.odb $(TOP_SDC)
	$(call top_stage,global_place)

$(TOP_LAYOUT)/stitch.odb: $(call sums,flow/top/stitch.tcl) $(TOP_LAYOUT)/global_place.odb
	$(call top_stage,stitch)

$(TOP_LAYOUT)/placed.odb: $(call sums,flow/top/place.tcl) $(TOP_LAYOUT)/stitch.odb
	$(call top_stage,place)

floorplan-top: $(TOP_LAYOUT)/pdn.odb
stitch-top: $(TOP_LAYOUT)/stitch.odb
place-top: $(TOP_LAYOUT)/placed.odb

layout: place-engine views-engine place-top

# pictures of revision a
runs/$(ENGINE)_placed.png: flow/picture.tcl $(ENGINE_LAYOUT)/placed.odb
	DEF=$(ENGINE_LAYOUT)/placed.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(ENGINE_LAYOUT)/picture.log 2>&1 \
	    || (tail -20 $(ENGINE_LAYOUT)/picture.log; exit 1)

runs/$(TOP)_placed.png: flow/picture.tcl $(TOP_LAYOUT)/placed.odb
	DEF=$(TOP_LAYOUT)/placed.def LEFS=$(ENGINE_LAYOUT)/rast_engine.lef IMAGE=$@ $(PICTURE) flow/picture.tcl \
	    > $(TOP_LAYOUT)/picture.log 2>&1 || (tail -20 $(TOP_LAYOUT)/picture.log; exit 1)

pictures: runs/$(ENGINE)_placed.png runs/$(TOP)_placed.png

# the routed top level of a revision, on the routed engine's abstract
runs/$(TOP)_final_$(REV).png: flow/picture.tcl $(TOP_LAYOUT)/final.odb
	DEF=$(TOP_LAYOUT)/final.def LEFS=$(ENGINE_LAYOUT)/rast_engine.lef IMAGE=$@ $(PICTURE) flow/picture.tcl \
	    > $(TOP_LAYOUT)/picture_final.log 2>&1 || (tail -20 $(TOP_LAYOUT)/picture_final.log; exit 1)

pictures-final: runs/$(TOP)_final_$(REV).png

# floorplan and scan targets on the placed levels, and a fixture that must fail
check-floorplan: $(ENGINE_LAYOUT)/placed.odb $(TOP_LAYOUT)/placed.odb
	tclsh flow/check_floorplan.tcl $(REV) $(ENGINE_LAYOUT) $(TOP_LAYOUT)
	! tclsh flow/check_floorplan.tcl $(REV) $(ENGINE_LAYOUT) $(TOP_LAYOUT) tests/cases/floorplan_pin_east.def \
	    > $(TOP_LAYOUT)/check_fixture.log 2>&1
	grep -q "east edge" $(TOP_LAYOUT)/check_fixture.log
	perl -pe 's/^(ROW \S+ \S+) \d+ /$$1 0 / if !$$done && /^ROW / && ($$done = 1)' $(TOP_LAYOUT)/placed.def \
	    > $(TOP_LAYOUT)/check_setback.def
	! tclsh flow/check_floorplan.tcl $(REV) $(ENGINE_LAYOUT) $(TOP_LAYOUT) $(TOP_LAYOUT)/check_setback.def \
	    > $(TOP_LAYOUT)/check_setback.log 2>&1
	grep -q "FAIL setback: top rows stand 0.000 " $(TOP_LAYOUT)/check_setback.log

# sign-off's early checks on each placed level
early-engine-placed: $(ENGINE_LAYOUT)/placed.odb
	signoff run signoff/$(ENGINE).toml --early $(ENGINE_LAYOUT)/placed.def -D rev=$(REV)

early-top-placed: $(TOP_LAYOUT)/placed.odb $(ENGINE_VIEWS)
	signoff run signoff/$(TOP).toml --early $(TOP_LAYOUT)/placed.def -D rev=$(REV)

# The layout is built first; equivalence and the early checks then run side
# by side, which keeps the whole within about 20 minutes.
ci:
	$(MAKE) check
	$(MAKE) check-units check-units-negative
	$(MAKE) -j2 check-mutants ci-layout
	$(MAKE) -j3 equiv-engine-placed early-engine-placed early-top-placed
	$(MAKE) check-floorplan

# the mutants run only simulates, so it goes side by side with the layout
ci-layout:
	$(MAKE) synth
	$(MAKE) place-engine views-engine place-top

.PHONY: floorplan-engine stitch-engine place-engine views-engine floorplan-top stitch-top place-top \
	layout pictures pictures-final check-floorplan early-engine-placed early-top-placed ci ci-layout

# Clock tree, routing and the final database, outside CI. Each stage is judged
# before the next: no overflow and timing near met at global routing.
CTS_MAX_SKEW ?= 30
LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KIT_GDS := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*L_220121a.gds)
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*L_1x_220121a.lef) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile*.lef)

# The memories have no layout in the kit, so their cells stay empty.
GDS_ALLOW_EMPTY := fake.*

# $(call gds,layout folder,more LEF files,more GDS files)
define gds
	klayout -zz -r flow/gds.py -rd tech=$(LYT) -rd lefs="$(abspath $(KIT_LEFS) $(2))" \
	    -rd design_def=$(1)/final.def -rd cells_gds="$(KIT_GDS) $(3)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	    -rd out=$(1)/final.gds > $(1)/gds.log 2>&1 || (tail -20 $(1)/gds.log; exit 1)
endef

$(ENGINE_LAYOUT)/cts.odb: $(call sums,flow/engine/cts.tcl) $(ENGINE_LAYOUT)/placed.odb
	$(call engine_stage,cts,CTS_ARGS="$(PNR_CTS_ARGS)")

$(ENGINE_LAYOUT)/global_route.odb: $(call sums,flow/engine/global_route.tcl) $(ENGINE_LAYOUT)/cts.odb
	$(call engine_stage,global_route)

$(ENGINE_LAYOUT)/route.odb: $(call sums,flow/engine/route.tcl) $(ENGINE_LAYOUT)/global_route.odb
	$(call engine_stage,route)

$(ENGINE_LAYOUT)/final.odb: $(call sums,flow/engine/final.tcl) $(ENGINE_LAYOUT)/route.odb
	$(call engine_stage,final)

$(ENGINE_LAYOUT)/final.gds: $(call sums,flow/gds.py) $(ENGINE_LAYOUT)/final.odb
	$(call gds,$(ENGINE_LAYOUT))

cts-engine: $(ENGINE_LAYOUT)/cts.odb
global-route-engine: $(ENGINE_LAYOUT)/global_route.odb
route-engine: $(ENGINE_LAYOUT)/route.odb
final-engine: $(ENGINE_LAYOUT)/final.gds

.PHONY: cts-engine global-route-engine route-engine final-engine

$(TOP_LAYOUT)/cts.odb: $(call sums,flow/top/cts.tcl) $(TOP_LAYOUT)/placed.odb
	$(call top_stage,cts,CTS_ARGS="$(PNR_CTS_ARGS)")

$(TOP_LAYOUT)/global_route.odb: $(call sums,flow/top/global_route.tcl) $(TOP_LAYOUT)/cts.odb
	$(call top_stage,global_route)

$(TOP_LAYOUT)/route.odb: $(call sums,flow/top/route.tcl) $(TOP_LAYOUT)/global_route.odb
	$(call top_stage,route)

# the last hold misses are mended on the routed database
$(TOP_LAYOUT)/eco.odb: $(call sums,flow/top/eco.tcl flow/top/extraction.tcl flow/extract.tcl) $(TOP_LAYOUT)/route.odb
	$(call top_stage,eco)

$(TOP_LAYOUT)/final.odb: $(call sums,flow/top/final.tcl flow/top/extraction.tcl flow/extract.tcl) $(TOP_LAYOUT)/eco.odb
	$(call top_stage,final)

$(TOP_LAYOUT)/final.gds: $(call sums,flow/gds.py) $(TOP_LAYOUT)/final.odb $(ENGINE_LAYOUT)/final.gds
	$(call gds,$(TOP_LAYOUT),$(ENGINE_LAYOUT)/rast_engine.lef,$(ENGINE_LAYOUT)/final.gds)

# The routed top level is placed on the views of the routed engine, which
# are written before it.
views-engine-final: $(ENGINE_LAYOUT)/final.gds
	$(MAKE) ENGINE_VIEW_FROM=final views-engine

cts-top: views-engine-final
	$(MAKE) ENGINE_VIEW_FROM=final $(TOP_LAYOUT)/cts.odb
global-route-top: views-engine-final
	$(MAKE) ENGINE_VIEW_FROM=final $(TOP_LAYOUT)/global_route.odb
route-top: views-engine-final
	$(MAKE) ENGINE_VIEW_FROM=final $(TOP_LAYOUT)/route.odb
final-top: views-engine-final
	$(MAKE) ENGINE_VIEW_FROM=final $(TOP_LAYOUT)/final.gds

.PHONY: views-engine-final cts-top global-route-top route-top final-top
