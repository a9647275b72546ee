# Command lines of the four tools, included by the top-level Makefile.
# gatesyn synthesizes, laypnr places and routes, poppy simulates and eqcheck
# proves equivalence. Each recipe keeps its log beside its results.

THREADS ?= 6

# $(call run_synthesis,TOP,SDC,OUT_DIR,RTL_FILES)
# tools/synth.tcl reads the kit from PLATFORM_DIR; the run record makes the
# exit code tell a failed or unchecked run.
define run_synthesis
	@rm -rf $(3) && mkdir -p $(3)
	gatesyn --run-record $(3)/run.json tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4) \
	    > $(3)/synth.log 2>&1 || { tail -n 30 $(3)/synth.log; exit 1; }
endef

# laypnr's own options, which the layout scripts take from this file
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call run_layout,SCRIPT,LOG)
define run_layout
	@mkdir -p $(dir $(2))
	laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# $(call layout_check,SCRIPT,LOG): one shell command whose status is the
# check's, with its PASS and FAIL lines shown
layout_check = ( laypnr -no_splash -exit $(1) > $(2) 2>&1; status=$$?; \
    grep -E '^(PASS|FAIL|PASSED|FAILED|LISTED|NOTE|Error)' $(2); exit $$status )

# $(call run_simulation,FILE_LIST,TOP,SEED)
define run_simulation
	poppy sim -f $(1) --top $(2) --seed $(3)
endef

# $(call run_equivalence,JOB_FILE)
define run_equivalence
	eqcheck --config $(1)
endef

# $(call run_netlist_simulation,FILE_LIST,TOP,SEED): a gate-level netlist with
# the cell models' timing left out
define run_netlist_simulation
	poppy sim -f $(1) --top $(2) --seed $(3) -nospecify --threads $(THREADS) --build-threads $(THREADS)
endef

# The four tools must be on the PATH; CI calls this before the build
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done
	@echo "gatesyn, laypnr, poppy and eqcheck are installed"
