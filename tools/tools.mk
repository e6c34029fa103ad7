# SYNTHESIS
SYNTHESIS = gatesyn
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(THREADS) $(TOP) $(RTL)

# LAYOUT
# The router runs each stage under its strict mode, which stops at an SDC name that
# matches nothing or an unconstrained endpoint, and its run record ends the stage.
LAYOUT = laypnr
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
LAYOUT_HOOKS = tools/hooks
layout = FLOW_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) -threads $(THREADS) -no_splash --no-guess \
  --run-record $(BUILD)/$(1).run.json -exit flow/$(1).tcl > $(BUILD)/$(1).log 2>&1

# OWN SCRIPTS
# The project's floorplan, clock and power checks run in the router's own session, without
# hooks or a run record.
layout_script = $(LAYOUT) -threads $(THREADS) -no_splash -exit $(1)

# EQUIVALENCE
EQUIVALENCE = eqcheck
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
# prove_equal KIND, NETLIST, FOLDER, GOLDEN FILES: the synthesized netlist against the RTL
# (rtl), or the layout's netlist against the synthesized one (layout).
EQUIVALENCE_SCRIPT = tools/eqcheck.sh
prove_equal = EQCHECK_HINTS=$(BUILD)/hints $(EQUIVALENCE_SCRIPT) $(1) $(2) $(3) $(THREADS) $(TOP) $(4) > $(3).log 2>&1
# sweep_equal: the same job as one sweep that decides every compare point and lists up to 1000 that
# differ, where a proof stops at its first differences.
sweep_equal = EQCHECK_SEARCH=points EQCHECK_MAX_DIFFERENCES=1000 $(call prove_equal,$(1),$(2),$(3),$(4))

# SIMULATION
SIMULATOR = poppy
SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null)

TOOL_VERSIONS = $(SYNTHESIS_VERSION) $(LAYOUT_VERSION) $(EQUIVALENCE_VERSION) $(SIMULATOR_VERSION)

# PROJECT CHECKS
# simulate FILES, TOP, LOG, OPTIONS: four states with every register unknown at the start, and
# cells without their delays.
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(THREADS) $(4) > $(3) 2>&1
# elaborate FILES, TOP, LOG, PARAMETER=VALUE: the design alone with one top parameter set.
elaborate = $(SIMULATOR) sim -f $(1) --top $(2) -G $(4) > $(3) 2>&1
# simulate_activity FILES, TOP, LOG, OPTIONS, SAIF, SCOPE: the same, with the activity of every
# net of the instance SCOPE (dotted path) written as SAIF.
simulate_activity = $(call simulate,$(1),$(2),$(3),$(4) --activity $(5) --activity-scope $(6))
