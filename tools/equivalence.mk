# Equivalence of each level's last netlist with its RTL: gatesyn writes the
# reference, eqcheck proves the netlist. Included by the top-level Makefile
# after both levels' rules. Only eqcheck's exit 0 passes. equiv-lane and
# equiv-top prove the grade's own levels (GRADE in the Makefile) against
# rtl/.

EQUIV_DIR := $(VERIFY)/equivalence
EQUIV_KIT_LIBS = $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
EQUIV_LANE_NETLIST ?= $(LANE_BUILD)/final/hiu_lane.v
EQUIV_TOP_NETLIST ?= $(TOP_BUILD)/final/hiu_top.v

# $(call run_equivalence_check,TOP,NETLIST,STAGES,OUT,CLOCKS,LIBS,RTL,EXTRA)
define run_equivalence_check
	tools/equivalence.sh --top $(1) --netlist $(2) --stages $(3) --out $(4) \
	    $(foreach clock,$(5),--clock $(clock)) $(foreach lib,$(6),--lib $(lib)) $(8) -- $(7)
endef

.PHONY: equiv-lane equiv-top equiv-bad-input

equiv-lane: $(LANE_BUILD)/7_eco.odb
	$(call run_equivalence_check,hiu_lane,$(EQUIV_LANE_NETLIST),$(LANE_BUILD)/synth/stages,$(EQUIV_DIR)/lane,core_clk,$(EQUIV_KIT_LIBS),$(hiu_lane_RTL))

# The lanes and SRAMs are boxes compared at their pins. Scan insertion put
# the ring node's flops and a lockup latch in front of lane 0's scan_in[0],
# which the RTL feeds from the port; with scan_en at 0 the lane reads no
# scan input (equiv-lane), so that pin is tied off in both designs.
equiv-top: $(TOP_BUILD)/7_eco.odb $(hiu_lane_VIEW_DIR)/hiu_lane_SS.lib
	$(call run_equivalence_check,hiu_top,$(EQUIV_TOP_NETLIST),$(TOP_BUILD)/synth/stages,$(EQUIV_DIR)/top,core_clk ring_clk,$(EQUIV_KIT_LIBS) $(hiu_top_MACRO_LIBS),$(hiu_top_SYNTH_RTL),--tie 'g_lane[0].u_lane/scan_in[0]=0')

# Must end in exit 1: the lane's netlist with ret_data[5]'s output register
# loading 0
equiv-bad-input: $(LANE_BUILD)/7_eco.odb
	@status=0; $(call run_equivalence_check,hiu_lane,$(EQUIV_LANE_NETLIST),$(LANE_BUILD)/synth/stages,$(EQUIV_DIR)/lane_bad,core_clk,$(EQUIV_KIT_LIBS),$(hiu_lane_RTL),--mutate 'u_return_unit.ret_data_q[5]$$_DFF_P_/D[0]=0') || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_DIR)/lane_bad/run.log; \
	then echo "the check found the bad lane not equivalent, as it must"; \
	else echo "the check gave exit $$status on the bad lane, not 1" >&2; exit 1; fi

# Releases 2.2 and 2.3: the ECO netlist against the patched RTL, in two proofs. The
# patched synthesis is proved against the patched RTL with its own stages,
# and the ECO netlist against the patched synthesis, with the used spare
# flops renamed to the registers that they hold (eco/idle_status/
# register_map.txt). Without the map eqcheck found no relation between the
# registers and gave no answer (exit 2).
ECO_EQUIV_LIBS = $(EQUIV_KIT_LIBS) $(hiu_top_MACRO_LIBS)
ECO_REGISTER_MAP := eco/idle_status/register_map.txt
ECO_RENAMES = $(shell awk '!/^\#/ && NF == 2 { printf "--rename \047%s=%s\047 ", $$1, $$2 }' $(ECO_REGISTER_MAP))

.PHONY: equiv-eco equiv-eco-bad-input
equiv-eco: $(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/synth/hiu_top.v $(hiu_lane_VIEW_DIR)/hiu_lane_SS.lib
	$(call run_equivalence_check,hiu_top,$(ECO_BUILD)/synth/hiu_top.v,$(ECO_BUILD)/synth/stages,$(EQUIV_DIR)/eco_synth,core_clk ring_clk,$(ECO_EQUIV_LIBS),$(hiu_top_eco_RTL),--tie 'g_lane[0].u_lane/scan_in[0]=0')
	$(call run_equivalence_check,hiu_top,$(ECO_BUILD)/final/hiu_top.v,-,$(EQUIV_DIR)/eco,core_clk ring_clk,$(ECO_EQUIV_LIBS),,--golden $(ECO_BUILD)/synth/hiu_top.v --tie 'g_lane[0].u_lane/scan_in[0]=0' $(ECO_RENAMES))

# Must end in exit 1: the ECO netlist with the idle copy's data input tied
# low
equiv-eco-bad-input: $(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/synth/hiu_top.v
	@status=0; $(call run_equivalence_check,hiu_top,$(ECO_BUILD)/final/hiu_top.v,-,$(EQUIV_DIR)/eco_bad,core_clk ring_clk,$(ECO_EQUIV_LIBS),,--golden $(ECO_BUILD)/synth/hiu_top.v --tie 'g_lane[0].u_lane/scan_in[0]=0' $(ECO_RENAMES) --mutate 'spare_r03c00_flop/D[0]=0') || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_DIR)/eco_bad/run.log; \
	then echo "the check found the ECO netlist with a tied idle copy not equal to release 2.2, as it must"; \
	else echo "the check gave exit $$status on the ECO netlist with a tied idle copy, not 1" >&2; exit 1; fi
