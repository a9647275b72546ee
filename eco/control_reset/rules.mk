# Release 1.1: CONTROL.enable resets to 0, as an ECO on the routed 1.0 top.
# Included by the Makefile after the top's rules. The 1.0 sources stay as
# they are: make copies rtl/ and tb/ into build/hiu_top_control_reset/src/,
# applies the patches there, synthesises the patched top, and the ECO stage
# copies the changed registers' fan-in cones into the 1.0 top's final
# database.

ECO_NAME := hiu_top_control_reset
ECO_PATCHES := eco/control_reset
ECO_BUILD := $(BUILD)/$(ECO_NAME)
# The 1.2 GHz grade synthesises the same patched sources, from a copy in its
# own top's build folder
ECO_SRC := $(if $(GRADE),$(TOP_BUILD)/src,$(ECO_BUILD)/src)

# Patched sources
hiu_top_eco_RTL := $(patsubst %,$(ECO_SRC)/%,$(hiu_top_RTL))
hiu_top_eco_PATCHES := $(sort $(wildcard $(ECO_PATCHES)/*.patch))

$(ECO_SRC).sums: FORCE
	$(call sums,$@,$(hiu_lane_RTL) $(hiu_top_RTL) $(sort $(wildcard tb/*/*.sv tb/*/*.f)) $(hiu_top_eco_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC).sums
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(hiu_top_eco_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' tb/four_state/files.f > $(ECO_SRC)/tb/four_state/files.f
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# Synthesis of the patched top, with the same script, libraries and views
$(ECO_BUILD)/synth.sums: $(ECO_SRC)/applied $(hiu_lane_VIEWS) FORCE
	$(call sums,$@,$(hiu_top_eco_RTL) $(hiu_top_SDC) $(hiu_top_MACRO_LIBS) tools/synth.tcl tools/tools.mk)

$(ECO_BUILD)/synth/hiu_top.v: private export SYNTH_MACRO_LIBS = $(hiu_top_MACRO_LIBS)
$(ECO_BUILD)/synth/hiu_top.v: $(ECO_BUILD)/synth.sums
	$(call run_synthesis,hiu_top,$(hiu_top_SDC),$(ECO_BUILD)/synth,$(hiu_top_eco_RTL))

.PHONY: synth-eco
synth-eco: $(ECO_BUILD)/synth/hiu_top.v

# Netlist edit: the changed registers' cones of the patched netlist, cut
# where the routed 1.0 netlist already has the same function. Exactly the
# two enable registers must differ.
ECO_LIBS = $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
           $(hiu_top_MACRO_LIBS)
ECO_CHANGED := --expect 'register u_ring_node.control_q D' --expect 'register u_core_config.config_q[32] D'

$(ECO_BUILD)/edit.sums: $(ECO_BUILD)/synth/hiu_top.v $(BUILD)/hiu_top/7_eco.odb FORCE
	$(call sums,$@,$(ECO_BUILD)/synth/hiu_top.v $(BUILD)/hiu_top/final/hiu_top.v scripts/eco_cones.py)

$(ECO_BUILD)/eco/edit.tcl: $(ECO_BUILD)/edit.sums
	@mkdir -p $(dir $@)
	python3 scripts/eco_cones.py --routed $(BUILD)/hiu_top/final/hiu_top.v --new $(ECO_BUILD)/synth/hiu_top.v \
	    $(foreach lib,$(ECO_LIBS),--liberty $(lib)) \
	    --ignore-pin scan_in --ignore-pin scan_en --ignore-pin SE --ignore-port 'scan_out.*' \
	    --ignore-endpoint 'register scan_lockup_ring D' \
	    $(ECO_CHANGED) \
	    --prefix eco_control_reset_ --tcl $@ --report $(ECO_BUILD)/eco/edit.rpt > $(ECO_BUILD)/eco/edit.log 2>&1 || \
	    { tail -n 20 $(ECO_BUILD)/eco/edit.log; exit 1; }

# ECO stage on the 1.0 top's final database
$(ECO_BUILD)/eco.sums: $(ECO_BUILD)/eco/edit.tcl $(BUILD)/hiu_top/7_eco.odb FORCE
	$(call sums,$@,$(ECO_BUILD)/eco/edit.tcl $(BUILD)/hiu_top/final/hiu_top.odb $(hiu_top_SDC) $(hiu_top_CORNER_LAYOUT) flow/common/eco.tcl eco/control_reset/eco.tcl)

$(ECO_BUILD)/7_eco.odb: $(ECO_BUILD)/eco.sums
	$(call run_layout,eco/control_reset/eco.tcl,$(ECO_BUILD)/logs/7_eco.log)

$(ECO_BUILD)/gds.sums: $(ECO_BUILD)/7_eco.odb $(hiu_lane_GDS) FORCE
	$(call sums,$@,$(ECO_BUILD)/final/hiu_top.def $(hiu_lane_GDS) $(hiu_lane_VIEW_DIR)/hiu_lane.lef flow/hiu_top/gds.py)

$(ECO_BUILD)/final/hiu_top.gds: $(ECO_BUILD)/gds.sums
	@mkdir -p $(ECO_BUILD)/logs
	$(KLAYOUT) -zz -r flow/hiu_top/gds.py -rd build=$(ECO_BUILD) \
	    -rd lane_gds=$(hiu_lane_GDS) -rd lane_lef=$(hiu_lane_VIEW_DIR)/hiu_lane.lef \
	    > $(ECO_BUILD)/logs/8_gds.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/8_gds.log; exit 1; }

.PHONY: edit-eco eco-eco finish-eco
edit-eco: $(ECO_BUILD)/eco/edit.tcl
eco-eco: $(ECO_BUILD)/7_eco.odb
finish-eco: $(ECO_BUILD)/final/hiu_top.gds

# Project checks on what release 1.1 ships: the scan chains of the ECO
# netlist, flat timing of the ECO top in both modes, and the four-state run
# of the patched RTL. The equivalence of the ECO netlist with the patched RTL
# is in tools/equivalence.mk.
.PHONY: scan-shift-eco four-state-eco flat-timing-eco
scan-shift-eco: $(BUILD)/hiu_lane/7_eco.odb $(ECO_BUILD)/7_eco.odb
	@$(call scan_shift,$(ECO_BUILD)/final/hiu_top.v,hiu_top,$(VERIFY)/scan_eco,--clock core_clk --clock ring_clk \
	    --block hiu_lane=$(BUILD)/hiu_lane/final/hiu_lane.v --macro tb/models/fakeram_256x128.sv)

four-state-eco: $(ECO_SRC)/applied
	@mkdir -p $(VERIFY)/four_state_eco
	$(call run_simulation,$(ECO_SRC)/tb/four_state/files.f,hiu_four_state_tb,1) > $(VERIFY)/four_state_eco/simulation.log 2>&1 || \
	    { grep -A1 ERROR $(VERIFY)/four_state_eco/simulation.log | head -n 20; exit 1; }
	@grep -E '^(core cycles|FOUR-STATE PASS)' $(VERIFY)/four_state_eco/simulation.log
	@grep -q '^FOUR-STATE PASS' $(VERIFY)/four_state_eco/simulation.log

flat-timing-eco: $(BUILD)/hiu_lane/7_eco.odb $(ECO_BUILD)/7_eco.odb
	@$(call flat_timing,func shift,SS FF,$(BUILD)/hiu_lane/final/hiu_lane.spef,$(VERIFY)/flat_timing_eco,$(ECO_BUILD))

ECO_PROJECT_CHECKS := scan-shift-eco four-state-eco flat-timing-eco equiv-eco check-routed-eco

# The routed ECO top against the router's and the ECO stage's reports
.PHONY: check-routed-eco
check-routed-eco: $(ECO_BUILD)/7_eco.odb
	@$(call check_routed,$(ECO_BUILD)/final/hiu_top.odb,$(BUILD)/hiu_top/reports/6_route.drc.rpt \
	    $(ECO_BUILD)/reports/eco.drc.rpt,$(ECO_BUILD)/reports/eco.summary, \
	    $(hiu_lane_VIEW_DIR)/hiu_lane.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef,$(ECO_BUILD)/logs/check_routed.log)

# Must fail: the edit planned against the unpatched synthesis, in which no
# register differs from the routed 1.0 top
.PHONY: eco-cones-bad-input scan-shift-eco-bad-input
eco-cones-bad-input: $(BUILD)/hiu_top/7_eco.odb
	@mkdir -p $(ECO_BUILD)/tests
	@if python3 scripts/eco_cones.py --routed $(BUILD)/hiu_top/final/hiu_top.v --new $(BUILD)/hiu_top/synth/hiu_top.v \
	    $(foreach lib,$(ECO_LIBS),--liberty $(lib)) \
	    --ignore-pin scan_in --ignore-pin scan_en --ignore-pin SE --ignore-port 'scan_out.*' \
	    --ignore-endpoint 'register scan_lockup_ring D' $(ECO_CHANGED) \
	    --prefix eco_control_reset_ --tcl $(ECO_BUILD)/tests/edit_bad.tcl --report $(ECO_BUILD)/tests/edit_bad.rpt \
	    > $(ECO_BUILD)/tests/edit_bad.log 2>&1; \
	then echo "the edit was planned from the unpatched netlist" >&2; exit 1; fi
	@grep -q "changed endpoints \[\], expected" $(ECO_BUILD)/tests/edit_bad.log || \
	    { echo "the edit failed for another reason" >&2; tail -n 5 $(ECO_BUILD)/tests/edit_bad.log; exit 1; }
	@grep '^FAIL' $(ECO_BUILD)/tests/edit_bad.rpt
	@echo "the edit found no changed register in the unpatched netlist, as it must"

# Must fail: the ECO netlist with control_q's scan input on a constant, the
# fault that the equivalence check cannot see. The trace stops at the cut.
scan-shift-eco-bad-input: $(BUILD)/hiu_lane/7_eco.odb $(ECO_BUILD)/7_eco.odb
	@mkdir -p $(VERIFY)/scan_eco_bad
	python3 scripts/netlist_edit.py $(ECO_BUILD)/final/hiu_top.v $(VERIFY)/scan_eco_bad/hiu_top.v \
	    --tie 'u_ring_node.control_q$$_DFFE_PP_/SI[0]=0'
	@if ( $(call scan_shift,$(VERIFY)/scan_eco_bad/hiu_top.v,hiu_top,$(VERIFY)/scan_eco_bad,--clock core_clk --clock ring_clk \
	    --block hiu_lane=$(BUILD)/hiu_lane/final/hiu_lane.v --macro tb/models/fakeram_256x128.sv) ) \
	    > $(VERIFY)/scan_eco_bad.log 2>&1; \
	then echo "the check passed a broken chain in the ECO netlist" >&2; exit 1; fi
	@grep -E 'chain 0: after [0-9]+ flops the chain reaches nothing|^MISMATCH' $(VERIFY)/scan_eco_bad.log $(wildcard $(VERIFY)/scan_eco_bad/simulation.log) | head -n 3 | grep . || \
	    { echo "the check failed for another reason" >&2; tail -n 20 $(VERIFY)/scan_eco_bad.log; exit 1; }
	@echo "the check failed the broken chain of the ECO netlist, as it must"

ECO_PROJECT_CHECKS += eco-cones-bad-input scan-shift-eco-bad-input equiv-eco-bad-input
