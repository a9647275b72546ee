# Hand-off views of the lane and the top of each grade, included by the
# Makefile after the top's rules

HANDOFF_CORNERS := SS TT FF

# Release
# Release 2.3 ships both grades, each from its own lane and its metal-only
# ECO top: the 1.05 GHz grade into build/handoff, the 1.2 GHz grade, in a make
# of its own (make handoff-1200), into build/handoff-1200. The release 2.1
# tops are the ECOs' start and are not shipped. Earlier releases are built
# from their own commits.
HANDOFF_RELEASES := 2.3
HANDOFF_GRADE := $(if $(GRADE),1.2 GHz,1.05 GHz)

handoff_2.3_folder := $(BUILD)/handoff$(if $(GRADE),-$(GRADE))
handoff_2.3_top := $(ECO_BUILD)
handoff_2.3_top_eco := eco/idle_status/finish.tcl
handoff_2.3_flat := $(VERIFY)/model_vs_flat
handoff_2.3_sdc := $(ECO_SDC)
handoff_2.3_masks := $(ECO_BUILD)/reports/layer_diff.tsv

HANDOFF_TOPS := $(foreach release,$(HANDOFF_RELEASES),$(handoff_$(release)_top))

# Top views
# As at the lane: each corner's Liberty from a session of its own, with the
# lanes' views of that corner, and the abstract from the slow one. The SS
# and FF sessions also write the lanes' boundary arcs as their model gives
# them, for the comparison with flat timing.
# $(call top_view_rules,TOP_BUILD)
define top_view_rules
$(1)/views.sums: $(1)/7_eco.odb $(hiu_lane_VIEWS) FORCE
	$$(call sums,$$@,$(1)/final/hiu_top.odb $(1)/final/hiu_top.spef $(hiu_lane_VIEWS) \
	    constraints/hiu_top.func.sdc flow/common/kit.tcl flow/hiu_top/views.tcl flow/hiu_top/abstract.tcl \
	    scripts/boundary_arcs.tcl)

$(1)/views/hiu_top.lef: $(1)/views/hiu_top_SS.lib
$(1)/views/boundary_model_SS.tsv: $(1)/views/hiu_top_SS.lib
$(1)/views/boundary_model_FF.tsv: $(1)/views/hiu_top_FF.lib

$(1)/final/hiu_top.v $(1)/final/hiu_top.pwr.v $(1)/final/hiu_top.spef: $(1)/7_eco.odb
endef

# $(call top_view_rule,TOP_BUILD,CORNER)
define top_view_rule
$(1)/views/hiu_top_$(2).lib: private export VIEW_BUILD = $(1)
$(1)/views/hiu_top_$(2).lib: private export VIEW_CORNER = $(2)
$(1)/views/hiu_top_$(2).lib: $(1)/views.sums
	$$(call run_layout,flow/hiu_top/views.tcl,$(1)/logs/views_$(2).log)
endef

$(foreach top,$(HANDOFF_TOPS),$(eval $(call top_view_rules,$(top))) \
    $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view_rule,$(top),$(corner)))))

hiu_top_VIEW_DIR := $(TOP_BUILD)/views
hiu_top_VIEWS := $(hiu_top_VIEW_DIR)/hiu_top.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(hiu_top_VIEW_DIR)/hiu_top_$(corner).lib)

.PHONY: views-top
views-top: $(hiu_top_VIEWS)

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

# Resolved constraints
# The project's SDC of each mode, read on the routed level and written back
# by the timer with the port budgets' reference pins fixed. The copy must
# source nothing, and must give the same slacks when it is read back.
# $(call handoff_sdc_rule,LEVEL,LEVEL_BUILD,MODE)
define handoff_sdc_rule
$(2)/handoff/sdc.$(3).sums: $(2)/7_eco.odb FORCE
	$$(call sums,$$@,$(2)/final/$(1).odb $(2)/final/$(1).spef constraints/$(1).$(3).sdc $(4) \
	    flow/$(1)/corners.tcl scripts/handoff_sdc.tcl $$(if $$(filter hiu_top,$(1)),$$(hiu_lane_VIEWS)))

$(2)/handoff/$(1).$(3).written.log: private export HANDOFF_LEVEL = $(1)
$(2)/handoff/$(1).$(3).written.log: private export HANDOFF_BUILD = $(2)
$(2)/handoff/$(1).$(3).written.log: private export HANDOFF_SDC = constraints/$(1).$(3).sdc
$(2)/handoff/$(1).$(3).written.log: private export HANDOFF_SDC_OUT = $(2)/handoff/$(1).$(3).sdc
$(2)/handoff/$(1).$(3).written.log: private export HANDOFF_EXTRA_SDC = $(4)
$(2)/handoff/$(1).$(3).written.log: $(2)/handoff/sdc.$(3).sums
	$$(call run_layout,scripts/handoff_sdc.tcl,$$@.new)
	@if grep -n -E '^\s*source\b|/opt/signoff|mean_arrival|clock_arrival' $(2)/handoff/$(1).$(3).sdc; \
	then echo "the resolved $(1) $(3) constraints still need the sign-off command's procedures" >&2; exit 1; fi
	@mv $$@.new $$@

$(2)/handoff/$(1).$(3).sdc: $(2)/handoff/$(1).$(3).written.log

$(2)/handoff/$(1).$(3).read_back.log: private export HANDOFF_LEVEL = $(1)
$(2)/handoff/$(1).$(3).read_back.log: private export HANDOFF_BUILD = $(2)
$(2)/handoff/$(1).$(3).read_back.log: private export HANDOFF_SDC = $(2)/handoff/$(1).$(3).sdc
$(2)/handoff/$(1).$(3).read_back.log: $(2)/handoff/$(1).$(3).written.log
	$$(call run_layout,scripts/handoff_sdc.tcl,$$@.new)
	@grep -E '^(SLACK|ENDPOINTS)' $$< > $(2)/handoff/$(1).$(3).expected
	@grep -E '^(SLACK|ENDPOINTS)' $$@.new > $(2)/handoff/$(1).$(3).found
	@test -s $(2)/handoff/$(1).$(3).expected || { echo "no slack summary in $$<" >&2; exit 1; }
	@cmp -s $(2)/handoff/$(1).$(3).expected $(2)/handoff/$(1).$(3).found || \
	    { echo "the resolved $(1) $(3) constraints of $(2) time differently:" >&2; \
	      diff $(2)/handoff/$(1).$(3).expected $(2)/handoff/$(1).$(3).found >&2; exit 1; }
	@cat $(2)/handoff/$(1).$(3).found
	@rm -f $(2)/handoff/$(1).$(3).expected $(2)/handoff/$(1).$(3).found
	@mv $$@.new $$@
endef

$(foreach mode,func shift, \
    $(eval $(call handoff_sdc_rule,hiu_lane,$(LANE_BUILD),$(mode))) \
    $(foreach release,$(HANDOFF_RELEASES), \
        $(eval $(call handoff_sdc_rule,hiu_top,$(handoff_$(release)_top),$(mode),$(handoff_$(release)_sdc)))))

# Lane reports
# The FMA stage balance of the routed lane and the register fanout after
# placement, as make report-stage-balance-routed-lane and
# report-fanout-lane give them.
LANE_HANDOFF := $(LANE_BUILD)/handoff

$(LANE_HANDOFF)/stage_balance.sums: $(LANE_BUILD)/7_eco.odb FORCE
	$(call sums,$@,$(LANE_BUILD)/final/hiu_lane.def $(LANE_BUILD)/final/hiu_lane.spef $(hiu_lane_SDC) \
	    flow/common/kit.tcl scripts/report_stage_balance.tcl)

$(LANE_HANDOFF)/hiu_lane.stage_balance.rpt: private export STAGE_INPUT = $(LANE_BUILD)/final/hiu_lane.def
$(LANE_HANDOFF)/hiu_lane.stage_balance.rpt: private export STAGE_SPEF = $(LANE_BUILD)/final/hiu_lane.spef
$(LANE_HANDOFF)/hiu_lane.stage_balance.rpt: private export STAGE_CLOCK_TREE = 1
$(LANE_HANDOFF)/hiu_lane.stage_balance.rpt: private export STAGE_SDC = $(hiu_lane_SDC)
$(LANE_HANDOFF)/hiu_lane.stage_balance.rpt: private export STAGE_REPORT = $(LANE_HANDOFF)/hiu_lane.stage_balance.rpt
$(LANE_HANDOFF)/hiu_lane.stage_balance.rpt: $(LANE_HANDOFF)/stage_balance.sums
	$(call run_layout,scripts/report_stage_balance.tcl,$(LANE_HANDOFF)/stage_balance.log)
	@grep -E '^(PASS|FAIL|PASSED|FAILED)' $(LANE_HANDOFF)/stage_balance.log

$(LANE_HANDOFF)/fanout.sums: $(LANE_BUILD)/4_place.odb FORCE
	$(call sums,$@,$(LANE_BUILD)/4_place.def flow/common/kit.tcl scripts/report_fanout.tcl)

$(LANE_HANDOFF)/hiu_lane.fanout.rpt: private export FANOUT_INPUT = $(LANE_BUILD)/4_place.def
$(LANE_HANDOFF)/hiu_lane.fanout.rpt: private export FANOUT_REPORT = $(LANE_HANDOFF)/hiu_lane.fanout.rpt
$(LANE_HANDOFF)/hiu_lane.fanout.rpt: $(LANE_HANDOFF)/fanout.sums
	$(call run_layout,scripts/report_fanout.tcl,$(LANE_HANDOFF)/fanout.log)
	@grep -E '^(PASS|FAIL|PASSED|FAILED)' $(LANE_HANDOFF)/fanout.log

# Timing models against flat timing
# Flat timing of the release's top with every lane as its routed netlist,
# from the same constraints as the models (no driving cells), at SS and FF.
# The lane's model is judged at the lane pins of two lanes, the top's at its
# ports.
# $(call flat_boundary_rule,RELEASE,CORNER)
define flat_boundary_rule
$(handoff_$(1)_flat)/flat_$(2).sums: $(LANE_BUILD)/7_eco.odb $(handoff_$(1)_top)/7_eco.odb \
    $(handoff_$(1)_top)/views/hiu_top_$(2).lib FORCE
	$$(call sums,$$@,$(LANE_BUILD)/final/hiu_lane.v $(LANE_BUILD)/final/hiu_lane.spef \
	    $(handoff_$(1)_top)/final/hiu_top.v $(handoff_$(1)_top)/final/hiu_top.spef \
	    $(handoff_$(1)_top)/views/hiu_top_$(2).sdc scripts/flat_boundary.tcl scripts/boundary_arcs.tcl)

$(handoff_$(1)_flat)/flat_$(2).tsv: private export BOUNDARY_CORNER = $(2)
$(handoff_$(1)_flat)/flat_$(2).tsv: private export BOUNDARY_TOP_BUILD = $(handoff_$(1)_top)
$(handoff_$(1)_flat)/flat_$(2).tsv: private export BOUNDARY_SDC = $(handoff_$(1)_top)/views/hiu_top_$(2).sdc
$(handoff_$(1)_flat)/flat_$(2).tsv: private export BOUNDARY_OUT = $(handoff_$(1)_flat)/flat_$(2).tsv
$(handoff_$(1)_flat)/flat_$(2).tsv: $(handoff_$(1)_flat)/flat_$(2).sums
	$$(call run_layout,scripts/flat_boundary.tcl,$(handoff_$(1)_flat)/flat_$(2).log)
endef

# $(call model_vs_flat_rule,RELEASE)
define model_vs_flat_rule
$(handoff_$(1)_folder)/model_vs_flat.csv: \
    $(handoff_$(1)_top)/views/boundary_model_SS.tsv $(handoff_$(1)_top)/views/boundary_model_FF.tsv \
    $(handoff_$(1)_flat)/flat_SS.tsv $(handoff_$(1)_flat)/flat_FF.tsv \
    $(handoff_$(1)_top)/views/hiu_top_SS.lib $(handoff_$(1)_top)/views/hiu_top_FF.lib scripts/model_vs_flat.py
	@mkdir -p $$(dir $$@)
	python3 scripts/model_vs_flat.py --lane-model $$(wordlist 1,2,$$^) --flat $$(wordlist 3,4,$$^) \
	    --top-model $$(wordlist 5,6,$$^) --sdc $(handoff_$(1)_top)/views/hiu_top_SS.sdc --out $$@
endef

# Copies into the hand-off folders
$(LANE_BUILD)/final/hiu_lane.v $(LANE_BUILD)/final/hiu_lane.pwr.v $(LANE_BUILD)/final/hiu_lane.spef: \
    $(LANE_BUILD)/7_eco.odb

# $(call handoff_copy,FILE,SOURCE[,CHECK]): CHECK is a log that must be
# made before the copy
define handoff_copy
$(1): $(2) $(3)
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

# The top's abstract must leave the keep-out free on M1 to M7 and carry its
# supplies on M9, with every signal pin on its edge and layer.
# $(call handoff_abstract,RELEASE)
define handoff_abstract
$(handoff_$(1)_folder)/hiu_top/hiu_top.lef: $(handoff_$(1)_top)/views/hiu_top.lef scripts/check_abstract.py
	@mkdir -p $$(dir $$@)
	python3 scripts/check_abstract.py $$<
	cp $$< $$@
endef

# $(call handoff_files,RELEASE)
define handoff_files
$(foreach kind,gds v pwr.v spef, \
    $(eval $(call handoff_copy,$(handoff_$(1)_folder)/hiu_lane/hiu_lane.$(kind),$(LANE_BUILD)/final/hiu_lane.$(kind))) \
    $(eval $(call handoff_copy,$(handoff_$(1)_folder)/hiu_top/hiu_top.$(kind),$(handoff_$(1)_top)/final/hiu_top.$(kind))))
$(eval $(call handoff_copy,$(handoff_$(1)_folder)/hiu_lane/hiu_lane.lef,$(hiu_lane_VIEW_DIR)/hiu_lane.lef))
$(eval $(call handoff_abstract,$(1)))
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,$(handoff_$(1)_folder)/hiu_lane/hiu_lane_$(corner).lib,$(hiu_lane_VIEW_DIR)/hiu_lane_$(corner).lib)) \
    $(eval $(call handoff_copy,$(handoff_$(1)_folder)/hiu_top/hiu_top_$(corner).lib,$(handoff_$(1)_top)/views/hiu_top_$(corner).lib)))
$(foreach mode,func shift, \
    $(eval $(call handoff_copy,$(handoff_$(1)_folder)/hiu_lane/hiu_lane.$(mode).sdc,$(LANE_HANDOFF)/hiu_lane.$(mode).sdc, \
        $(LANE_HANDOFF)/hiu_lane.$(mode).read_back.log)) \
    $(eval $(call handoff_copy,$(handoff_$(1)_folder)/hiu_top/hiu_top.$(mode).sdc,$(handoff_$(1)_top)/handoff/hiu_top.$(mode).sdc, \
        $(handoff_$(1)_top)/handoff/hiu_top.$(mode).read_back.log)))
$(foreach report,stage_balance fanout, \
    $(eval $(call handoff_copy,$(handoff_$(1)_folder)/hiu_lane/hiu_lane.$(report).rpt,$(LANE_HANDOFF)/hiu_lane.$(report).rpt)))
$(foreach corner,SS FF,$(eval $(call flat_boundary_rule,$(1),$(corner))))
$(eval $(call model_vs_flat_rule,$(1)))
endef

# Manifest
# The SPEF comes from the kit's single extraction rule set and stands for
# every corner. Each row names the build folders that its file came from,
# and sums and logs stay in them (LEVEL_BUILD/handoff/).
# $(call handoff_rows,RELEASE)
handoff_rows = \
    hiu_lane/hiu_lane.gds:flow/hiu_lane/gds.py:-:$(LANE_BUILD) \
    hiu_lane/hiu_lane.lef:flow/hiu_lane/views.tcl:SS:$(LANE_BUILD) \
    hiu_lane/hiu_lane.v:flow/hiu_lane/eco.tcl:-:$(LANE_BUILD) \
    hiu_lane/hiu_lane.pwr.v:flow/hiu_lane/eco.tcl:-:$(LANE_BUILD) \
    hiu_lane/hiu_lane.spef:flow/hiu_lane/eco.tcl:SS,TT,FF:$(LANE_BUILD) \
    $(foreach corner,$(HANDOFF_CORNERS),hiu_lane/hiu_lane_$(corner).lib:flow/hiu_lane/views.tcl:$(corner):$(LANE_BUILD)) \
    $(foreach mode,func shift,hiu_lane/hiu_lane.$(mode).sdc:scripts/handoff_sdc.tcl:$(mode):$(LANE_BUILD)) \
    hiu_top/hiu_top.gds:flow/hiu_top/gds.py:-:$(handoff_$(1)_top) \
    hiu_top/hiu_top.lef:flow/hiu_top/views.tcl:SS:$(handoff_$(1)_top) \
    hiu_top/hiu_top.v:$(handoff_$(1)_top_eco):-:$(handoff_$(1)_top) \
    hiu_top/hiu_top.pwr.v:$(handoff_$(1)_top_eco):-:$(handoff_$(1)_top) \
    hiu_top/hiu_top.spef:$(handoff_$(1)_top_eco):SS,TT,FF:$(handoff_$(1)_top) \
    $(foreach corner,$(HANDOFF_CORNERS),hiu_top/hiu_top_$(corner).lib:flow/hiu_top/views.tcl:$(corner):$(handoff_$(1)_top)) \
    $(foreach mode,func shift,hiu_top/hiu_top.$(mode).sdc:scripts/handoff_sdc.tcl:$(mode):$(handoff_$(1)_top)) \
    hiu_lane/hiu_lane.stage_balance.rpt:scripts/report_stage_balance.tcl:SS,func:$(LANE_BUILD) \
    hiu_lane/hiu_lane.fanout.rpt:scripts/report_fanout.tcl:-:$(LANE_BUILD) \
    model_vs_flat.csv:scripts/model_vs_flat.py:SS,FF:$(LANE_BUILD),$(handoff_$(1)_top)

# $(call handoff_manifest,RELEASE)
define handoff_manifest
$(handoff_$(1)_folder)/MANIFEST.csv: $(handoff_$(1)_masks) \
    $(foreach row,$(call handoff_rows,$(1)),$(handoff_$(1)_folder)/$(firstword $(subst :, ,$(row)))) \
    scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --root $(handoff_$(1)_folder) --release $(1) --grade "$(HANDOFF_GRADE)" \
	    $(if $(handoff_$(1)_masks),--masks $(handoff_$(1)_masks)) --out $$@ \
	    $(call handoff_rows,$(1))

.PHONY: handoff-$(1)
handoff-$(1): $(handoff_$(1)_folder)/MANIFEST.csv
endef

$(foreach release,$(HANDOFF_RELEASES), \
    $(eval $(call handoff_files,$(release))) \
    $(eval $(call handoff_manifest,$(release))))

# make handoff writes release 2.3's views of both grades: the 1.2 GHz grade's
# in a make of its own
.PHONY: handoff
ifeq ($(GRADE),)
handoff: handoff-2.3 handoff-1200
else
handoff: handoff-2.3
endif
