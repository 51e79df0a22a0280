include tools/checks.mk

CHECKS := build/checks/$(REV)
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR := $(CHECK_PLATFORM)/lib/NLDM
CHECK_MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64
CHECK_MACRO_MODELS := $(patsubst %,tb/macros/%.v,$(CHECK_MACROS))
CHECK_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# the specification's limits
SLVT_LIMIT_PCT := 35
INSERTION_LIMIT_PS := 600
SKEW_LIMIT_PS := 100
CHANNEL_LIMIT_UM := 10

# The layout that the checks read: placed until the routed views exist, then
# final, with the parasitics that sign-off extracted. The checks never build
# the layout: a file that is missing fails them. The placed layout has no
# clock tree: check-clock fails on it, and check-flat judges it with ideal
# clocks.
CHECK_STAGE ?= placed
CHECK_ENGINE_NETLIST = $(ENGINE_LAYOUT)/$(CHECK_STAGE).v
CHECK_TOP_NETLIST = $(TOP_LAYOUT)/$(CHECK_STAGE).v
CHECK_TOP_DEF = $(TOP_LAYOUT)/$(CHECK_STAGE).def
OTHER_REV := $(if $(filter a,$(REV)),b,a)
ifeq ($(CHECK_STAGE),placed)
check_spef = $(CHECKS)/parasitics/$(1).spef
foreign_spef = build/checks/$(OTHER_REV)/parasitics/$(1).spef
CHECK_SOURCES :=
else
check_spef = build/signoff/$(1)-$(REV)/parasitics/$(2).spef
foreign_spef = build/signoff/$(1)-$(OTHER_REV)/parasitics/$(2).spef
# sign-off's parasitics only with the layout that its run read
CHECK_SOURCES := build/signoff/$(TOP)-$(REV)/report.json=$(TOP_LAYOUT)/final.def \
	build/signoff/$(ENGINE)-$(REV)/report.json=$(ENGINE_LAYOUT)/final.def
endif

check_cell_libs = $(filter-out %_FAKE.lib,$(foreach vt,LVT SLVT,$(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*)))
CHECK_MACRO_LIBS := $(patsubst %,$(CHECK_LIB_DIR)/%.lib,$(CHECK_MACROS))
CHECK_LEFS := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(patsubst %,$(CHECK_PLATFORM)/lef/%.lef,$(CHECK_MACROS))

check-own: check-scan check-xstate check-units check-vt check-clock check-flat check-channels
check-own-negative: check-scan-negative check-xstate-negative check-units-negative check-vt-negative \
	check-flat-negative check-channels-negative \
	$(if $(CHECK_SOURCES),check-clock-negative check-flat-foreign-negative check-parasitics-source-negative)

# scan shift through every chain

$(CHECKS)/scan/cells.v: checks/cell_models.py
	mkdir -p $(@D)
	python3 -B checks/cell_models.py --models $(CHECK_PLATFORM)/verilog/stdcell --vt L SL --output $@

# Trace the chains in the netlists, shift a pattern longer than the longest
# through all of them at once and compare each output with its input.
# $(call scan_shift,level,defines,netlists,folder)
define scan_shift
mkdir -p $(4) && rm -f $(4)/$(1).dump \
	&& python3 -B checks/scan_chains.py trace --top $(1) --output $(4)/$(1).chains.json $(3) \
	&& chains=$$(python3 -B checks/scan_chains.py chains $(4)/$(1).chains.json) \
	&& cycles=$$(python3 -B checks/scan_chains.py cycles $(4)/$(1).chains.json) && start=$$(date +%s) \
	&& { $(call simulate_gates,scan_shift_tb,$(2) CHAINS=$$chains,$(CHECKS)/scan/cells.v $(CHECK_MACRO_MODELS) $(3) \
	    checks/scan_shift_tb.sv,+cycles=$$cycles +dump=$(4)/$(1).dump) > $(4)/$(1).sim.log 2>&1 \
	    || { tail -20 $(4)/$(1).sim.log; echo "FAIL scan shift $(1): the simulation stopped"; false; }; } \
	&& python3 -B checks/scan_chains.py judge --chains $(4)/$(1).chains.json --dump $(4)/$(1).dump \
	    --seconds $$(( $$(date +%s) - start ))
endef

check-scan: $(CHECKS)/scan/cells.v $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST)
	$(call scan_shift,$(ENGINE),,$(CHECK_ENGINE_NETLIST),$(CHECKS)/scan)
	$(call scan_shift,$(TOP),TOP_LEVEL,$(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST),$(CHECKS)/scan)

# an engine netlist whose chain 5 is cut after its first register
check-scan-negative: $(CHECKS)/scan/cells.v
	mkdir -p $(CHECKS)/scan_negative
	! ( $(call scan_shift,$(ENGINE),,tests/cases/scan_cut_link.v,$(CHECKS)/scan_negative) ) \
	    > $(CHECKS)/scan_negative/judge.log 2>&1
	grep "FAIL chain 5" $(CHECKS)/scan_negative/judge.log
	grep -q "^FAIL scan shift" $(CHECKS)/scan_negative/judge.log

# four-state simulation after reset

# $(call bench_run,folder,rtl files,test)
define bench_run
mkdir -p $(1) && { $(call simulate_rtl,scrubbird_rast_tb,$(wildcard tb/macros/*.v) $(2) $(CHECK_BENCH_FILES),\
    +test=$(3)) > $(1)/$(3).log 2>&1; status=$$?; sh checks/bench_verdict.sh "xstate $(3)" $(1)/$(3).log $$status; }
endef

# the two bench runs with a reset in mid-traffic
check-xstate:
	$(call bench_run,$(CHECKS)/xstate,$(RTL_FILES),core_reset)
	$(call bench_run,$(CHECKS)/xstate,$(RTL_FILES),fabric_reset)

# a copy of the RTL whose irq register is left out of the fabric reset
XSTATE_BAD := $(CHECKS)/xstate_negative
check-xstate-negative:
	rm -rf $(XSTATE_BAD)
	mkdir -p $(XSTATE_BAD)
	cp -r rtl $(XSTATE_BAD)/rtl
	patch -p1 -d $(XSTATE_BAD) < tests/cases/xstate_irq_reset.patch
	! ( $(call bench_run,$(XSTATE_BAD),$(addprefix $(XSTATE_BAD)/,$(RTL_FILES)),fabric_reset) ) > $(XSTATE_BAD)/verdict.log
	cat $(XSTATE_BAD)/verdict.log
	grep -q "irq is unknown" $(XSTATE_BAD)/fabric_reset.log

# The engine's unit checks are bound into its modules, which the sign-off's
# bench may not reach, so they run here on every run of the bench.
CHECK_UNIT_FILES := tb/engine_checks.sv
CHECK_BENCH_TESTS := $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

# $(call units_run,folder,rtl files,test)
define units_run
mkdir -p $(1) && { $(call simulate_rtl,scrubbird_rast_tb,$(wildcard tb/macros/*.v) $(2) $(CHECK_BENCH_FILES) \
    $(CHECK_UNIT_FILES),+test=$(3)) > $(1)/$(3).log 2>&1; status=$$?; \
    sh checks/bench_verdict.sh "units $(3)" $(1)/$(3).log $$status; }
endef

check-units:
	status=0; for test in $(CHECK_BENCH_TESTS); do \
	    $(call units_run,$(CHECKS)/units,$(RTL_FILES),$$test) || status=1; done; exit $$status

# copies of the RTL with one mutant each of the engine's draw, which only
# these checks catch, with the run and the message that must show it
UNITS_BAD := $(CHECKS)/units_negative
UNITS_MUTANTS := 16:workload:square 29:workload:does.not.hold 91:random:lane.3.left 95:random:lane.3.left
check-units-negative:
	rm -rf $(UNITS_BAD)
	status=0; for mutant in $(UNITS_MUTANTS); do \
	    number=$${mutant%%:*}; rest=$${mutant#*:}; test=$${rest%%:*}; message=$${rest#*:}; \
	    folder=$(UNITS_BAD)/$$number; mkdir -p $$folder && cp -r rtl $$folder/rtl \
	    && patch -s -p1 -d $$folder < tests/cases/engine_mutant_$$number.patch \
	    && ! ( $(call units_run,$$folder,$(addprefix $$folder/,$(RTL_FILES)),$$test) ) > $$folder/verdict.log \
	    && grep -q "$$message" $$folder/$$test.log \
	    && echo "PASS units negative $$number: $$(grep -m1 '^ERROR' $$folder/$$test.log)" \
	    || { echo "FAIL units negative $$number: the $$test run does not fail as it must"; status=1; }; \
	done; exit $$status

# share of SLVT cells at each level

check-vt: $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST)
	python3 -B checks/vt_share.py --limit $(SLVT_LIMIT_PCT) $(ENGINE)=$(CHECK_ENGINE_NETLIST) $(TOP)=$(CHECK_TOP_NETLIST)

check-vt-negative:
	mkdir -p $(CHECKS)
	! python3 -B checks/vt_share.py --limit $(SLVT_LIMIT_PCT) $(ENGINE)=tests/cases/vt_slvt_over.v > $(CHECKS)/vt_negative.log
	cat $(CHECKS)/vt_negative.log
	grep -q "^FAIL vt $(ENGINE): SLVT 3 of 6 cells" $(CHECKS)/vt_negative.log

# parasitic estimates of each placed level

$(CHECKS)/parasitics/$(ENGINE).spef: checks/parasitics.tcl $(ENGINE_LAYOUT)/placed.def
	mkdir -p $(@D)
	LEFS="$(CHECK_LEFS)" LIBS="$(call check_cell_libs,SS) $(CHECK_MACRO_LIBS)" DEF=$(ENGINE_LAYOUT)/placed.def \
	    RC=$(CHECK_PLATFORM)/setRC.tcl SPEF=$@ $(CHECK_LAYOUT_TOOL) checks/parasitics.tcl > $(@:.spef=.log) 2>&1 \
	    || (tail -20 $(@:.spef=.log); exit 1)

$(CHECKS)/parasitics/$(TOP).spef: checks/parasitics.tcl $(TOP_LAYOUT)/placed.def
	mkdir -p $(@D)
	LEFS="$(CHECK_LEFS) $(ENGINE_LAYOUT)/$(ENGINE).lef" \
	    LIBS="$(call check_cell_libs,SS) $(CHECK_MACRO_LIBS) $(ENGINE_LAYOUT)/$(ENGINE)_SS.lib" \
	    DEF=$(TOP_LAYOUT)/placed.def RC=$(CHECK_PLATFORM)/setRC.tcl SPEF=$@ \
	    $(CHECK_LAYOUT_TOOL) checks/parasitics.tcl > $(@:.spef=.log) 2>&1 || (tail -20 $(@:.spef=.log); exit 1)

# flat timing of both levels, one session for each corner and mode

CHECK_CORNERS := SS FF
CHECK_MODES := func shift

# $(call flat_session,corner,mode,report,block parasitics)
define flat_session
$(3): checks/flat_timing.tcl checks/parasitics_source.py constraints/$(TOP)_$(2).sdc $(CHECK_TOP_NETLIST) \
	    $(CHECK_ENGINE_NETLIST) $(call check_spef,$(TOP),$(1)) $(4) $(foreach pair,$(CHECK_SOURCES),$(firstword $(subst =, ,$(pair))))
	mkdir -p $$(@D)
	$(if $(CHECK_SOURCES),python3 -B checks/parasitics_source.py $(CHECK_SOURCES))
	LIBS="$(call check_cell_libs,$(1)) $(CHECK_MACRO_LIBS)" NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST)" \
	    TOP=$(TOP) BLOCK=$(ENGINE) SDC=constraints/$(TOP)_$(2).sdc SPEF=$(call check_spef,$(TOP),$(1)) \
	    BLOCK_SPEF=$(4) CORNER=$(1) MODE=$(2) STAGE=$(CHECK_STAGE) REPORT=$$@ \
	    $(CHECK_TIMER) checks/flat_timing.tcl > $$(@:.rpt=.log) 2>&1 || (tail -20 $$(@:.rpt=.log); exit 1)
endef
$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(eval $(call flat_session,$(corner),$(mode),\
	$(CHECKS)/flat/$(CHECK_STAGE)/$(corner)_$(mode).rpt,$(call check_spef,$(ENGINE),$(corner))))))

# the same session with the other revision's engine parasitics, judged only
# on sign-off's extraction
FOREIGN_REPORT := $(CHECKS)/flat/$(CHECK_STAGE)/foreign/FF_func.rpt
$(eval $(call flat_session,FF,func,$(FOREIGN_REPORT),$(call foreign_spef,$(ENGINE),FF)))

CHECK_CLOCK_REPORTS := $(foreach corner,$(CHECK_CORNERS),$(CHECKS)/flat/$(CHECK_STAGE)/$(corner)_func.rpt)
CHECK_FLAT_REPORTS := $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),\
	$(CHECKS)/flat/$(CHECK_STAGE)/$(corner)_$(mode).rpt))

check-clock: $(CHECK_CLOCK_REPORTS)
	python3 -B checks/flat_report.py clock --clock clk --insertion-limit $(INSERTION_LIMIT_PS) \
	    --skew-limit $(SKEW_LIMIT_PS) $(CHECK_CLOCK_REPORTS)

# the same figures held to a limit of 1 ps, which no layout meets
check-clock-negative: $(CHECK_CLOCK_REPORTS)
	! python3 -B checks/flat_report.py clock --clock clk --insertion-limit 1 --skew-limit 1 $(CHECK_CLOCK_REPORTS) \
	    > $(CHECKS)/clock_negative.log
	cat $(CHECKS)/clock_negative.log
	grep -q "^FAIL clock: insertion" $(CHECKS)/clock_negative.log

check-flat: $(CHECK_FLAT_REPORTS)
	python3 -B checks/flat_report.py crossing $(CHECK_FLAT_REPORTS)

# a session report that ends after its clock sections
check-flat-negative:
	mkdir -p $(CHECKS)
	! python3 -B checks/flat_report.py crossing tests/cases/flat_cut_short.rpt > $(CHECKS)/flat_negative.log
	cat $(CHECKS)/flat_negative.log
	grep -q "^FAIL flat timing: no section 'crossing setup propagated'" $(CHECKS)/flat_negative.log

check-flat-foreign-negative: $(FOREIGN_REPORT)
	! python3 -B checks/flat_report.py crossing $(FOREIGN_REPORT) > $(CHECKS)/flat_foreign_negative.log
	cat $(CHECKS)/flat_foreign_negative.log
	grep -q "^FAIL flat timing: parasitics of another layout" $(CHECKS)/flat_foreign_negative.log

# the engine's sign-off report with the other revision's DEF checksum in place of its own
PARASITICS_BAD := $(CHECKS)/parasitics_source_negative
check-parasitics-source-negative:
	mkdir -p $(PARASITICS_BAD)
	python3 -c 'import hashlib, json, sys; report = json.load(open(sys.argv[1])); \
	    report["inputs"][sys.argv[2]] = hashlib.sha256(open(sys.argv[3], "rb").read()).hexdigest(); \
	    json.dump(report, open(sys.argv[4], "w"))' build/signoff/$(ENGINE)-$(REV)/report.json \
	    $(ENGINE_LAYOUT)/final.def $(ENGINE_BUILD)/$(OTHER_REV)/final.def $(PARASITICS_BAD)/report.json
	! python3 -B checks/parasitics_source.py $(PARASITICS_BAD)/report.json=$(ENGINE_LAYOUT)/final.def \
	    > $(PARASITICS_BAD)/check.log
	cat $(PARASITICS_BAD)/check.log
	grep -q "^FAIL parasitics source: .* read another $(ENGINE_LAYOUT)/final.def" $(PARASITICS_BAD)/check.log

# gaps between the engines and between the hub and the engines

check-channels: $(CHECK_TOP_DEF)
	python3 -B checks/channels.py --def $(CHECK_TOP_DEF) --engine $(ENGINE) --limit $(CHANNEL_LIMIT_UM) \
	    $(ENGINE_LAYOUT)/$(ENGINE).lef $(patsubst %,$(CHECK_PLATFORM)/lef/%.lef,$(CHECK_MACROS))

# the placed top with its northern engines moved 2.5 um north
check-channels-negative:
	mkdir -p $(CHECKS)
	! python3 -B checks/channels.py --def tests/cases/channels_wide.def --engine $(ENGINE) --limit $(CHANNEL_LIMIT_UM) \
	    tests/cases/channels_wide.lef > $(CHECKS)/channels_negative.log
	cat $(CHECKS)/channels_negative.log
	grep -q "FAIL u_engine0 to u_engine2: north-south channel 12.490 um" $(CHECKS)/channels_negative.log

# revision b against revision a, on the layouts of COMPARE_STAGE

COMPARE_STAGE ?= final
COMPARE_OUT ?= build/signoff/$(TOP)-revisions
COMPARE_ENTRY := clk rst_n
compare_def = $(TOP_BUILD)/$(1)/$(COMPARE_STAGE).def

# $(call compare_pins,revision a def,revision b def)
compare_pins = python3 -B checks/compare_revisions.py --reference $(1) --revised $(2) \
	--geometry $(ENGINE_BUILD)/a/geometry.tcl --plan flow/common/plan.tcl $(addprefix --entry ,$(COMPARE_ENTRY))

# sign-off states ports, pin shapes and pin order, the own script the edges and the outline
compare-revisions:
	status=0; \
	signoff run signoff/$(TOP)_revisions.toml -D stage=$(COMPARE_STAGE) --only frozen --out $(COMPARE_OUT) -j 4 \
	    || status=1; \
	$(call compare_pins,$(call compare_def,a),$(call compare_def,b)) || status=1; \
	exit $$status

# revision b with one west pin moved 0.576 um north, and a missing layout
COMPARE_BAD := build/checks/compare_negative
compare-revisions-negative:
	mkdir -p $(COMPARE_BAD)
	awk '/^ *- gl_data\[0\] /{pin = 1} pin && /\+ (FIXED|PLACED) \(/{$$5 += 576; pin = 0} {print}' \
	    $(call compare_def,b) > $(COMPARE_BAD)/moved.def
	! ( $(call compare_pins,$(call compare_def,a),$(COMPARE_BAD)/moved.def) ) > $(COMPARE_BAD)/moved.log
	cat $(COMPARE_BAD)/moved.log
	grep -q "^FAIL compare: west pin gl_data\[0\] moved" $(COMPARE_BAD)/moved.log
	! ( $(call compare_pins,$(call compare_def,a),$(COMPARE_BAD)/missing.def) ) > $(COMPARE_BAD)/missing.log
	cat $(COMPARE_BAD)/missing.log
	grep -q "^FAIL compare: .*missing.def" $(COMPARE_BAD)/missing.log

.PHONY: check-own check-own-negative check-scan check-scan-negative check-xstate check-xstate-negative check-units check-units-negative check-vt \
	check-vt-negative check-clock check-clock-negative check-flat check-flat-negative check-flat-foreign-negative \
	check-parasitics-source-negative check-channels \
	check-channels-negative compare-revisions compare-revisions-negative

# hand-off views of both levels against the routed layout: each abstract
# against the final DEF, and each Liberty view against flat timing of the
# hand-off netlists and parasitics under the same constraints

# Both sessions read the same extraction, and no compared path of the block
# enters an engine, so neither adds to the difference. What is left is the
# view's own modelling and its guard (flow/handoff.mk), which covers the
# writer's faults and moves every check towards pessimism. A view may never be
# optimistic (VIEW_MARGIN_PS), and may be pessimistic by its guard and the
# tolerance of its modelling: linear interpolation in its slew and load
# tables, and the lumped capacitance that stands for each port's net, which
# moves the delay of the port's driving cell. Each is about a picosecond.
VIEW_MARGIN_PS := 0
VIEW_TOLERANCE_PS := 3
VIEW_CORNERS := SS TT FF
VIEW_PORTS_$(ENGINE) := rec_* drn_* stat_*
VIEW_PORTS_$(TOP) := gl_* px_* h* irq
VIEWS_DIR := $(CHECKS)/views
VIEW_HANDOFF := build/handoff/$(REV)
view_libs = $(call check_cell_libs,$(1)) $(CHECK_MACRO_LIBS)
VIEW_LIMITS = --margin-ps $(VIEW_MARGIN_PS) --setup-guard-ps $(VIEW_SETUP_GUARD_PS) \
    --hold-guard-ps $(VIEW_HOLD_GUARD_PS) --tolerance-ps $(VIEW_TOLERANCE_PS)

# $(call view_session,level,corner,kind,report,view liberty,netlists,spef,more environment)
define view_session
mkdir -p $(VIEWS_DIR) && LIBS="$(call view_libs,$(2))" TOP=$(1) SDC=constraints/$(1)_func.sdc CORNER=$(2) \
    PORTS="$(VIEW_PORTS_$(1))" KIND=$(3) REPORT=$(4) VIEW=$(5) WRAPPER=$(VIEWS_DIR)/$(1)_wrapper.v \
    NETLISTS="$(6)" SPEF=$(7) $(8) $(CHECK_TIMER) checks/view_timing.tcl > $(basename $(4)).log 2>&1 \
    || { tail -5 $(basename $(4)).log; echo "FAIL views timing: the $(3) session of $(1) at $(2) stopped"; false; }
endef

# $(call view_check,level,layout folder,flat netlists,flat environment)
define view_check
python3 -B checks/views.py lef --macro $(1) --lef $(VIEW_HANDOFF)/$(1)/$(1).lef --def $(2)/final.def
python3 -B checks/views.py wrapper --top $(1) --netlist $(VIEW_HANDOFF)/$(1)/$(1).v --output $(VIEWS_DIR)/$(1)_wrapper.v
$(foreach corner,$(VIEW_CORNERS),
$(call view_session,$(1),$(corner),flat,$(VIEWS_DIR)/$(1)_flat_$(corner).rpt,,$(3),$(VIEW_HANDOFF)/$(1)/$(1).spef,$(4))
$(call view_session,$(1),$(corner),view,$(VIEWS_DIR)/$(1)_view_$(corner).rpt,$(VIEW_HANDOFF)/$(1)/$(1)_$(corner).lib))
python3 -B checks/views.py timing $(VIEW_LIMITS) $(foreach corner,$(VIEW_CORNERS),\
    --pair $(corner) $(VIEWS_DIR)/$(1)_flat_$(corner).rpt $(VIEWS_DIR)/$(1)_view_$(corner).rpt)
endef

VIEW_ENGINE_NETLIST := $(VIEW_HANDOFF)/$(ENGINE)/$(ENGINE).v
VIEW_TOP_NETLISTS := $(VIEW_HANDOFF)/$(TOP)/$(TOP).v $(VIEW_ENGINE_NETLIST)
VIEW_TOP_FLAT := BLOCK=$(ENGINE) BLOCK_SPEF=$(VIEW_HANDOFF)/$(ENGINE)/$(ENGINE).spef

check-views:
	mkdir -p $(VIEWS_DIR)
	$(call view_check,$(ENGINE),$(ENGINE_LAYOUT),$(VIEW_ENGINE_NETLIST))
	$(call view_check,$(TOP),$(TOP_LAYOUT),$(VIEW_TOP_NETLISTS),$(VIEW_TOP_FLAT))

# each level's hand-off GDS against its abstract: outline, pin shapes and labels
GDS_CHECK = klayout -zz -r checks/gds_pins.py -rd tech=$(LYT) -rd checks=checks
check-gds:
	status=0; \
	for level in $(ENGINE) $(TOP); do \
	    $(GDS_CHECK) -rd gds=$(VIEW_HANDOFF)/$$level/$$level.gds -rd lef=$(VIEW_HANDOFF)/$$level/$$level.lef \
	        -rd macro=$$level || status=1; \
	done; exit $$status

# the engine's abstract with one rectangle of drn_valid moved by 0.2 um
GDS_BAD := $(CHECKS)/gds_negative
check-gds-negative:
	mkdir -p $(GDS_BAD)
	perl -pe '$$in = 1 if /^\s*PIN drn_valid\s*$$/; $$in = 0 if /^\s*END drn_valid\s*$$/; \
	    s/RECT\s+(\S+)\s+(\S+)\s+(\S+)/sprintf("RECT %.3f %s %.3f", $$1 + 0.2, $$2, $$3 + 0.2)/e if $$in && /RECT/' \
	    $(VIEW_HANDOFF)/$(ENGINE)/$(ENGINE).lef > $(GDS_BAD)/$(ENGINE).lef
	! cmp -s $(VIEW_HANDOFF)/$(ENGINE)/$(ENGINE).lef $(GDS_BAD)/$(ENGINE).lef
	! $(GDS_CHECK) -rd gds=$(VIEW_HANDOFF)/$(ENGINE)/$(ENGINE).gds -rd lef=$(GDS_BAD)/$(ENGINE).lef \
	    -rd macro=$(ENGINE) > $(GDS_BAD)/check.log
	cat $(GDS_BAD)/check.log
	grep -q "^  drn_valid: no M5 pin shape" $(GDS_BAD)/check.log
	grep -q "^  1 pin shapes in the GDS that the abstract lacks" $(GDS_BAD)/check.log

# The block's abstract with the direction of gl_valid turned, and its slow
# Liberty twice: with its setup constraints and clock-to-output times smaller
# by a tenth of each value's size, which makes the view optimistic, and with
# its setup and hold constraints larger by as much, which makes it pessimistic.
VIEWS_BAD := $(CHECKS)/views_negative
view_shift = perl -pe '$$kind = $$1 if /timing_type : (\w+)/; $$table = $$1 if /^\s*(\w+)\(template/; \
    s/(-?\d+(?:\.\d+)?)/sprintf("%.2f", $$1 + $(1) * 0.1 * abs($$1))/ge \
    if /^\s*(values\()?"/ && $$kind =~ /^($(2))$$/ && $$table =~ /^($(3))$$/'
check-views-negative:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	sed '/^ *PIN gl_valid$$/,/^ *END gl_valid$$/ s/DIRECTION INPUT/DIRECTION OUTPUT/' \
	    $(VIEW_HANDOFF)/$(TOP)/$(TOP).lef > $(VIEWS_BAD)/$(TOP).lef
	! python3 -B checks/views.py lef --macro $(TOP) --lef $(VIEWS_BAD)/$(TOP).lef --def $(TOP_LAYOUT)/final.def \
	    > $(VIEWS_BAD)/lef.log
	cat $(VIEWS_BAD)/lef.log
	grep -q "gl_valid: direction OUTPUT in the LEF, INPUT in the DEF" $(VIEWS_BAD)/lef.log
	$(call view_shift,-1,setup_rising|rising_edge,rise_constraint|fall_constraint|cell_rise|cell_fall) \
	    $(VIEW_HANDOFF)/$(TOP)/$(TOP)_SS.lib > $(VIEWS_BAD)/optimistic_SS.lib
	$(call view_shift,1,setup_rising|hold_rising,rise_constraint|fall_constraint) \
	    $(VIEW_HANDOFF)/$(TOP)/$(TOP)_SS.lib > $(VIEWS_BAD)/pessimistic_SS.lib
	python3 -B checks/views.py wrapper --top $(TOP) --netlist $(VIEW_HANDOFF)/$(TOP)/$(TOP).v \
	    --output $(VIEWS_DIR)/$(TOP)_wrapper.v
	$(call view_session,$(TOP),SS,flat,$(VIEWS_BAD)/flat_SS.rpt,,$(VIEW_TOP_NETLISTS),$(VIEW_HANDOFF)/$(TOP)/$(TOP).spef,$(VIEW_TOP_FLAT))
	$(call view_session,$(TOP),SS,view,$(VIEWS_BAD)/optimistic_SS.rpt,$(VIEWS_BAD)/optimistic_SS.lib)
	$(call view_session,$(TOP),SS,view,$(VIEWS_BAD)/pessimistic_SS.rpt,$(VIEWS_BAD)/pessimistic_SS.lib)
	! python3 -B checks/views.py timing $(VIEW_LIMITS) \
	    --pair SS $(VIEWS_BAD)/flat_SS.rpt $(VIEWS_BAD)/optimistic_SS.rpt > $(VIEWS_BAD)/optimistic.log
	cat $(VIEWS_BAD)/optimistic.log
	grep -q "^FAIL views timing: [1-9][0-9]* port checks optimistic beyond the margin" \
	    $(VIEWS_BAD)/optimistic.log
	! python3 -B checks/views.py timing $(VIEW_LIMITS) \
	    --pair SS $(VIEWS_BAD)/flat_SS.rpt $(VIEWS_BAD)/pessimistic_SS.rpt > $(VIEWS_BAD)/pessimistic.log
	cat $(VIEWS_BAD)/pessimistic.log
	grep -q "^FAIL views timing: 0 port checks optimistic beyond the margin, [1-9][0-9]* pessimistic" \
	    $(VIEWS_BAD)/pessimistic.log

.PHONY: check-views check-views-negative check-gds check-gds-negative

# Each level's hand-off pin list against the final DEF that it was written
# from, and against the lists of release 1.1, which the chip holds: the
# engine's must be equal, and the block's may differ only as the settings
# file allows, with a reason for each entry.
PIN_RELEASE := 1.1
PIN_REFERENCE := checks/pins/release_1_1/$(REV)
PIN_ALLOWED := checks/pins/allowed.toml

# $(call pin_layout,level,pin list,def)
pin_layout = python3 -B checks/pin_lists.py layout --level $(1) --pins $(2) --def $(3)

# $(call pin_release,level,reference,pin list)
pin_release = python3 -B checks/pin_lists.py release --level $(1) --revision $(REV) --release $(PIN_RELEASE) \
	--reference $(2) --pins $(3) --allowed $(PIN_ALLOWED)

check-pins:
	status=0; \
	$(call pin_layout,$(ENGINE),$(VIEW_HANDOFF)/$(ENGINE)/pins.csv,$(ENGINE_LAYOUT)/final.def) || status=1; \
	$(call pin_layout,$(TOP),$(VIEW_HANDOFF)/$(TOP)/pins.csv,$(TOP_LAYOUT)/final.def) || status=1; \
	exit $$status

# the engine's list with the row of drn_valid moved by 0.2 um, and the
# block's without the row of gl_credit
PINS_BAD := $(CHECKS)/pins_negative
check-pins-negative:
	rm -rf $(PINS_BAD)
	mkdir -p $(PINS_BAD)
	awk -F, -v OFS=, '$$1 == "drn_valid" {$$5 = sprintf("%.3f", $$5 + 0.2)} {print}' \
	    $(VIEW_HANDOFF)/$(ENGINE)/pins.csv > $(PINS_BAD)/moved.csv
	! cmp -s $(VIEW_HANDOFF)/$(ENGINE)/pins.csv $(PINS_BAD)/moved.csv
	! $(call pin_layout,$(ENGINE),$(PINS_BAD)/moved.csv,$(ENGINE_LAYOUT)/final.def) > $(PINS_BAD)/moved.log
	cat $(PINS_BAD)/moved.log
	grep -q "^  DEF shape without its row: drn_valid output M5" $(PINS_BAD)/moved.log
	grep -q "^  row without a DEF shape: drn_valid output M5" $(PINS_BAD)/moved.log
	grep -v "^gl_credit," $(VIEW_HANDOFF)/$(TOP)/pins.csv > $(PINS_BAD)/dropped.csv
	! cmp -s $(VIEW_HANDOFF)/$(TOP)/pins.csv $(PINS_BAD)/dropped.csv
	! $(call pin_layout,$(TOP),$(PINS_BAD)/dropped.csv,$(TOP_LAYOUT)/final.def) > $(PINS_BAD)/dropped.log
	cat $(PINS_BAD)/dropped.log
	grep -q "^FAIL pin list $(TOP): 1 of the DEF.s shapes without a row, 0 rows" $(PINS_BAD)/dropped.log
	grep -q "^  DEF shape without its row: gl_credit output M4" $(PINS_BAD)/dropped.log

check-pins-release:
	status=0; \
	$(call pin_release,$(ENGINE),$(PIN_REFERENCE)/$(ENGINE).csv,$(VIEW_HANDOFF)/$(ENGINE)/pins.csv) || status=1; \
	$(call pin_release,$(TOP),$(PIN_REFERENCE)/$(TOP).csv,$(VIEW_HANDOFF)/$(TOP)/pins.csv) || status=1; \
	exit $$status

# the block's reference with gl_data[0] 0.576 um further north, and the
# engine's without its last VSS strap
PINS_RELEASE_BAD := $(CHECKS)/pins_release_negative
check-pins-release-negative:
	rm -rf $(PINS_RELEASE_BAD)
	mkdir -p $(PINS_RELEASE_BAD)
	awk -F, -v OFS=, '$$1 == "gl_data[0]" {$$6 = sprintf("%.3f", $$6 + 0.576)} {print}' \
	    $(PIN_REFERENCE)/$(TOP).csv > $(PINS_RELEASE_BAD)/moved.csv
	! cmp -s $(PIN_REFERENCE)/$(TOP).csv $(PINS_RELEASE_BAD)/moved.csv
	! $(call pin_release,$(TOP),$(PINS_RELEASE_BAD)/moved.csv,$(VIEW_HANDOFF)/$(TOP)/pins.csv) \
	    > $(PINS_RELEASE_BAD)/moved.log
	cat $(PINS_RELEASE_BAD)/moved.log
	grep -q "^  moved gl_data\[0\]: .* by (+0.000, -0.576) um$$" $(PINS_RELEASE_BAD)/moved.log
	last=$$(grep -n "^VSS," $(PIN_REFERENCE)/$(ENGINE).csv | tail -1 | cut -d: -f1) \
	    && sed "$${last}d" $(PIN_REFERENCE)/$(ENGINE).csv > $(PINS_RELEASE_BAD)/dropped.csv
	! cmp -s $(PIN_REFERENCE)/$(ENGINE).csv $(PINS_RELEASE_BAD)/dropped.csv
	! $(call pin_release,$(ENGINE),$(PINS_RELEASE_BAD)/dropped.csv,$(VIEW_HANDOFF)/$(ENGINE)/pins.csv) \
	    > $(PINS_RELEASE_BAD)/dropped.log
	cat $(PINS_RELEASE_BAD)/dropped.log
	grep -q "^FAIL pin list $(ENGINE) $(REV) against release $(PIN_RELEASE): 1 of 1 differences" $(PINS_RELEASE_BAD)/dropped.log
	grep -q "^  added VSS: M6 " $(PINS_RELEASE_BAD)/dropped.log

.PHONY: check-pins check-pins-negative check-pins-release check-pins-release-negative

# Hand-off constraints against the level's own: each level and mode is timed
# at SS and FF in one session under its constraints with the sign-off
# command's helper, and in another under the hand-off copy without it. The
# block's engines come in as their hand-off timing views, as sign-off reads
# them. In flat timing the helper would take the engines' registers into the
# mean arrival, and its reference pin would lie inside an engine.
HANDOFF_SDC_DIR := $(CHECKS)/handoff_sdc
HANDOFF_SDC_TOLERANCE_PS := 0.1
HANDOFF_SDC_CORNERS := SS FF
HANDOFF_SDC_PAIRS := $(foreach level,$(ENGINE) $(TOP),$(foreach mode,func shift,$(level)_$(mode)))
HANDOFF_SDC_VIEWS_$(TOP) := $(foreach corner,$(HANDOFF_SDC_CORNERS),VIEW_$(corner)=$(VIEW_HANDOFF)/$(ENGINE)/$(ENGINE)_$(corner).lib)

# $(call handoff_sdc_session,level,kind,sdc,report)
define handoff_sdc_session
mkdir -p $(dir $(4)) && KIND=$(2) LEVEL=$(1) NETLIST=$(VIEW_HANDOFF)/$(1)/$(1).v SPEF=$(VIEW_HANDOFF)/$(1)/$(1).spef \
    SDC=$(3) CORNERS="$(HANDOFF_SDC_CORNERS)" $(HANDOFF_SDC_VIEWS_$(1)) REPORT=$(4) \
    $(foreach corner,$(HANDOFF_SDC_CORNERS),LIBS_$(corner)="$(call view_libs,$(corner))") \
    $(CHECK_TIMER) checks/handoff_sdc.tcl > $(basename $(4)).log 2>&1 \
    || { tail -3 $(basename $(4)).log; echo "FAIL handoff sdc: the $(2) session of $(1) on $(3) stopped"; false; }
endef

# $(call handoff_sdc_pair,level,mode,hand-off sdc,folder)
define handoff_sdc_pair
$(call handoff_sdc_session,$(1),helper,constraints/$(1)_$(2).sdc,$(4)/$(1)_$(2)_helper.rpt)
$(call handoff_sdc_session,$(1),handoff,$(3),$(4)/$(1)_$(2)_handoff.rpt)
endef

handoff_sdc_compare = python3 -B checks/handoff_sdc.py --tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS) \
	$(foreach pair,$(1),--pair $(pair) $(2)/$(pair)_helper.rpt $(2)/$(pair)_handoff.rpt)

define handoff_sdc_sessions
$(foreach level,$(ENGINE) $(TOP),$(foreach mode,func shift,
$(call handoff_sdc_pair,$(level),$(mode),$(VIEW_HANDOFF)/$(level)/$(level)_$(mode).sdc,$(HANDOFF_SDC_DIR))))
endef

check-handoff-sdc:
	rm -rf $(HANDOFF_SDC_DIR)
	$(handoff_sdc_sessions)
	$(call handoff_sdc_compare,$(HANDOFF_SDC_PAIRS),$(HANDOFF_SDC_DIR))

# The engine's func copy with its reference pin moved to the clock pin of the
# netlist's first scan flip-flop, the engine's own constraints given as the
# hand-off copy, and a report that lacks one port.
HANDOFF_SDC_BAD := $(CHECKS)/handoff_sdc_negative
check-handoff-sdc-negative:
	rm -rf $(HANDOFF_SDC_BAD)
	mkdir -p $(HANDOFF_SDC_BAD)
	OTHER=$$(grep -m1 -o '^ *SDF[^ ]* \\[^ ]*' $(VIEW_HANDOFF)/$(ENGINE)/$(ENGINE).v | sed 's/.*\\//')/CLK \
	    perl -pe 's/-reference_pin \[get_pins \{[^}]*\}\]/-reference_pin [get_pins {$$ENV{OTHER}}]/' \
	    $(VIEW_HANDOFF)/$(ENGINE)/$(ENGINE)_func.sdc > $(HANDOFF_SDC_BAD)/$(ENGINE)_func.sdc
	! cmp -s $(VIEW_HANDOFF)/$(ENGINE)/$(ENGINE)_func.sdc $(HANDOFF_SDC_BAD)/$(ENGINE)_func.sdc
	$(call handoff_sdc_pair,$(ENGINE),func,$(HANDOFF_SDC_BAD)/$(ENGINE)_func.sdc,$(HANDOFF_SDC_BAD))
	! $(call handoff_sdc_compare,$(ENGINE)_func,$(HANDOFF_SDC_BAD)) > $(HANDOFF_SDC_BAD)/moved_pin.log
	cat $(HANDOFF_SDC_BAD)/moved_pin.log
	grep -q "^FAIL handoff sdc $(ENGINE)_func: port .* slack" $(HANDOFF_SDC_BAD)/moved_pin.log
	! ( $(call handoff_sdc_session,$(ENGINE),handoff,constraints/$(ENGINE)_func.sdc,$(HANDOFF_SDC_BAD)/helper/handoff.rpt) ) \
	    > $(HANDOFF_SDC_BAD)/helper.log
	cat $(HANDOFF_SDC_BAD)/helper.log
	grep -q "^FAIL handoff sdc: .* line 1 needs the helper: source" $(HANDOFF_SDC_BAD)/helper.log
	mkdir -p $(HANDOFF_SDC_BAD)/cut
	cp $(HANDOFF_SDC_BAD)/$(ENGINE)_func_helper.rpt $(HANDOFF_SDC_BAD)/cut/
	grep -v "^port drn_last output FF " $(HANDOFF_SDC_BAD)/$(ENGINE)_func_helper.rpt \
	    | sed '1s/^session helper/session handoff/' > $(HANDOFF_SDC_BAD)/cut/$(ENGINE)_func_handoff.rpt
	! $(call handoff_sdc_compare,$(ENGINE)_func,$(HANDOFF_SDC_BAD)/cut) > $(HANDOFF_SDC_BAD)/cut.log
	cat $(HANDOFF_SDC_BAD)/cut.log
	grep -q "^FAIL handoff sdc $(ENGINE)_func: port drn_last at FF is missing under the hand-off constraints" \
	    $(HANDOFF_SDC_BAD)/cut.log

.PHONY: check-handoff-sdc check-handoff-sdc-negative

include checks/formal/survivors.mk
