# Release 2.1's final DEFs of both grades, from which the metal-only ECOs
# start

BASE_SUMS := base/release_2_1.sha256

# BASE_BUILD has no default because only the build folder of make release of
# commit 171ede2 holds the DEFs whose sums the list keeps.
.PHONY: base-sums
base-sums:
	@if [ -z "$(BASE_BUILD)" ]; then \
	    echo "make base-sums needs BASE_BUILD, the build folder of make release of commit 171ede2" >&2; \
	    exit 1; \
	fi
	python3 scripts/base_sums.py write --build $(BASE_BUILD) --out $(BASE_SUMS)

# Rebuilt DEFs of the grade against the list
.PHONY: check-base-lane check-base-top check-base-bad-input
check-base-lane: $(LANE_BUILD)/7_eco.odb
	python3 scripts/base_sums.py check --sums $(BASE_SUMS) \
	    --name build/hiu_lane$(GRADE_SUFFIX)/final/hiu_lane.def --def $(LANE_BUILD)/final/hiu_lane.def

check-base-top: $(TOP_BUILD)/7_eco.odb
	python3 scripts/base_sums.py check --sums $(BASE_SUMS) \
	    --name build/hiu_top$(GRADE_SUFFIX)/final/hiu_top.def --def $(TOP_BUILD)/final/hiu_top.def

# Must fail: a copy of the lane's DEF with one digit of a placement changed.
# The lane must pass first, so that the changed byte is the only cause.
BASE_TESTS := $(BUILD)/tests/base$(GRADE_SUFFIX)
check-base-bad-input: check-base-lane
	@rm -rf $(BASE_TESTS) && mkdir -p $(BASE_TESTS)
	sed '0,/ PLACED ( 5/s/ PLACED ( 5/ PLACED ( 6/' $(LANE_BUILD)/final/hiu_lane.def > $(BASE_TESTS)/hiu_lane.def
	@[ "$$(cmp -l $(LANE_BUILD)/final/hiu_lane.def $(BASE_TESTS)/hiu_lane.def | wc -l)" = 1 ] || \
	    { echo "the copy does not differ from the lane's DEF in exactly one byte" >&2; exit 1; }
	@if python3 scripts/base_sums.py check --sums $(BASE_SUMS) --name build/hiu_lane$(GRADE_SUFFIX)/final/hiu_lane.def \
	    --def $(BASE_TESTS)/hiu_lane.def > $(BASE_TESTS)/check.log 2>&1; \
	then echo "the check passed a changed DEF" >&2; exit 1; fi
	@grep -q '^FAIL base: $(BASE_TESTS)/hiu_lane.def differs' $(BASE_TESTS)/check.log || \
	    { echo "the check failed for another reason" >&2; cat $(BASE_TESTS)/check.log; exit 1; }
	@cat $(BASE_TESTS)/check.log
	@echo "the check failed the changed DEF, as it must"
