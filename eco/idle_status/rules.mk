# Releases 2.2 and 2.3 as one metal-only ECO on the grade's routed release
# 2.1 top: CONTROL.idle and ID revision 2 (release 2.2), and whole packets on
# ring_out across a ring reset (release 2.3). Included by the Makefile after
# the top's rules. rtl/ and tb/ stay release 2.1's: make copies both into the
# ECO's build folder and applies the patches there, in name order. The
# netlist change is eco/idle_status/changes.txt, made in spare cells and one
# tied gate input.

ECO_PATCHES := eco/idle_status
ECO_BUILD := $(BUILD)/hiu_top$(GRADE_SUFFIX)_idle_status
ECO_SRC := $(ECO_BUILD)/src
ECO_SDC := constraints/hiu_top_idle_status.sdc
ECO_CHANGES := eco/idle_status/changes.txt

# Patched sources
hiu_top_eco_RTL := $(patsubst %,$(ECO_SRC)/%,$(hiu_top_RTL))
hiu_top_eco_PATCHES := $(sort $(wildcard $(ECO_PATCHES)/*.patch))

$(ECO_SRC).sums: FORCE
	$(call sums,$@,$(hiu_lane_RTL) $(hiu_top_RTL) $(sort $(wildcard tb/*/*.sv tb/*/*.f tb/*/*.hex)) $(hiu_top_eco_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC).sums
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(hiu_top_eco_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' tb/four_state/files.f > $(ECO_SRC)/tb/four_state/files.f
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# Synthesis of the patched top, with the same script, libraries and views.
# Sign-off's equivalence compares the ECO's netlist with it.
$(ECO_BUILD)/synth.sums: $(ECO_SRC)/applied $(hiu_lane_VIEWS) FORCE
	$(call sums,$@,$(hiu_top_eco_RTL) $(hiu_top_SDC) $(hiu_top_MACRO_LIBS) tools/synth.tcl tools/tools.mk)

$(ECO_BUILD)/synth/hiu_top.v: private export SYNTH_MACRO_LIBS = $(hiu_top_MACRO_LIBS)
$(ECO_BUILD)/synth/hiu_top.v: $(ECO_BUILD)/synth.sums
	$(call run_synthesis,hiu_top,$(hiu_top_SDC),$(ECO_BUILD)/synth,$(hiu_top_eco_RTL))

.PHONY: synth-eco
synth-eco: $(ECO_BUILD)/synth/hiu_top.v

# Netlist edit on the routed release 2.1 top, whose DEF must be release
# 2.1's to the byte
$(ECO_BUILD)/edit.sums: $(TOP_BUILD)/7_eco.odb FORCE
	$(call sums,$@,$(TOP_BUILD)/final/hiu_top.odb $(TOP_BUILD)/final/hiu_top.def $(ECO_CHANGES) \
	    flow/eco/connect.tcl eco/idle_status/edit.tcl $(BASE_SUMS))

$(ECO_BUILD)/1_edit.odb: private export ECO_BASE = $(TOP_BUILD)
$(ECO_BUILD)/1_edit.odb: private export ECO_BUILD := $(ECO_BUILD)
$(ECO_BUILD)/1_edit.odb: private export ECO_CHANGES := $(ECO_CHANGES)
$(ECO_BUILD)/1_edit.odb: $(ECO_BUILD)/edit.sums
	python3 scripts/base_sums.py check --sums $(BASE_SUMS) \
	    --name build/hiu_top$(GRADE_SUFFIX)/final/hiu_top.def --def $(TOP_BUILD)/final/hiu_top.def
	$(call run_layout,eco/idle_status/edit.tcl,$(ECO_BUILD)/logs/1_edit.log)
	@grep '^ECO:' $(ECO_BUILD)/logs/1_edit.log

$(ECO_BUILD)/eco/nets.txt $(ECO_BUILD)/eco/taps.txt $(ECO_BUILD)/eco/used.txt $(ECO_BUILD)/1_edit.def: $(ECO_BUILD)/1_edit.odb

.PHONY: edit-eco
edit-eco: $(ECO_BUILD)/1_edit.odb

# Must fail: the list with one of its change's nets left unnamed
.PHONY: eco-list-bad-input
eco-list-bad-input: private export ECO_BASE = $(TOP_BUILD)
eco-list-bad-input: private export ECO_BUILD := $(BUILD)/tests/eco_list
eco-list-bad-input: private export ECO_CHANGES := $(BUILD)/tests/eco_list/changes.txt
eco-list-bad-input: $(TOP_BUILD)/7_eco.odb
	@rm -rf $(BUILD)/tests/eco_list && mkdir -p $(BUILD)/tests/eco_list
	grep -v '^net spare_r03c08_lo$$' eco/idle_status/changes.txt > $(BUILD)/tests/eco_list/changes.txt
	@if $(call layout_check,eco/idle_status/edit.tcl,$(BUILD)/tests/eco_list/edit.log); \
	then echo "the edit took a list that leaves a change's net unnamed" >&2; exit 1; fi
	@grep -q 'changed but not named: spare_r03c08_lo;' $(BUILD)/tests/eco_list/edit.log || \
	    { echo "the edit failed for another reason" >&2; tail -n 5 $(BUILD)/tests/eco_list/edit.log; exit 1; }
	@echo "the edit refused the list with an unnamed net, as it must"

# Routing of the change's nets alone, in M2 to M5, with every other wire of
# the top held as it was
$(ECO_BUILD)/route.sums: $(ECO_BUILD)/1_edit.odb FORCE
	$(call sums,$@,$(ECO_BUILD)/1_edit.odb $(ECO_BUILD)/eco/nets.txt $(ECO_BUILD)/eco/taps.txt \
	    $(hiu_lane_VIEW_DIR)/hiu_lane.lef \
	    flow/eco/route.tcl scripts/def_held.py)

ECO_ROUTE_LEFS := $(hiu_lane_VIEW_DIR)/hiu_lane.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(ECO_BUILD)/route/hiu_top.odb: private export ECO_ROUTE_ODB := $(ECO_BUILD)/1_edit.odb
$(ECO_BUILD)/route/hiu_top.odb: private export ECO_ROUTE_NETS := $(ECO_BUILD)/eco/nets.txt
$(ECO_BUILD)/route/hiu_top.odb: private export ECO_ROUTE_TAPS := $(ECO_BUILD)/eco/taps.txt
$(ECO_BUILD)/route/hiu_top.odb: private export ECO_ROUTE_OUT := $(ECO_BUILD)/route
$(ECO_BUILD)/route/hiu_top.odb: private export ECO_ROUTE_LEFS := $(ECO_ROUTE_LEFS)
$(ECO_BUILD)/route/hiu_top.odb: $(ECO_BUILD)/route.sums
	$(call run_layout,flow/eco/route.tcl,$(ECO_BUILD)/logs/2_route.log)

.PHONY: route-eco
route-eco: $(ECO_BUILD)/route/hiu_top.odb

# Must fail on each spoiled item: one changed net left open, one with a via
# above M5, a rule violation, a held net's wire moved and a tapped net's old
# wiring lost
.PHONY: eco-route-bad-input
eco-route-bad-input: private export ECO_ROUTE_ODB := $(ECO_BUILD)/1_edit.odb
eco-route-bad-input: private export ECO_ROUTE_NETS := $(ECO_BUILD)/eco/nets.txt
eco-route-bad-input: private export ECO_ROUTE_TAPS := $(ECO_BUILD)/eco/taps.txt
eco-route-bad-input: private export ECO_ROUTE_OUT := $(BUILD)/tests/eco_route
eco-route-bad-input: private export ECO_ROUTE_LEFS := $(ECO_ROUTE_LEFS)
eco-route-bad-input: private export ECO_ROUTE_DAMAGE := 1
eco-route-bad-input: $(ECO_BUILD)/1_edit.odb
	@rm -rf $(BUILD)/tests/eco_route && mkdir -p $(BUILD)/tests/eco_route
	@if $(call layout_check,flow/eco/route.tcl,$(BUILD)/tests/eco_route.log) > /dev/null; \
	then echo "the routing step passed a spoiled result" >&2; exit 1; fi
	@for pattern in ' is open' 'above M5' 'rule violations' 'differs from the start' 'lost old wiring'; do \
	    grep -q "^FAIL.*$$pattern" $(BUILD)/tests/eco_route.log || \
	    { echo "the routing step did not fail on '$$pattern'" >&2; exit 1; }; done
	@grep '^FAIL' $(BUILD)/tests/eco_route.log | head -n 8
	@echo "the routing step failed the spoiled result on every item, as it must"

# Extraction, timing and the final views. Nothing is repaired.
$(ECO_BUILD)/finish.sums: $(ECO_BUILD)/route/hiu_top.odb FORCE
	$(call sums,$@,$(ECO_BUILD)/route/hiu_top.odb $(hiu_top_SDC) $(ECO_SDC) $(hiu_top_CORNER_LAYOUT) \
	    flow/common/eco.tcl eco/idle_status/finish.tcl)

$(ECO_BUILD)/7_eco.odb: private export ECO_BUILD := $(ECO_BUILD)
$(ECO_BUILD)/7_eco.odb: $(ECO_BUILD)/finish.sums
	$(call run_layout,eco/idle_status/finish.tcl,$(ECO_BUILD)/logs/7_eco.log)

$(ECO_BUILD)/final/hiu_top.v $(ECO_BUILD)/final/hiu_top.def $(ECO_BUILD)/final/hiu_top.spef: $(ECO_BUILD)/7_eco.odb

$(ECO_BUILD)/gds.sums: $(ECO_BUILD)/7_eco.odb $(hiu_lane_GDS) FORCE
	$(call sums,$@,$(ECO_BUILD)/final/hiu_top.def $(hiu_lane_GDS) $(hiu_lane_VIEW_DIR)/hiu_lane.lef flow/hiu_top/gds.py)

$(ECO_BUILD)/final/hiu_top.gds: $(ECO_BUILD)/gds.sums
	@mkdir -p $(ECO_BUILD)/logs
	$(KLAYOUT) -zz -r flow/hiu_top/gds.py -rd build=$(ECO_BUILD) \
	    -rd lane_gds=$(hiu_lane_GDS) -rd lane_lef=$(hiu_lane_VIEW_DIR)/hiu_lane.lef \
	    > $(ECO_BUILD)/logs/8_gds.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/8_gds.log; exit 1; }

.PHONY: finish-eco
finish-eco: $(ECO_BUILD)/final/hiu_top.gds $(ECO_BUILD)/synth/hiu_top.v

# Project checks of the ECO top: scan shift through every chain of its
# netlist, flat timing with the grade's lanes in both modes, the routed
# database against the router's and the finish stage's reports, the spare
# cells with the list of used ones, and the four-state run of the patched
# RTL. Equivalence with the patched RTL is in tools/equivalence.mk.
.PHONY: scan-shift-eco four-state-eco flat-timing-eco check-routed-eco check-spares-eco
scan-shift-eco: $(LANE_BUILD)/7_eco.odb $(ECO_BUILD)/7_eco.odb
	@$(call scan_shift,$(ECO_BUILD)/final/hiu_top.v,hiu_top,$(VERIFY)/scan_eco,--clock core_clk --clock ring_clk \
	    --block hiu_lane=$(LANE_BUILD)/final/hiu_lane.v --macro tb/models/fakeram_256x128.sv)

four-state-eco: $(ECO_SRC)/applied
	@mkdir -p $(VERIFY)/four_state_eco
	$(call run_simulation,$(ECO_SRC)/tb/four_state/files.f,hiu_four_state_tb,1) > $(VERIFY)/four_state_eco/simulation.log 2>&1 || \
	    { grep -A1 ERROR $(VERIFY)/four_state_eco/simulation.log | head -n 20; exit 1; }
	@grep -E '^(core cycles|FOUR-STATE PASS)' $(VERIFY)/four_state_eco/simulation.log
	@grep -q '^FOUR-STATE PASS' $(VERIFY)/four_state_eco/simulation.log

flat-timing-eco: $(LANE_BUILD)/7_eco.odb $(ECO_BUILD)/7_eco.odb
	@$(call flat_timing,func shift,SS FF,$(LANE_BUILD)/final/hiu_lane.spef,$(VERIFY)/flat_timing_eco,$(ECO_BUILD),$(ECO_SDC))

check-routed-eco: $(ECO_BUILD)/7_eco.odb
	@$(call check_routed,$(ECO_BUILD)/final/hiu_top.odb,$(TOP_BUILD)/reports/6_route.drc.rpt \
	    $(wildcard $(TOP_BUILD)/reports/7_eco.drc.rpt) $(ECO_BUILD)/route/eco_route.check.rpt,$(ECO_BUILD)/reports/7_eco.summary, \
	    $(hiu_lane_VIEW_DIR)/hiu_lane.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef,$(ECO_BUILD)/logs/check_routed.log)

check-spares-eco: $(ECO_BUILD)/7_eco.odb
	@$(call check_spares_eco,$(ECO_BUILD)/final/hiu_top.odb,$(SPARES_TOP),$(ECO_BUILD)/eco/used.txt,$(ECO_BUILD)/logs/check_spares.log)

# Mask check of the ECO: its GDS against the base's, layer by layer. Only
# M1 to M5 and V1 to V4 may change, and no cell may move. The table of
# changed masks goes into the hand-off's manifest.
$(ECO_BUILD)/reports/layer_diff.tsv: $(ECO_BUILD)/final/hiu_top.gds $(TOP_BUILD)/final/hiu_top.gds scripts/layer_diff.py
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	$(KLAYOUT) -zz -r scripts/layer_diff.py -rd base=$(TOP_BUILD)/final/hiu_top.gds -rd eco=$< \
	    -rd rpt=$(ECO_BUILD)/reports/layer_diff.rpt -rd tsv=$@.new \
	    > $(ECO_BUILD)/logs/layer_diff.log 2>&1 || { grep -v ' same$$' $(ECO_BUILD)/logs/layer_diff.log; exit 1; }
	@grep '^PASS' $(ECO_BUILD)/logs/layer_diff.log
	@mv $@.new $@

.PHONY: layer-diff-eco
layer-diff-eco: $(ECO_BUILD)/reports/layer_diff.tsv

# Must fail: the ECO's GDS with one M6 box added, against the ECO's GDS. The
# box lies where neither grade has M6, so its row must show 1 um2.
LAYER_DIFF_TEST := $(BUILD)/tests/layer_diff$(GRADE_SUFFIX)
.PHONY: layer-diff-bad-input
layer-diff-bad-input: $(ECO_BUILD)/final/hiu_top.gds
	@rm -rf $(LAYER_DIFF_TEST) && mkdir -p $(LAYER_DIFF_TEST)
	$(KLAYOUT) -zz -r tests/cases/layer_diff/extra_shape.py -rd gds=$< -rd out=$(LAYER_DIFF_TEST)/hiu_top.gds \
	    -rd layer=60/0 -rd box="500 10 501 11" > $(LAYER_DIFF_TEST)/extra_shape.log 2>&1
	@if $(KLAYOUT) -zz -r scripts/layer_diff.py -rd base=$< -rd eco=$(LAYER_DIFF_TEST)/hiu_top.gds \
	    -rd tsv=$(LAYER_DIFF_TEST)/layer_diff.tsv > $(LAYER_DIFF_TEST)/layer_diff.log 2>&1; \
	then echo "the layer diff passed a GDS with an added M6 box" >&2; exit 1; fi
	@grep -qx 'FAIL layers: changed outside the allowed list: M6' $(LAYER_DIFF_TEST)/layer_diff.log && \
	    test $$(grep -c '^FAIL' $(LAYER_DIFF_TEST)/layer_diff.log) -eq 1 && \
	    awk -F'\t' '$$1 == "M6" && $$3 == 1 && $$4 == 0 && $$6 == "1.0000" { found = 1 } END { exit !found }' \
	    $(LAYER_DIFF_TEST)/layer_diff.tsv || \
	    { echo "the layer diff failed for another reason" >&2; grep -v ' same$$' $(LAYER_DIFF_TEST)/layer_diff.log; exit 1; }
	@echo "the layer diff refused the added M6 box, as it must"

# Picture of the changed area for the documents: the used spares and the
# metal that release 2.1's top lacks
.PHONY: image-eco
image-eco: $(ECO_BUILD)/final/hiu_top.gds $(TOP_BUILD)/final/hiu_top.gds
	@mkdir -p doc/images $(ECO_BUILD)/logs
	$(KLAYOUT) -zz -r scripts/eco_image.py -rd gds=$< -rd base=$(TOP_BUILD)/final/hiu_top.gds -rd used=$(ECO_BUILD)/eco/used.txt \
	    -rd nets=$(ECO_BUILD)/eco/nets.txt -rd png=doc/images/hiu_top$(GRADE_SUFFIX)_idle_status.png \
	    > $(ECO_BUILD)/logs/image.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/image.log; exit 1; }

ECO_PROJECT_CHECKS := scan-shift-eco flat-timing-eco check-routed-eco check-spares-eco equiv-eco layer-diff-eco
ifeq ($(GRADE),)
ECO_PROJECT_CHECKS += four-state-eco eco-list-bad-input eco-route-bad-input equiv-eco-bad-input \
                      layer-diff-bad-input
endif

# The command's function checks on the patched RTL and bench
.PHONY: function-eco
function-eco: SIGNOFF_JOBS = 7
function-eco: $(ECO_SRC)/applied
	$(call signoff_run,hiu_top$(GRADE_SUFFIX)_idle_status,--only $(FUNCTION_CHECKS),function)
