# Release 1.1: CONTROL.enable resets to 0, as an ECO on the routed 1.0 top.
# Included by the Makefile after the top's rules. The 1.0 sources stay as
# they are: make copies rtl/ and tb/ into build/hiu_top_control_reset/src/,
# applies the patches there, synthesises the patched top, and the ECO stage
# copies the changed registers' fan-in cones into the 1.0 top's final
# database.

ECO_NAME := hiu_top_control_reset
ECO_PATCHES := eco/control_reset
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src

# Patched sources
hiu_top_eco_RTL := $(patsubst %,$(ECO_SRC)/%,$(hiu_top_RTL))
hiu_top_eco_PATCHES := $(sort $(wildcard $(ECO_PATCHES)/*.patch))

$(ECO_BUILD)/src.sums: FORCE
	$(call sums,$@,$(hiu_lane_RTL) $(hiu_top_RTL) $(sort $(wildcard tb/*/*.sv tb/*/*.f)) $(hiu_top_eco_PATCHES))

$(ECO_SRC)/applied: $(ECO_BUILD)/src.sums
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
