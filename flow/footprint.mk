# Footprint of the lane and the top, kept from release 2.0 (commit 859f3ef):
# pins-only DEFs of its final lane and ECO top, in footprint/

FOOTPRINT_SUMS := runs/release_1_1.sha256

# FOOTPRINT_BUILD has no default because only a build of 859f3ef holds the
# final DEFs whose sums are recorded, and the script refuses any other.
.PHONY: footprint
footprint:
	@if [ -z "$(FOOTPRINT_BUILD)" ]; then \
	    echo "make footprint needs FOOTPRINT_BUILD, the build folder of a checkout of commit 859f3ef" >&2; \
	    exit 1; \
	fi
	@mkdir -p footprint
	python3 scripts/footprint_def.py --source $(FOOTPRINT_BUILD)/hiu_lane/final/hiu_lane.def \
	    --out footprint/hiu_lane.def --sums $(FOOTPRINT_SUMS) --sums-name build/hiu_lane/final/hiu_lane.def
	python3 scripts/footprint_def.py --source $(FOOTPRINT_BUILD)/hiu_top_control_reset/final/hiu_top.def \
	    --out footprint/hiu_top.def --sums $(FOOTPRINT_SUMS) \
	    --sums-name build/hiu_top_control_reset/final/hiu_top.def

# Footprint check of each level's final DEF
.PHONY: check-footprint-lane check-footprint-top check-footprint-bad-input
check-footprint-lane: $(LANE_BUILD)/7_eco.odb
	python3 scripts/check_footprint.py --footprint footprint/hiu_lane.def --def $(LANE_BUILD)/final/hiu_lane.def

check-footprint-top: $(TOP_BUILD)/7_eco.odb
	python3 scripts/check_footprint.py --footprint footprint/hiu_top.def --def $(TOP_BUILD)/final/hiu_top.def

# Must fail: the lane's footprint with scan_out[3] three M5 tracks east, and
# with the die 216 nm wider
FOOTPRINT_TESTS := $(BUILD)/tests/footprint
check-footprint-bad-input:
	@rm -rf $(FOOTPRINT_TESTS) && mkdir -p $(FOOTPRINT_TESTS)
	sed 's/^        + FIXED ( 69324 200 ) N ;$$/        + FIXED ( 69468 200 ) N ;/' \
	    footprint/hiu_lane.def > $(FOOTPRINT_TESTS)/moved_pin.def
	sed 's/^DIEAREA ( 0 0 ) ( 72036 75870 ) ;$$/DIEAREA ( 0 0 ) ( 72252 75870 ) ;/' \
	    footprint/hiu_lane.def > $(FOOTPRINT_TESTS)/die_area.def
	@for case in moved_pin:pins die_area:die_area; do \
	    name=$${case%%:*}; item=$${case#*:}; log=$(FOOTPRINT_TESTS)/$$name.log; \
	    if cmp -s footprint/hiu_lane.def $(FOOTPRINT_TESTS)/$$name.def; \
	    then echo "the $$name input was not made" >&2; exit 1; fi; \
	    if python3 scripts/check_footprint.py --footprint footprint/hiu_lane.def \
	        --def $(FOOTPRINT_TESTS)/$$name.def > $$log 2>&1; \
	    then echo "the check passed the $$name input" >&2; exit 1; fi; \
	    grep -q "^FAIL $$item:" $$log || \
	        { echo "the check failed the $$name input for another reason" >&2; cat $$log; exit 1; }; \
	    grep '^FAIL' $$log; \
	done
	@echo "the check failed both bad footprints, as it must"
