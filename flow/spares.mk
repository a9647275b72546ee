# Spare-cell groups of the finished levels, included by the Makefile after
# the check-routed targets

# $(call check_spares,DATABASE,GRID,LOG[,DAMAGE]), where GRID holds the
# number of groups, the nominal pitch (um), the distance limit (um) and the
# range of spare flops on ring_clk
check_spares = ( unset CHECK_DAMAGE; export CHECK_DB=$(strip $(1)) CHECK_GROUPS=$(word 1,$(2)) \
    CHECK_PITCH=$(word 2,$(2)) CHECK_DISTANCE=$(word 3,$(2)) CHECK_RING_FLOPS=$(word 4,$(2)) $(if $(4),CHECK_DAMAGE=1); \
    $(call layout_check,scripts/check_spares.tcl,$(3)) )

# Grid of each level
# The lane has 5 x 5 groups at about 15 um and the top 16 x 4 over the spine
# at about 30 um. The distance limits sit between the largest distance from
# a cell to its nearest group in the final databases of both grades (lane
# 10.6 um, top 30.8 um at the west edge of the spine) and the smallest that
# one missing row or column of groups gave in the same databases (lane
# 15.2 um, top 32.1 um).
SPARES_LANE := 25 15 13 0..0
SPARES_TOP := 64 30 31.5 1..2

.PHONY: check-spares-lane check-spares-top check-spares-bad-input
check-spares-lane: $(LANE_BUILD)/7_eco.odb
	@$(call check_spares,$(LANE_BUILD)/final/hiu_lane.odb,$(SPARES_LANE),$(LANE_BUILD)/logs/check_spares.log)

check-spares-top: $(TOP_BUILD)/7_eco.odb
	@$(call check_spares,$(TOP_BUILD)/final/hiu_top.odb,$(SPARES_TOP),$(TOP_BUILD)/logs/check_spares.log)

# Must fail every item: the routed top with its first row of groups removed,
# one XOR gone and another cell renamed spare_stray, one group moved 8 um,
# one NAND input on the low tie, one inverter output joined to a loaded net,
# one flop behind a clock gate and three more on ring_clk, and one SI open
check-spares-bad-input: $(TOP_BUILD)/7_eco.odb
	@mkdir -p $(BUILD)/tests
	@if $(call check_spares,$(TOP_BUILD)/final/hiu_top.odb,$(SPARES_TOP), \
	    $(BUILD)/tests/check_spares_bad$(GRADE_SUFFIX).log,damage) > /dev/null; \
	then echo "the check passed a spoiled top" >&2; exit 1; fi
	@for item in groups grid distance ties outputs clocks chains; do \
	    grep -q "^FAIL $$item:" $(BUILD)/tests/check_spares_bad$(GRADE_SUFFIX).log || \
	    { echo "the check did not fail $$item" >&2; exit 1; }; done
	@grep '^FAIL' $(BUILD)/tests/check_spares_bad$(GRADE_SUFFIX).log
	@echo "the check failed the spoiled top on every item, as it must"
