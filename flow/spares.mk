# Spare-cell groups of the finished levels, included by the Makefile after
# the check-routed targets

# $(call check_spares,DATABASE,GRID,LOG[,DAMAGE[,USED]]), where GRID holds
# the number of groups, the nominal pitch (um), the distance limit (um) and
# the range of spare flops on ring_clk, and USED is an ECO's list of used
# spares, one pin a line as INSTANCE PIN NET
check_spares = ( unset CHECK_DAMAGE CHECK_USED; export CHECK_DB=$(strip $(1)) CHECK_GROUPS=$(word 1,$(2)) \
    CHECK_PITCH=$(word 2,$(2)) CHECK_DISTANCE=$(word 3,$(2)) CHECK_RING_FLOPS=$(word 4,$(2)) $(if $(4),CHECK_DAMAGE=1) \
    $(if $(strip $(5)),CHECK_USED=$(strip $(5))); \
    $(call layout_check,scripts/check_spares.tcl,$(3)) )

# $(call check_spares_eco,DATABASE,GRID,USED,LOG): an ECO's database, whose
# listed spares must be connected exactly as USED says and every other spare
# as in release 2.1
check_spares_eco = $(call check_spares,$(1),$(2),$(4),,$(3))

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

# Used spares
# The cases' lists name nets of release 2.1's 1.05 GHz top, so the top must
# be that release's. eco.odb is that top with the pins of used.list moved,
# and stray.odb has stray.list's spare connected as well. The check must pass
# eco.odb with used.list, and fail with missing.list, which leaves out a
# spare that the database uses, with wrong.list, which lists one pin on the
# wrong net and leaves out another, and on stray.odb with used.list.
SPARES_USED_CASES := tests/cases/check_spares_used
SPARES_USED_TESTS := $(BUILD)/tests/spares_used

# $(call connect_spares,DATABASE,LISTS,OUT,LOG)
connect_spares = ( export CONNECT_DB=$(strip $(1)) CONNECT_LISTS="$(strip $(2))" CONNECT_OUT=$(strip $(3)); \
    $(call layout_check,scripts/connect_spares.tcl,$(4)) )

.PHONY: check-spares-used-bad-input
check-spares-used-bad-input: check-base-top
	@rm -rf $(SPARES_USED_TESTS) && mkdir -p $(SPARES_USED_TESTS)
	@$(call connect_spares,$(TOP_BUILD)/final/hiu_top.odb,$(SPARES_USED_CASES)/used.list, \
	    $(SPARES_USED_TESTS)/eco.odb,$(SPARES_USED_TESTS)/connect_eco.log)
	@$(call connect_spares,$(TOP_BUILD)/final/hiu_top.odb,$(SPARES_USED_CASES)/used.list $(SPARES_USED_CASES)/stray.list, \
	    $(SPARES_USED_TESTS)/stray.odb,$(SPARES_USED_TESTS)/connect_stray.log)
	@$(call check_spares_eco,$(SPARES_USED_TESTS)/eco.odb,$(SPARES_TOP),$(SPARES_USED_CASES)/used.list, \
	    $(SPARES_USED_TESTS)/good.log) > /dev/null || \
	    { echo "the check failed the ECO database with its own list" >&2; grep '^FAIL' $(SPARES_USED_TESTS)/good.log >&2; exit 1; }
	@grep '^PASS used:' $(SPARES_USED_TESTS)/good.log
	@for case in missing:eco:missing:ties=spare_r03c00_nor0/A,outputs=spare_r03c00_nor0/Y \
	             wrong:eco:wrong:used=spare_r03c00_nor0/B,used=spare_r03c00_xor/B \
	             stray:stray:used:ties=spare_r03c00_nor1/A; do \
	    set -- $$(echo $$case | tr : ' '); log=$(SPARES_USED_TESTS)/$$1.log; \
	    if $(call check_spares_eco,$(SPARES_USED_TESTS)/$$2.odb,$(SPARES_TOP),$(SPARES_USED_CASES)/$$3.list,$$log) > /dev/null; \
	    then echo "the check passed the $$1 case" >&2; exit 1; fi; \
	    for fault in $$(echo $$4 | tr , ' '); do \
	        grep -q "^FAIL $${fault%%=*}: .*$${fault#*=} on " $$log || \
	        { echo "the $$1 case did not fail $${fault%%=*} on $${fault#*=}" >&2; grep '^FAIL' $$log >&2; exit 1; }; \
	    done; \
	    if [ "$$(grep -c '^FAIL [a-z]*:' $$log)" != "$$(echo $$4 | tr , '\n' | cut -d= -f1 | sort -u | wc -l)" ]; \
	    then echo "the $$1 case failed other items too" >&2; grep '^FAIL' $$log >&2; exit 1; fi; \
	done
	@grep -h '^FAIL' $(SPARES_USED_TESTS)/missing.log $(SPARES_USED_TESTS)/wrong.log $(SPARES_USED_TESTS)/stray.log
	@echo "the check failed the missing, wrong and stray cases, as it must"
