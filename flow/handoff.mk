# Hand-off views of both levels in build/handoff/, included by the Makefile

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF

# Top views
# As at the lane: each corner's Liberty from a session of its own, with the
# lanes' views of that corner, and the abstract from the slow one. The SS
# and FF sessions also write the lanes' boundary arcs as their model gives
# them, for the comparison with flat timing.
hiu_top_VIEW_DIR := $(BUILD)/hiu_top/views
hiu_top_VIEWS := $(hiu_top_VIEW_DIR)/hiu_top.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(hiu_top_VIEW_DIR)/hiu_top_$(corner).lib)

$(BUILD)/hiu_top/views.sums: $(BUILD)/hiu_top/7_eco.odb $(hiu_lane_VIEWS) FORCE
	$(call sums,$@,$(BUILD)/hiu_top/final/hiu_top.odb $(BUILD)/hiu_top/final/hiu_top.spef $(hiu_lane_VIEWS) \
	    constraints/hiu_top.func.sdc flow/common/kit.tcl flow/hiu_top/views.tcl flow/hiu_top/abstract.tcl \
	    scripts/boundary_arcs.tcl)

define top_view_rule
$(hiu_top_VIEW_DIR)/hiu_top_$(1).lib: export VIEW_CORNER = $(1)
$(hiu_top_VIEW_DIR)/hiu_top_$(1).lib: $(BUILD)/hiu_top/views.sums
	$$(call run_layout,flow/hiu_top/views.tcl,$(BUILD)/hiu_top/logs/views_$(1).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view_rule,$(corner))))

$(hiu_top_VIEW_DIR)/hiu_top.lef: $(hiu_top_VIEW_DIR)/hiu_top_SS.lib
$(hiu_top_VIEW_DIR)/boundary_model_SS.tsv: $(hiu_top_VIEW_DIR)/hiu_top_SS.lib
$(hiu_top_VIEW_DIR)/boundary_model_FF.tsv: $(hiu_top_VIEW_DIR)/hiu_top_FF.lib

.PHONY: views-top
views-top: $(hiu_top_VIEWS)

# Abstract check
# The top's abstract must leave the keep-out free on M1 to M7 and carry its
# supplies on M9, with every signal pin on its edge and layer.
$(HANDOFF)/hiu_top/hiu_top.lef: $(hiu_top_VIEW_DIR)/hiu_top.lef scripts/check_abstract.py
	@mkdir -p $(dir $@)
	python3 scripts/check_abstract.py $<
	cp $< $@

# Must fail: an abstract with an obstruction on M3 in the keep-out and VSS
# on M8
.PHONY: check-abstract-bad-input
check-abstract-bad-input:
	@mkdir -p $(BUILD)/tests
	@if python3 scripts/check_abstract.py tests/cases/check_abstract/keepout_obstruction.lef \
	    > $(BUILD)/tests/check_abstract_bad.log 2>&1; \
	then echo "the check passed a bad abstract" >&2; exit 1; fi
	@grep -q '^FAIL obstruction on M3' $(BUILD)/tests/check_abstract_bad.log && \
	    grep -q '^FAIL VSS has shapes on M8' $(BUILD)/tests/check_abstract_bad.log || \
	    { echo "the check failed for another reason" >&2; cat $(BUILD)/tests/check_abstract_bad.log; exit 1; }
	@grep '^FAIL' $(BUILD)/tests/check_abstract_bad.log
	@echo "the check failed the bad abstract, as it must"

# Copies of the routed results
# $(call handoff_copy,LEVEL,SOURCE,NAME)
define handoff_copy
$(HANDOFF)/$(1)/$(3): $(2)
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

$(BUILD)/hiu_lane/final/hiu_lane.v $(BUILD)/hiu_lane/final/hiu_lane.pwr.v $(BUILD)/hiu_lane/final/hiu_lane.spef: \
    $(BUILD)/hiu_lane/7_eco.odb
$(BUILD)/hiu_top/final/hiu_top.v $(BUILD)/hiu_top/final/hiu_top.pwr.v $(BUILD)/hiu_top/final/hiu_top.spef: \
    $(BUILD)/hiu_top/7_eco.odb

$(foreach level,hiu_lane hiu_top,$(foreach kind,gds v pwr.v spef, \
    $(eval $(call handoff_copy,$(level),$(BUILD)/$(level)/final/$(level).$(kind),$(level).$(kind)))))
$(eval $(call handoff_copy,hiu_lane,$(hiu_lane_VIEW_DIR)/hiu_lane.lef,hiu_lane.lef))
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,hiu_lane,$(hiu_lane_VIEW_DIR)/hiu_lane_$(corner).lib,hiu_lane_$(corner).lib)) \
    $(eval $(call handoff_copy,hiu_top,$(hiu_top_VIEW_DIR)/hiu_top_$(corner).lib,hiu_top_$(corner).lib)))

# Resolved constraints
# The project's SDC of each mode, read on the routed level and written back
# by the timer with the port budgets' reference pins fixed. The copy must
# source nothing, and must give the same slacks when it is read back.
# $(call handoff_sdc_rule,LEVEL,MODE)
define handoff_sdc_rule
$(BUILD)/$(1)/handoff/sdc.$(2).sums: $(BUILD)/$(1)/7_eco.odb FORCE
	$$(call sums,$$@,$(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).spef constraints/$(1).$(2).sdc \
	    flow/$(1)/corners.tcl scripts/handoff_sdc.tcl $$(if $$(filter hiu_top,$(1)),$$(hiu_lane_VIEWS)))

$(BUILD)/$(1)/handoff/$(1).$(2).written.log: export HANDOFF_LEVEL = $(1)
$(BUILD)/$(1)/handoff/$(1).$(2).written.log: export HANDOFF_SDC = constraints/$(1).$(2).sdc
$(BUILD)/$(1)/handoff/$(1).$(2).written.log: export HANDOFF_SDC_OUT = $(BUILD)/$(1)/handoff/$(1).$(2).sdc
$(BUILD)/$(1)/handoff/$(1).$(2).written.log: $(BUILD)/$(1)/handoff/sdc.$(2).sums
	$$(call run_layout,scripts/handoff_sdc.tcl,$$@.new)
	@if grep -n -E '^\s*source\b|/opt/signoff|mean_arrival|clock_arrival' $(BUILD)/$(1)/handoff/$(1).$(2).sdc; \
	then echo "the resolved $(1) $(2) constraints still need the sign-off command's procedures" >&2; exit 1; fi
	@mv $$@.new $$@

$(HANDOFF)/$(1)/$(1).$(2).sdc: export HANDOFF_LEVEL = $(1)
$(HANDOFF)/$(1)/$(1).$(2).sdc: export HANDOFF_SDC = $(BUILD)/$(1)/handoff/$(1).$(2).sdc
$(HANDOFF)/$(1)/$(1).$(2).sdc: $(BUILD)/$(1)/handoff/$(1).$(2).written.log
	$$(call run_layout,scripts/handoff_sdc.tcl,$(BUILD)/$(1)/handoff/$(1).$(2).read_back.log)
	@grep -E '^(SLACK|ENDPOINTS)' $$< > $(BUILD)/$(1)/handoff/$(1).$(2).expected
	@grep -E '^(SLACK|ENDPOINTS)' $(BUILD)/$(1)/handoff/$(1).$(2).read_back.log > $(BUILD)/$(1)/handoff/$(1).$(2).found
	@test -s $(BUILD)/$(1)/handoff/$(1).$(2).expected || { echo "no slack summary in $$<" >&2; exit 1; }
	@cmp -s $(BUILD)/$(1)/handoff/$(1).$(2).expected $(BUILD)/$(1)/handoff/$(1).$(2).found || \
	    { echo "the resolved $(1) $(2) constraints time differently:" >&2; diff $(BUILD)/$(1)/handoff/$(1).$(2).expected $(BUILD)/$(1)/handoff/$(1).$(2).found >&2; exit 1; }
	@cat $(BUILD)/$(1)/handoff/$(1).$(2).found
	@rm -f $(BUILD)/$(1)/handoff/$(1).$(2).expected $(BUILD)/$(1)/handoff/$(1).$(2).found
	cp $(BUILD)/$(1)/handoff/$(1).$(2).sdc $$@
endef
$(foreach level,hiu_lane hiu_top,$(foreach mode,func shift,$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# Lane reports
# The FMA stage balance of the routed lane and the register fanout after
# placement, as make report-stage-balance-routed-lane and
# report-fanout-lane give them.
$(BUILD)/hiu_lane/handoff/stage_balance.sums: $(BUILD)/hiu_lane/7_eco.odb FORCE
	$(call sums,$@,$(BUILD)/hiu_lane/final/hiu_lane.def $(BUILD)/hiu_lane/final/hiu_lane.spef $(hiu_lane_SDC) \
	    flow/common/kit.tcl scripts/report_stage_balance.tcl)

$(HANDOFF)/hiu_lane/hiu_lane.stage_balance.rpt: export STAGE_INPUT = $(BUILD)/hiu_lane/final/hiu_lane.def
$(HANDOFF)/hiu_lane/hiu_lane.stage_balance.rpt: export STAGE_SPEF = $(BUILD)/hiu_lane/final/hiu_lane.spef
$(HANDOFF)/hiu_lane/hiu_lane.stage_balance.rpt: export STAGE_CLOCK_TREE = 1
$(HANDOFF)/hiu_lane/hiu_lane.stage_balance.rpt: export STAGE_SDC = $(hiu_lane_SDC)
$(HANDOFF)/hiu_lane/hiu_lane.stage_balance.rpt: export STAGE_REPORT = $(HANDOFF)/hiu_lane/hiu_lane.stage_balance.rpt
$(HANDOFF)/hiu_lane/hiu_lane.stage_balance.rpt: $(BUILD)/hiu_lane/handoff/stage_balance.sums
	$(call run_layout,scripts/report_stage_balance.tcl,$(BUILD)/hiu_lane/handoff/stage_balance.log)
	@grep -E '^(PASS|FAIL|PASSED|FAILED)' $(BUILD)/hiu_lane/handoff/stage_balance.log

$(BUILD)/hiu_lane/handoff/fanout.sums: $(BUILD)/hiu_lane/4_place.odb FORCE
	$(call sums,$@,$(BUILD)/hiu_lane/4_place.def flow/common/kit.tcl scripts/report_fanout.tcl)

$(HANDOFF)/hiu_lane/hiu_lane.fanout.rpt: export FANOUT_INPUT = $(BUILD)/hiu_lane/4_place.def
$(HANDOFF)/hiu_lane/hiu_lane.fanout.rpt: export FANOUT_REPORT = $(HANDOFF)/hiu_lane/hiu_lane.fanout.rpt
$(HANDOFF)/hiu_lane/hiu_lane.fanout.rpt: $(BUILD)/hiu_lane/handoff/fanout.sums
	$(call run_layout,scripts/report_fanout.tcl,$(BUILD)/hiu_lane/handoff/fanout.log)
	@grep -E '^(PASS|FAIL|PASSED|FAILED)' $(BUILD)/hiu_lane/handoff/fanout.log

# Timing models against flat timing
# Flat timing of the top with every lane as its routed netlist, from the
# same constraints as the models (no driving cells), at SS and FF. The lane's
# model is judged at the lane pins of two lanes, the top's at its ports.
BOUNDARY := $(BUILD)/verification/model_vs_flat

define flat_boundary_rule
$(BOUNDARY)/flat_$(1).sums: $(BUILD)/hiu_lane/7_eco.odb $(BUILD)/hiu_top/7_eco.odb $(hiu_top_VIEW_DIR)/hiu_top_$(1).lib FORCE
	$$(call sums,$$@,$(BUILD)/hiu_lane/final/hiu_lane.v $(BUILD)/hiu_lane/final/hiu_lane.spef \
	    $(BUILD)/hiu_top/final/hiu_top.v $(BUILD)/hiu_top/final/hiu_top.spef $(hiu_top_VIEW_DIR)/hiu_top_$(1).sdc \
	    scripts/flat_boundary.tcl scripts/boundary_arcs.tcl)

$(BOUNDARY)/flat_$(1).tsv: export BOUNDARY_CORNER = $(1)
$(BOUNDARY)/flat_$(1).tsv: export BOUNDARY_SDC = $(hiu_top_VIEW_DIR)/hiu_top_$(1).sdc
$(BOUNDARY)/flat_$(1).tsv: export BOUNDARY_OUT = $(BOUNDARY)/flat_$(1).tsv
$(BOUNDARY)/flat_$(1).tsv: $(BOUNDARY)/flat_$(1).sums
	$$(call run_layout,scripts/flat_boundary.tcl,$(BOUNDARY)/flat_$(1).log)
endef
$(foreach corner,SS FF,$(eval $(call flat_boundary_rule,$(corner))))

$(HANDOFF)/model_vs_flat.csv: $(hiu_top_VIEW_DIR)/boundary_model_SS.tsv $(hiu_top_VIEW_DIR)/boundary_model_FF.tsv \
    $(BOUNDARY)/flat_SS.tsv $(BOUNDARY)/flat_FF.tsv $(hiu_top_VIEW_DIR)/hiu_top_SS.lib $(hiu_top_VIEW_DIR)/hiu_top_FF.lib \
    scripts/model_vs_flat.py
	@mkdir -p $(dir $@)
	python3 scripts/model_vs_flat.py --lane-model $(wordlist 1,2,$^) --flat $(wordlist 3,4,$^) \
	    --top-model $(wordlist 5,6,$^) --sdc $(hiu_top_VIEW_DIR)/hiu_top_SS.sdc --out $@

# Manifest
# The SPEF comes from the kit's single extraction rule set and stands for
# every corner. Sums and logs stay in build/LEVEL/handoff/.
HANDOFF_ROWS := \
    $(foreach level,hiu_lane hiu_top, \
        $(level)/$(level).gds:flow/$(level)/gds.py:- \
        $(level)/$(level).lef:flow/$(level)/views.tcl:SS \
        $(level)/$(level).v:flow/$(level)/eco.tcl:- \
        $(level)/$(level).pwr.v:flow/$(level)/eco.tcl:- \
        $(level)/$(level).spef:flow/$(level)/eco.tcl:SS,TT,FF \
        $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).lib:flow/$(level)/views.tcl:$(corner)) \
        $(foreach mode,func shift,$(level)/$(level).$(mode).sdc:scripts/handoff_sdc.tcl:$(mode))) \
    hiu_lane/hiu_lane.stage_balance.rpt:scripts/report_stage_balance.tcl:SS,func \
    hiu_lane/hiu_lane.fanout.rpt:scripts/report_fanout.tcl:- \
    model_vs_flat.csv:scripts/model_vs_flat.py:SS,FF

HANDOFF_FILES := $(foreach row,$(HANDOFF_ROWS),$(HANDOFF)/$(firstword $(subst :, ,$(row))))

$(HANDOFF)/MANIFEST.csv: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --out $@ $(HANDOFF_ROWS)

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.csv
