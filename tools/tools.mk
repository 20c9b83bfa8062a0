# ===========================================================================
# tools.mk  Synthesis and router commands of the flow
# ===========================================================================

SYNTHESIS := gatesyn
ROUTER    := laypnr -no_init -no_splash -threads $(THREADS) -exit

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Environment of tools/synth.tcl
export SYNTH_TOP        = $(TOP)
export SYNTH_DIR        = $(abspath $(SYNTH))
export SYNTH_SOURCES    = $(abspath $(RTL_FILES))
export SYNTH_SDC        = $(abspath $(SDC))
export SYNTH_SDC_DIR    = /opt/signoff
export SYNTH_PARAMETERS = COEFF_SETS=$(COEFF_SETS)
export CLOCK_GATE_CELL  = sg13g2_slgcp_1

# $(call synthesize,LOG)
synthesize = $(SYNTHESIS) tools/synth.tcl > $(1) 2>&1

# ---------------------------------------------------------------------------
# Router
# ---------------------------------------------------------------------------

# Steps with the router's own commands, run by name from the flow stages
export ROUTER_HOOKS = $(abspath tools/hooks)

# $(call route,SCRIPT,LOG)
route = $(ROUTER) $(1) > $(2) 2>&1
