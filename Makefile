# Gorlitz-HIU build: synthesis and layout by level, from committed files into build/

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

BUILD := build
KLAYOUT ?= klayout

# Speed grades
# GRADE is empty for the 1.05 GHz grade, which builds into build/hiu_lane and
# build/hiu_top, and 1200 for the 1.2 GHz grade, which builds into
# build/hiu_lane_1200 and build/hiu_top_1200 with the same scripts and
# constraints. The layout scripts take their build folders, and the
# constraints the core clock's period, from the environment below; unset,
# both are the 1.05 GHz grade's. NAME-1200 makes NAME in the 1.2 GHz grade.
GRADE ?=
ifeq ($(GRADE),)
CORE_PERIOD_PS := 952
else ifeq ($(GRADE),1200)
CORE_PERIOD_PS := 833
else
$(error GRADE is empty for the 1.05 GHz grade or 1200 for the 1.2 GHz grade, not '$(GRADE)')
endif
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
LANE_BUILD := $(BUILD)/hiu_lane$(GRADE_SUFFIX)
TOP_BUILD := $(BUILD)/hiu_top$(GRADE_SUFFIX)
VERIFY := $(BUILD)/verification$(GRADE_SUFFIX)
export HIU_CORE_PERIOD_PS := $(CORE_PERIOD_PS)
export HIU_LANE_BUILD := $(LANE_BUILD)
export HIU_TOP_BUILD := $(TOP_BUILD)

# The 1.2 GHz grade's targets, in one make of their own. Two makes must never
# share a build folder, so every 1.2 GHz target that one make call needs goes
# into one call of this rule.
%-1200:
	$(MAKE) GRADE=1200 $*

.DELETE_ON_ERROR:

.PHONY: FORCE
FORCE:

comma := ,

# $(call sums,FILE,INPUTS): FILE holds the SHA-256 sums of INPUTS and is
# rewritten only when one of them changes, so a stage reruns on content, not
# on dates.
define sums
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Lane sources
hiu_lane_RTL := $(sort $(wildcard rtl/lane/*_pkg.sv)) \
                $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv))) \
                rtl/common/hiu_clock_gate.sv
hiu_lane_SDC := constraints/hiu_lane.func.sdc

# Stages of one hardened block: synthesis, floorplan, scan, placement.
# $(1) block, $(2) short name for the targets. Each layout stage reads the
# previous stage's database and writes build/BLOCK/N_STAGE.odb and .def.
define block_rules
$(BUILD)/$(1)$(GRADE_SUFFIX)/synth.sums: FORCE
	$$(call sums,$$@,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk)

$(BUILD)/$(1)$(GRADE_SUFFIX)/synth/$(1).v: $(BUILD)/$(1)$(GRADE_SUFFIX)/synth.sums
	$$(call run_synthesis,$(1),$$($(1)_SDC),$(BUILD)/$(1)$(GRADE_SUFFIX)/synth,$$($(1)_RTL))

$(BUILD)/$(1)$(GRADE_SUFFIX)/floorplan.sums: $(BUILD)/$(1)$(GRADE_SUFFIX)/synth/$(1).v FORCE
	$$(call sums,$$@,$$< $$($(1)_SDC) $$(wildcard flow/common/*.tcl) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl tools/tools.mk)

$(BUILD)/$(1)$(GRADE_SUFFIX)/2_floorplan.odb: $(BUILD)/$(1)$(GRADE_SUFFIX)/floorplan.sums
	$$(call run_layout,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)$(GRADE_SUFFIX)/logs/2_floorplan.log)

$(BUILD)/$(1)$(GRADE_SUFFIX)/scan.sums: $(BUILD)/$(1)$(GRADE_SUFFIX)/2_floorplan.odb FORCE
	$$(call sums,$$@,$$< $$($(1)_SDC) $$(wildcard flow/common/*.tcl) flow/$(1)/setup.tcl flow/$(1)/scan.tcl tools/tools.mk)

$(BUILD)/$(1)$(GRADE_SUFFIX)/3_scan.odb: $(BUILD)/$(1)$(GRADE_SUFFIX)/scan.sums
	$$(call run_layout,flow/$(1)/scan.tcl,$(BUILD)/$(1)$(GRADE_SUFFIX)/logs/3_scan.log)

$(BUILD)/$(1)$(GRADE_SUFFIX)/place.sums: $(BUILD)/$(1)$(GRADE_SUFFIX)/3_scan.odb FORCE
	$$(call sums,$$@,$$< $$($(1)_SDC) $$(wildcard flow/common/*.tcl) flow/$(1)/setup.tcl flow/$(1)/place.tcl tools/tools.mk)

$(BUILD)/$(1)$(GRADE_SUFFIX)/4_place.odb: $(BUILD)/$(1)$(GRADE_SUFFIX)/place.sums
	$$(call run_layout,flow/$(1)/place.tcl,$(BUILD)/$(1)$(GRADE_SUFFIX)/logs/4_place.log)

.PHONY: synth-$(2) floorplan-$(2) scan-$(2) place-$(2) check-floorplan-$(2)
synth-$(2): $(BUILD)/$(1)$(GRADE_SUFFIX)/synth/$(1).v
floorplan-$(2): $(BUILD)/$(1)$(GRADE_SUFFIX)/2_floorplan.odb
scan-$(2): $(BUILD)/$(1)$(GRADE_SUFFIX)/3_scan.odb
place-$(2): $(BUILD)/$(1)$(GRADE_SUFFIX)/4_place.odb

check-floorplan-$(2): export CHECK_BLOCK = $(1)
check-floorplan-$(2): export CHECK_DEF = $(BUILD)/$(1)$(GRADE_SUFFIX)/4_place.def
check-floorplan-$(2): export CHECK_FLOW = flow/$(1)
check-floorplan-$(2): $(BUILD)/$(1)$(GRADE_SUFFIX)/4_place.odb
	$$(call layout_check,scripts/check_floorplan.tcl,$(BUILD)/$(1)$(GRADE_SUFFIX)/logs/check_floorplan.log)

.PHONY: report-fanout-$(2) report-stage-balance-$(2)
report-fanout-$(2): export FANOUT_INPUT = $(BUILD)/$(1)$(GRADE_SUFFIX)/4_place.def
report-fanout-$(2): export FANOUT_REPORT = $(BUILD)/$(1)$(GRADE_SUFFIX)/reports/4_place.fanout.rpt
report-fanout-$(2): $(BUILD)/$(1)$(GRADE_SUFFIX)/4_place.odb
	$$(call layout_check,scripts/report_fanout.tcl,$(BUILD)/$(1)$(GRADE_SUFFIX)/logs/report_fanout.log)

report-stage-balance-$(2): export STAGE_INPUT = $(BUILD)/$(1)$(GRADE_SUFFIX)/4_place.def
report-stage-balance-$(2): export STAGE_SDC = $$($(1)_SDC)
report-stage-balance-$(2): export STAGE_REPORT = $(BUILD)/$(1)$(GRADE_SUFFIX)/reports/4_place.stage_balance.rpt
report-stage-balance-$(2): $(BUILD)/$(1)$(GRADE_SUFFIX)/4_place.odb
	$$(call layout_check,scripts/report_stage_balance.tcl,$(BUILD)/$(1)$(GRADE_SUFFIX)/logs/report_stage_balance.log)

# Clock tree and route read both corners (flow/BLOCK/corners.tcl). The route
# stage saves the routed database for the ECO stage.
$(BUILD)/$(1)$(GRADE_SUFFIX)/clock.sums: $(BUILD)/$(1)$(GRADE_SUFFIX)/4_place.odb FORCE
	$$(call sums,$$@,$$< $$($(1)_SDC) $$(wildcard flow/common/*.tcl) flow/$(1)/corners.tcl flow/$(1)/clock.tcl tools/tools.mk $$(LAYOUT_HOOKS))

$(BUILD)/$(1)$(GRADE_SUFFIX)/5_clock.odb: $(BUILD)/$(1)$(GRADE_SUFFIX)/clock.sums
	$$(call run_layout,flow/$(1)/clock.tcl,$(BUILD)/$(1)$(GRADE_SUFFIX)/logs/5_clock.log)

$(BUILD)/$(1)$(GRADE_SUFFIX)/route.sums: $(BUILD)/$(1)$(GRADE_SUFFIX)/5_clock.odb FORCE
	$$(call sums,$$@,$$< $$($(1)_SDC) $$(wildcard flow/common/*.tcl) flow/$(1)/corners.tcl flow/$(1)/route.tcl tools/tools.mk $$(LAYOUT_HOOKS))

$(BUILD)/$(1)$(GRADE_SUFFIX)/6_route.odb: $(BUILD)/$(1)$(GRADE_SUFFIX)/route.sums
	$$(call run_layout,flow/$(1)/route.tcl,$(BUILD)/$(1)$(GRADE_SUFFIX)/logs/6_route.log)

# ECO stage: extraction of the routed block, the last repairs in place and
# the final views in build/BLOCK/final/
$(BUILD)/$(1)$(GRADE_SUFFIX)/eco.sums: $(BUILD)/$(1)$(GRADE_SUFFIX)/6_route.odb FORCE
	$$(call sums,$$@,$$< $$($(1)_SDC) $$(wildcard flow/common/*.tcl) flow/$(1)/corners.tcl flow/$(1)/eco.tcl tools/tools.mk $$(LAYOUT_HOOKS))

$(BUILD)/$(1)$(GRADE_SUFFIX)/7_eco.odb: $(BUILD)/$(1)$(GRADE_SUFFIX)/eco.sums
	$$(call run_layout,flow/$(1)/eco.tcl,$(BUILD)/$(1)$(GRADE_SUFFIX)/logs/7_eco.log)

$(BUILD)/$(1)$(GRADE_SUFFIX)/gds.sums: $(BUILD)/$(1)$(GRADE_SUFFIX)/7_eco.odb FORCE
	$$(call sums,$$@,$(BUILD)/$(1)$(GRADE_SUFFIX)/final/$(1).def flow/$(1)/gds.py)

$(BUILD)/$(1)$(GRADE_SUFFIX)/final/$(1).gds: $(BUILD)/$(1)$(GRADE_SUFFIX)/gds.sums
	@mkdir -p $(BUILD)/$(1)$(GRADE_SUFFIX)/logs
	$(KLAYOUT) -zz -r flow/$(1)/gds.py -rd design=$(1) -rd build=$(BUILD)/$(1)$(GRADE_SUFFIX) \
	    > $(BUILD)/$(1)$(GRADE_SUFFIX)/logs/8_gds.log 2>&1 || { tail -n 30 $(BUILD)/$(1)$(GRADE_SUFFIX)/logs/8_gds.log; exit 1; }

.PHONY: clock-$(2) route-$(2) eco-$(2) gds-$(2) finish-$(2)
clock-$(2): $(BUILD)/$(1)$(GRADE_SUFFIX)/5_clock.odb
route-$(2): $(BUILD)/$(1)$(GRADE_SUFFIX)/6_route.odb
eco-$(2): $(BUILD)/$(1)$(GRADE_SUFFIX)/7_eco.odb
gds-$(2): $(BUILD)/$(1)$(GRADE_SUFFIX)/final/$(1).gds
finish-$(2): gds-$(2)
endef

$(eval $(call block_rules,hiu_lane,lane))

# Picture of the routed lane for the documents, committed as
# doc/images/hiu_lane.png (hiu_lane_1200.png in the 1.2 GHz grade)
.PHONY: image-lane
image-lane: $(LANE_BUILD)/final/hiu_lane.gds
	@mkdir -p doc/images
	$(KLAYOUT) -zz -r scripts/layout_image.py -rd gds=$< -rd png=doc/images/hiu_lane$(GRADE_SUFFIX).png

# Lane views and the top level
include flow/hiu_top/rules.mk

# Releases 2.2 and 2.3: the metal-only ECO on the tops of both grades
include eco/idle_status/rules.mk

# Hand-off views of both levels, one folder a release
include flow/handoff.mk

# Footprint contract: release 2.0's die area, rows and pins
include flow/footprint.mk

# Release 2.1's final DEFs, the base of the metal-only ECOs
include flow/base.mk


# The check must fail on a lane with plain flops, pins off the spine edge,
# no chains and routing above M6
.PHONY: check-floorplan-bad-input
check-floorplan-bad-input: export CHECK_BLOCK = hiu_lane
check-floorplan-bad-input: export CHECK_DEF = tests/cases/check_floorplan/bad_lane.def
check-floorplan-bad-input: export CHECK_FLOW = tests/cases/check_floorplan/bad_flow
check-floorplan-bad-input:
	@mkdir -p $(BUILD)/tests
	@if $(call layout_check,scripts/check_floorplan.tcl,$(BUILD)/tests/check_floorplan_bad.log); \
	then echo "the check passed a bad lane" >&2; exit 1; fi
	@grep -q '^FAILED hiu_lane' $(BUILD)/tests/check_floorplan_bad.log || \
	    { echo "the check stopped before its verdict" >&2; exit 1; }
	@echo "the check failed the bad lane, as it must"

# Project checks beyond sign-off: equivalence, scan shift through every
# chain, a four-state run of the top's resets and flat timing. Each has a
# target that must fail on a bad input. doc/verification.rst describes them.
include tools/equivalence.mk

CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell

# Scan shift
# $(call scan_shift,NETLIST,TOP,OUT,OPTIONS): one shell command that traces
# the chains, writes the bench and shifts random bits through every chain
# with scan_en at 1
scan_shift = mkdir -p $(3) && \
    { python3 scripts/scan_shift.py --netlist $(1) --top $(2) --out $(3) \
          --cells $(CELL_MODELS) $(4) > $(3)/trace.log || \
      { cat $(3)/trace.log; exit 1; }; } && \
    cat $(3)/trace.log && \
    { $(call run_netlist_simulation,$(3)/files.f,scan_shift_tb,1) > $(3)/simulation.log 2>&1 || \
      { grep -E 'MISMATCH|ERROR|rror' $(3)/simulation.log | head -n 20; exit 1; }; } && \
    grep -q '^SCAN SHIFT PASS' $(3)/simulation.log && \
    echo "every chain of $(2) shifts"

.PHONY: scan-shift-lane scan-shift-top scan-shift-bad-input
scan-shift-lane: $(LANE_BUILD)/7_eco.odb
	@$(call scan_shift,$(LANE_BUILD)/final/hiu_lane.v,hiu_lane,$(VERIFY)/scan_lane,--clock core_clk)

# The lanes' chains are traced and shifted through the lane's final netlist
scan-shift-top: $(LANE_BUILD)/7_eco.odb $(TOP_BUILD)/7_eco.odb
	@$(call scan_shift,$(TOP_BUILD)/final/hiu_top.v,hiu_top,$(VERIFY)/scan_top,--clock core_clk --clock ring_clk \
	    --block hiu_lane=$(LANE_BUILD)/final/hiu_lane.v --macro tb/models/fakeram_256x128.sv)

# Must fail in simulation: the lane with one flop's scan enable tied low,
# which the trace alone does not see
scan-shift-bad-input: $(LANE_BUILD)/7_eco.odb
	@mkdir -p $(VERIFY)/scan_bad
	python3 scripts/netlist_edit.py $(LANE_BUILD)/final/hiu_lane.v $(VERIFY)/scan_bad/hiu_lane.v \
	    --tie 'cfg_tolerance_q[0]$$_DFF_P_/SE[0]=0'
	@if ( $(call scan_shift,$(VERIFY)/scan_bad/hiu_lane.v,hiu_lane,$(VERIFY)/scan_bad,--clock core_clk) ) \
	    > $(VERIFY)/scan_bad.log 2>&1; \
	then echo "the check passed a broken chain" >&2; exit 1; fi
	@grep -q '^MISMATCH' $(VERIFY)/scan_bad/simulation.log || \
	    { echo "the check stopped before the shift" >&2; tail -n 20 $(VERIFY)/scan_bad.log; exit 1; }
	@grep -E '^MISMATCH' $(VERIFY)/scan_bad/simulation.log | head -n 3
	@echo "the check failed the broken chain, as it must"

# Four-state run of the top's RTL
.PHONY: four-state four-state-bad-input
four-state:
	@mkdir -p $(VERIFY)/four_state
	$(call run_simulation,tb/four_state/files.f,hiu_four_state_tb,1) > $(VERIFY)/four_state/simulation.log 2>&1 || \
	    { grep -A1 ERROR $(VERIFY)/four_state/simulation.log | head -n 20; exit 1; }
	@grep -E '^(core cycles|FOUR-STATE PASS)' $(VERIFY)/four_state/simulation.log
	@grep -q '^FOUR-STATE PASS' $(VERIFY)/four_state/simulation.log

# Must fail: the hit engine with hit_valid's register left without reset
four-state-bad-input:
	@mkdir -p $(VERIFY)/four_state_bad
	patch -s -o - rtl/top/hiu_hit_engine.sv tests/cases/four_state/hit_valid_without_reset.patch \
	    > $(VERIFY)/four_state_bad/hiu_hit_engine.sv
	sed 's#^rtl/top/hiu_hit_engine.sv$$#$(VERIFY)/four_state_bad/hiu_hit_engine.sv#' tb/four_state/files.f \
	    > $(VERIFY)/four_state_bad/files.f
	@if $(call run_simulation,$(VERIFY)/four_state_bad/files.f,hiu_four_state_tb,1) \
	    > $(VERIFY)/four_state_bad/simulation.log 2>&1; \
	then echo "the check passed a hit_valid without reset" >&2; exit 1; fi
	@grep -q 'hit_valid is x while the core reset holds it' $(VERIFY)/four_state_bad/simulation.log || \
	    { echo "the check failed for another reason" >&2; tail -n 20 $(VERIFY)/four_state_bad/simulation.log; exit 1; }
	@echo "the check failed the hit engine without reset, as it must"

# Flat timing
# $(call flat_timing,MODES,CORNERS,LANE_SPEF,OUT[,TOP_BUILD[,EXTRA_SDC]]):
# one shell command with a session for each mode and corner; all run, and
# any negative slack fails. TOP_BUILD is build/hiu_top unless given, and
# EXTRA_SDC is read after each mode's SDC.
flat_timing = mkdir -p $(4) && status=0 && \
    export FLAT_TOP_NETLIST=$(or $(5),$(TOP_BUILD))/final/hiu_top.v FLAT_TOP_SPEF=$(or $(5),$(TOP_BUILD))/final/hiu_top.spef \
           FLAT_LANE_NETLIST=$(LANE_BUILD)/final/hiu_lane.v FLAT_LANE_SPEF=$(3) FLAT_REPORT_DIR=$(4) \
           $(if $(6),FLAT_EXTRA_SDC=$(6)) && \
    for mode in $(1); do for corner in $(2); do \
        export FLAT_MODE=$$mode FLAT_CORNER=$$corner; \
        $(call layout_check,scripts/flat_timing.tcl,$(4)/$${mode}_$${corner}.log) || status=1; \
    done; done; exit $$status

.PHONY: flat-timing flat-timing-bad-input
flat-timing: $(LANE_BUILD)/7_eco.odb $(TOP_BUILD)/7_eco.odb
	@$(call flat_timing,func shift,SS FF,$(LANE_BUILD)/final/hiu_lane.spef,$(VERIFY)/flat_timing)

# Must fail: the lane's parasitics with every capacitance twenty times over
flat-timing-bad-input: $(LANE_BUILD)/7_eco.odb $(TOP_BUILD)/7_eco.odb
	@mkdir -p $(VERIFY)/flat_timing_bad
	awk '/^\*CAP/ { scale = 1; print; next } /^\*(RES|END|CONN|D_NET)/ { scale = 0 } \
	    scale && NF >= 3 { $$NF = $$NF * 20 } { print }' $(LANE_BUILD)/final/hiu_lane.spef \
	    > $(VERIFY)/flat_timing_bad/hiu_lane.spef
	@if ( $(call flat_timing,func,SS,$(VERIFY)/flat_timing_bad/hiu_lane.spef,$(VERIFY)/flat_timing_bad) ) \
	    > $(VERIFY)/flat_timing_bad.log 2>&1; \
	then echo "the check passed the slow lane" >&2; exit 1; fi
	@grep '^FAIL' $(VERIFY)/flat_timing_bad.log || \
	    { echo "the check stopped before its verdict" >&2; tail -n 20 $(VERIFY)/flat_timing_bad.log; exit 1; }
	@echo "the check failed the slow lane, as it must"

# Routed levels against the flow's own reports: router violations, nets
# without wires, supply pins, macros, legal placement and the last stage's
# slack at SS and FF
# $(call check_routed,DATABASE,DRC_REPORTS,SUMMARY,LEFS,LOG[,DAMAGE])
check_routed = ( export CHECK_DB=$(strip $(1)) CHECK_DRC="$(strip $(2))" CHECK_SUMMARY=$(strip $(3)) CHECK_LEFS="$(strip $(4))" $(if $(6),CHECK_DAMAGE=1); \
    $(call layout_check,scripts/check_routed.tcl,$(5)) )

.PHONY: check-routed-lane check-routed-top check-routed-bad-input
check-routed-lane: $(LANE_BUILD)/7_eco.odb
	@$(call check_routed,$(LANE_BUILD)/final/hiu_lane.odb,$(LANE_BUILD)/reports/6_route.drc.rpt \
	    $(wildcard $(LANE_BUILD)/reports/7_eco.drc.rpt),$(LANE_BUILD)/reports/7_eco.summary,,$(LANE_BUILD)/logs/check_routed.log)

check-routed-top: $(TOP_BUILD)/7_eco.odb
	@$(call check_routed,$(TOP_BUILD)/final/hiu_top.odb,$(TOP_BUILD)/reports/6_route.drc.rpt \
	    $(wildcard $(TOP_BUILD)/reports/7_eco.drc.rpt),$(TOP_BUILD)/reports/7_eco.summary, \
	    $(hiu_lane_VIEW_DIR)/hiu_lane.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef,$(TOP_BUILD)/logs/check_routed.log)

# Must fail every item: the routed top with one net's wires and one supply
# pin taken off, one SRAM moved onto another and every cell with an SLVT
# twin swapped to it, a router report with a short and a summary with
# negative slack
check-routed-bad-input: $(TOP_BUILD)/7_eco.odb
	@mkdir -p $(BUILD)/tests
	@if $(call check_routed,$(TOP_BUILD)/final/hiu_top.odb,tests/cases/check_routed/short.drc.rpt, \
	    tests/cases/check_routed/negative_slack.summary,$(hiu_lane_VIEW_DIR)/hiu_lane.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef, \
	    $(BUILD)/tests/check_routed_bad.log,damage) > /dev/null; \
	then echo "the check passed a spoiled top" >&2; exit 1; fi
	@for item in router unrouted supplies macros placement slvt slack; do \
	    grep -q "^FAIL $$item:" $(BUILD)/tests/check_routed_bad.log || \
	    { echo "the check did not fail $$item" >&2; exit 1; }; done
	@grep '^FAIL' $(BUILD)/tests/check_routed_bad.log
	@echo "the check failed the spoiled top on every item, as it must"

# Spare cells of the routed levels
include flow/spares.mk

# Stage balance of the routed lane, with its extracted parasitics and tree
.PHONY: report-stage-balance-routed-lane
report-stage-balance-routed-lane: export STAGE_INPUT = $(LANE_BUILD)/final/hiu_lane.def
report-stage-balance-routed-lane: export STAGE_SPEF = $(LANE_BUILD)/final/hiu_lane.spef
report-stage-balance-routed-lane: export STAGE_CLOCK_TREE = 1
report-stage-balance-routed-lane: export STAGE_SDC = $(hiu_lane_SDC)
report-stage-balance-routed-lane: export STAGE_REPORT = $(LANE_BUILD)/reports/final.stage_balance.rpt
report-stage-balance-routed-lane: $(LANE_BUILD)/7_eco.odb
	$(call layout_check,scripts/report_stage_balance.tcl,$(LANE_BUILD)/logs/report_stage_balance_routed.log)

# Fanout of the routed lane's registers
.PHONY: report-fanout-routed-lane
report-fanout-routed-lane: export FANOUT_INPUT = $(LANE_BUILD)/final/hiu_lane.def
report-fanout-routed-lane: export FANOUT_REPORT = $(LANE_BUILD)/reports/final.fanout.rpt
report-fanout-routed-lane: $(LANE_BUILD)/7_eco.odb
	$(call layout_check,scripts/report_fanout.tcl,$(LANE_BUILD)/logs/report_fanout_routed.log)

# Program table against the model, and the check seen to fail on a table
# with one unit booked twice
.PHONY: check-program vectors
check-program:
	python3 scripts/check_program.py
	python3 scripts/check_program.py --rtl tests/cases/program_conflict.sv --expect-fail 'both use FMA1'

vectors:
	python3 model/gen_vectors.py

# The top's feed points for the IR check, from its floorplan's M9 straps
.PHONY: feed-points
feed-points: $(TOP_BUILD)/2_floorplan.odb
	python3 scripts/feed_points.py $(TOP_BUILD)/2_floorplan.def signoff/hiu_top.common.toml

# Sign-off command
# $(call signoff_run,LEVEL,OPTIONS,RUN): each run gets its own folder, since
# a run empties the one it writes to
SIGNOFF_JOBS ?= 4
signoff_run = signoff run signoff/$(1).toml $(2) --out $(BUILD)/signoff/$(1).$(3) -j $(SIGNOFF_JOBS)
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
LAYOUT_CHECKS := placement,macros,grid,routing,slack,clocks,electrical,sdc,constrained,exceptions

.PHONY: function-lane function-top early-lane early-top layout-lane layout-top
# The grade's configurations: signoff/hiu_lane.toml and signoff/hiu_top.toml
# for 1.05 GHz, signoff/hiu_lane_1200.toml and signoff/hiu_top_1200.toml for
# 1.2 GHz
LANE_CONFIG := hiu_lane$(GRADE_SUFFIX)
TOP_CONFIG := hiu_top$(GRADE_SUFFIX)

function-lane:
	$(call signoff_run,$(LANE_CONFIG),--only $(FUNCTION_CHECKS),function)

# The top's bench, coverage and mutants. The mutant check sets CI's length,
# so it gets the most cores.
function-top: SIGNOFF_JOBS = 7
function-top:
	$(call signoff_run,$(TOP_CONFIG),--only $(FUNCTION_CHECKS),function)

early-lane: $(LANE_BUILD)/4_place.odb
	$(call signoff_run,$(LANE_CONFIG),--early $(LANE_BUILD)/4_place.def,early)

early-top: $(TOP_BUILD)/4_place.odb
	$(call signoff_run,$(TOP_CONFIG),--early $(TOP_BUILD)/4_place.def,early)

layout-lane: $(LANE_BUILD)/final/hiu_lane.gds
	$(call signoff_run,$(LANE_CONFIG),--only $(LAYOUT_CHECKS),layout)

layout-top: SIGNOFF_JOBS = 8
layout-top: $(TOP_BUILD)/final/hiu_top.gds
	$(call signoff_run,$(TOP_CONFIG),--only $(LAYOUT_CHECKS),layout)

# The 1.2 GHz grade's design descriptions, generated from the 1.05 GHz
# grade's by scripts/grade_designs.py, must be current; the check must fail
# on a description whose period was changed by hand
.PHONY: check-designs check-designs-bad-input
check-designs:
	python3 scripts/grade_designs.py --check

check-designs-bad-input:
	@rm -rf $(BUILD)/tests/designs && mkdir -p $(BUILD)/tests/designs
	cp -r designs $(BUILD)/tests/designs/
	sed -i 's/"period_ns": 0.833/"period_ns": 0.952/' $(BUILD)/tests/designs/designs/hiu_lane_1200.json
	@if ( cd $(BUILD)/tests/designs && python3 $(CURDIR)/scripts/grade_designs.py --check ); \
	then echo "the check passed a stale description" >&2; exit 1; \
	else echo "the check failed the stale description, as it must"; fi

# The project's own checks of the grade's lane and top; in the 1.05 GHz
# grade's make, also each check's run on its bad input
PROJECT_CHECKS := check-floorplan-lane check-floorplan-bad-input \
                  check-floorplan-top check-top-floorplan-bad-input \
                  report-fanout-lane report-fanout-routed-lane \
                  report-stage-balance-routed-lane check-abstract-bad-input \
                  check-routed-lane check-routed-top check-routed-bad-input \
                  check-spares-lane check-spares-top check-spares-bad-input \
                  check-spares-used-bad-input \
                  check-footprint-lane check-footprint-top check-footprint-bad-input \
                  check-base-lane check-base-top check-base-bad-input \
                  scan-shift-lane scan-shift-top scan-shift-bad-input \
                  four-state four-state-bad-input \
                  flat-timing flat-timing-bad-input \
                  equiv-lane equiv-top equiv-bad-input \
                  check-designs check-designs-bad-input
GRADE_PROJECT_CHECKS := check-floorplan-lane check-floorplan-top \
                        report-fanout-lane report-fanout-routed-lane \
                        report-stage-balance-routed-lane \
                        check-routed-lane check-routed-top \
                        check-spares-lane check-spares-top \
                        check-footprint-lane check-footprint-top \
                        check-base-lane check-base-top \
                        scan-shift-lane scan-shift-top \
                        flat-timing equiv-lane equiv-top

.PHONY: project-checks grade-finish ci ci-targets ci-grade signoff
ifeq ($(GRADE),)
project-checks: $(PROJECT_CHECKS) $(ECO_PROJECT_CHECKS)
else
project-checks: $(GRADE_PROJECT_CHECKS) $(ECO_PROJECT_CHECKS)
endif

# Both levels of a grade to GDS
grade-finish: finish-lane finish-top finish-eco

# The layout flow's thread count, pinned because its results depend on it.
# Release 1.0's databases were built with it.
FLOW_THREADS := 8

# Every landing: the command's function checks (lock, design, bench,
# coverage, mutants) on the 1.05 GHz lane and on release 2.3's top, with the
# patched RTL and bench, every level of both grades through detailed routing
# with the early checks on the placed layouts, the ECO on both grades' tops,
# the 1.05 GHz lane's layout checks, and the project's checks on all six
# layouts, with equivalence of the last netlists with their RTL and flat
# timing of both grades. The tops' layout checks of the sign-off command take
# longer than CI's aim on their own and run in make signoff; CI holds the
# routed tops to the router's and the timer's reports instead (check-routed-*).
# Both grades have the same RTL, bench and vectors, so CI runs the 1.2 GHz
# grade's function checks (the bench at 833 ps, coverage and mutants) only in
# make signoff.
CI_JOBS ?= 6
ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target THREADS=$(FLOW_THREADS) ci-targets

ci-targets: check-program function-lane function-eco finish-lane early-lane layout-lane \
    finish-top early-top project-checks ci-grade-1200

# The 1.2 GHz grade's part, in one make of its own (ci-grade-1200)
ci-grade: finish-lane early-lane finish-top early-top finish-eco project-checks

# Outside CI: every level of both grades from a clean checkout to GDS, then
# the whole sign-off of the lane and the top at 1.05 GHz and at 1.2 GHz, one
# at a time, beside the project's checks of both grades. The runs keep their
# own folders, build/signoff/NAME, where the tops' levels check finds the
# lane's run, and record their figures in runs/signoff.csv. The runs come
# first in the second make and need nothing more built, so they start at
# once. Every run is made even when one before it fails.
.PHONY: signoff-runs
signoff:
	$(MAKE) -j $(CI_JOBS) --output-sync=target THREADS=$(FLOW_THREADS) grade-finish grade-finish-1200
	$(MAKE) -j 2 --output-sync=target THREADS=$(FLOW_THREADS) signoff-runs project-checks project-checks-1200

SIGNOFF_CONFIGS := hiu_lane hiu_top_idle_status hiu_lane_1200 hiu_top_1200_idle_status
signoff-runs:
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --record || status=1; done; exit $$status

# Release: make signoff, then the four whole runs again at the release bars,
# where an open item of the sign-off command fails, each in a folder of its
# own, and the hand-off views. A release run compares its figures with the
# record that make signoff has just written, and cannot write one itself.
.PHONY: release release-runs
release:
	$(MAKE) signoff
	$(MAKE) -j 2 --output-sync=target THREADS=$(FLOW_THREADS) release-runs handoff

release-runs:
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/$$config.release || status=1; \
	done; exit $$status