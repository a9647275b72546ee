# Lane views and the top level, included by the Makefile after the lane's
# rules. Each layout stage reads the previous stage's database and writes
# build/hiu_top/N_STAGE.odb and .def, as at the lane.

# Lane views
# Made from the lane's routed database and its SPEF, so that the top's tree
# sees the lane's insertion delay. Each corner's Liberty comes from a session
# of its own, and the abstract from the slow one.
hiu_lane_VIEW_SOURCE ?= 7_eco
hiu_lane_VIEW_DIR := $(LANE_BUILD)/views
hiu_lane_VIEW_CORNERS := SS TT FF
hiu_lane_VIEWS := $(hiu_lane_VIEW_DIR)/hiu_lane.lef \
                  $(foreach corner,$(hiu_lane_VIEW_CORNERS),$(hiu_lane_VIEW_DIR)/hiu_lane_$(corner).lib)

$(LANE_BUILD)/views.sums: $(LANE_BUILD)/$(hiu_lane_VIEW_SOURCE).odb FORCE
	$(call sums,$@,$< $(wildcard $(LANE_BUILD)/final/hiu_lane.spef) constraints/hiu_lane.func.sdc flow/common/kit.tcl flow/hiu_lane/views.tcl)

define lane_view_rule
$(hiu_lane_VIEW_DIR)/hiu_lane_$(1).lib: export VIEW_CORNER = $(1)
$(hiu_lane_VIEW_DIR)/hiu_lane_$(1).lib: export VIEW_SOURCE = $(hiu_lane_VIEW_SOURCE)
$(hiu_lane_VIEW_DIR)/hiu_lane_$(1).lib: $(LANE_BUILD)/views.sums
	$$(call run_layout,flow/hiu_lane/views.tcl,$(LANE_BUILD)/logs/views_$(1).log)
endef
$(foreach corner,$(hiu_lane_VIEW_CORNERS),$(eval $(call lane_view_rule,$(corner))))

$(hiu_lane_VIEW_DIR)/hiu_lane.lef: $(hiu_lane_VIEW_DIR)/hiu_lane_SS.lib

.PHONY: views-lane
views-lane: $(hiu_lane_VIEWS)

# Top sources
# The lanes are hardened blocks and the SRAMs macros, so synthesis reads
# their slow-corner Liberty in place of RTL.
hiu_top_RTL := $(sort $(wildcard rtl/top/*_pkg.sv)) \
               $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) \
               $(sort $(wildcard rtl/common/*.sv))
hiu_top_SDC := constraints/hiu_top.func.sdc

hiu_top_SYNTH_RTL := $(hiu_top_RTL)
hiu_top_MACRO_LIBS := $(hiu_lane_VIEW_DIR)/hiu_lane_SS.lib \
                      $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
hiu_top_LAYOUT := flow/common/kit.tcl flow/common/stage.tcl flow/common/scan.tcl flow/common/spares.tcl \
                  flow/hiu_top/setup.tcl flow/hiu_top/utilization.tcl $(hiu_lane_VIEWS)

# Synthesis
$(TOP_BUILD)/synth.sums: $(hiu_lane_VIEWS) FORCE
	$(call sums,$@,$(hiu_top_SYNTH_RTL) $(hiu_top_SDC) $(hiu_top_MACRO_LIBS) tools/synth.tcl tools/tools.mk)

$(TOP_BUILD)/synth/hiu_top.v: private export SYNTH_MACRO_LIBS = $(hiu_top_MACRO_LIBS)
$(TOP_BUILD)/synth/hiu_top.v: $(TOP_BUILD)/synth.sums
	$(call run_synthesis,hiu_top,$(hiu_top_SDC),$(TOP_BUILD)/synth,$(hiu_top_SYNTH_RTL))

# Floorplan, power grid, macros and pins
$(TOP_BUILD)/floorplan.sums: $(TOP_BUILD)/synth/hiu_top.v FORCE
	$(call sums,$@,$< $(hiu_top_SDC) $(hiu_top_LAYOUT) flow/hiu_top/floorplan.tcl)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.sums
	$(call run_layout,flow/hiu_top/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log)

# Scan flops, chains and the scan enable tree
$(TOP_BUILD)/scan.sums: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call sums,$@,$< $(hiu_top_SDC) $(hiu_top_LAYOUT) flow/hiu_top/scan.tcl)

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/scan.sums
	$(call run_layout,flow/hiu_top/scan.tcl,$(TOP_BUILD)/logs/3_scan.log)

# Placement and repair
$(TOP_BUILD)/place.sums: $(TOP_BUILD)/3_scan.odb FORCE
	$(call sums,$@,$< $(hiu_top_SDC) $(hiu_top_LAYOUT) flow/hiu_top/place.tcl)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/place.sums
	$(call run_layout,flow/hiu_top/place.tcl,$(TOP_BUILD)/logs/4_place.log)

.PHONY: synth-top floorplan-top scan-top place-top
synth-top: $(TOP_BUILD)/synth/hiu_top.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
scan-top: $(TOP_BUILD)/3_scan.odb
place-top: $(TOP_BUILD)/4_place.odb

# Clock tree and routing
# Both stages read SS and FF (flow/hiu_top/corners.tcl), and the lane views
# with the lane's insertion delay. The ECO stage after routing writes
# build/hiu_top/final/: database, DEF, netlists and SPEF.
hiu_top_CORNER_LAYOUT := flow/common/stage.tcl flow/hiu_lane/corners.tcl flow/hiu_top/corners.tcl \
                         flow/hiu_top/utilization.tcl scripts/report_clock_tree.tcl \
                         $(LAYOUT_HOOKS) $(hiu_lane_VIEWS)

$(TOP_BUILD)/clock.sums: $(TOP_BUILD)/4_place.odb FORCE
	$(call sums,$@,$< $(hiu_top_SDC) $(hiu_top_CORNER_LAYOUT) flow/hiu_top/clock.tcl)

$(TOP_BUILD)/5_clock.odb: $(TOP_BUILD)/clock.sums
	$(call run_layout,flow/hiu_top/clock.tcl,$(TOP_BUILD)/logs/5_clock.log)

$(TOP_BUILD)/route.sums: $(TOP_BUILD)/5_clock.odb FORCE
	$(call sums,$@,$< $(hiu_top_SDC) $(hiu_top_CORNER_LAYOUT) flow/hiu_top/route.tcl)

$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/route.sums
	$(call run_layout,flow/hiu_top/route.tcl,$(TOP_BUILD)/logs/6_route.log)

# GDS
# The top's DEF with the kit's cells and the lane's own GDS. The SRAMs have
# no layout in the kit and stay empty cells.
hiu_lane_GDS := $(LANE_BUILD)/final/hiu_lane.gds

# ECO stage
$(TOP_BUILD)/eco.sums: $(TOP_BUILD)/6_route.odb FORCE
	$(call sums,$@,$< $(hiu_top_SDC) $(hiu_top_CORNER_LAYOUT) flow/common/eco.tcl flow/hiu_top/eco.tcl)

$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/eco.sums
	$(call run_layout,flow/hiu_top/eco.tcl,$(TOP_BUILD)/logs/7_eco.log)

$(TOP_BUILD)/gds.sums: $(TOP_BUILD)/7_eco.odb $(hiu_lane_GDS) FORCE
	$(call sums,$@,$(TOP_BUILD)/final/hiu_top.def $(hiu_lane_GDS) $(hiu_lane_VIEW_DIR)/hiu_lane.lef flow/hiu_top/gds.py)

$(TOP_BUILD)/final/hiu_top.gds: $(TOP_BUILD)/gds.sums
	@mkdir -p $(TOP_BUILD)/logs
	$(KLAYOUT) -zz -r flow/hiu_top/gds.py -rd build=$(TOP_BUILD) \
	    -rd lane_gds=$(hiu_lane_GDS) -rd lane_lef=$(hiu_lane_VIEW_DIR)/hiu_lane.lef \
	    > $(TOP_BUILD)/logs/8_gds.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/8_gds.log; exit 1; }

# Layout picture for the documents, from the GDS
.PHONY: image-top
image-top: $(TOP_BUILD)/final/hiu_top.gds
	@mkdir -p doc/images
	$(KLAYOUT) -zz -r scripts/layout_image.py -rd gds=$< -rd png=doc/images/hiu_top$(GRADE_SUFFIX).png \
	    > $(TOP_BUILD)/logs/image.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/image.log; exit 1; }

.PHONY: clock-top route-top eco-top gds-top finish-top
clock-top: $(TOP_BUILD)/5_clock.odb
route-top: $(TOP_BUILD)/6_route.odb
eco-top: $(TOP_BUILD)/7_eco.odb
gds-top: $(TOP_BUILD)/final/hiu_top.gds
finish-top: gds-top

# Floorplan and scan check of the placed top
.PHONY: check-floorplan-top
check-floorplan-top: export CHECK_DEF = $(TOP_BUILD)/4_place.def
check-floorplan-top: export CHECK_FLOW = flow/hiu_top
check-floorplan-top: export CHECK_LANE_LEF = $(hiu_lane_VIEW_DIR)/hiu_lane.lef
check-floorplan-top: $(TOP_BUILD)/4_place.odb
	$(call layout_check,scripts/check_top_floorplan.tcl,$(TOP_BUILD)/logs/check_top_floorplan.log)

# The check must fail on a top with a cell and a wire in the keep-out, a
# turned SRAM, a lane out of its row, a wide channel, pins off their edges
# and routing above M7
.PHONY: check-top-floorplan-bad-input
check-top-floorplan-bad-input: export CHECK_DEF = tests/cases/check_top_floorplan/bad_top.def
check-top-floorplan-bad-input: export CHECK_FLOW = tests/cases/check_top_floorplan/bad_flow
check-top-floorplan-bad-input: export CHECK_LANE_LEF = $(hiu_lane_VIEW_DIR)/hiu_lane.lef
check-top-floorplan-bad-input: $(hiu_lane_VIEW_DIR)/hiu_lane.lef
	@mkdir -p $(BUILD)/tests
	@if $(call layout_check,scripts/check_top_floorplan.tcl,$(BUILD)/tests/check_top_floorplan_bad.log); \
	then echo "the check passed a bad top" >&2; exit 1; \
	else echo "the check failed the bad top, as it must"; fi
