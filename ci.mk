# ===========================================================================
# ci.mk  Checks run on every landing
# ===========================================================================

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-flow ci-early

ci: ci-function ci-flow ci-early equiv proof-mutants read-use ci-eco

# The ECO level: its lock, patched design, bench, coverage and mutants, its
# bench runs in four states, its constraints on the new synthesis, the
# memory test against injected faults on the patched RTL, and the
# exhaustive model of one word. Its layout starts from a routed database,
# so it is built by make signoff and not here.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco1.toml

.PHONY: ci-eco

ci-eco: eco-synth word-model
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-eco-function
	$(MAKE) --no-print-directory eco-sim
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(ECO_SYNTH)/$(TOP).v --out $(SIGNOFF_OUT)/ci-eco-early
	$(MAKE) --no-print-directory mbist-faults MBIST_DESIGN=$(ECO_DESIGN)

# Lock, design, bench, coverage and mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

# Flow through placement, held to the floorplan and scan targets
ci-flow: place check-floorplan

# Constraints and taps on the placed layout
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR)/3_place.def --out $(SIGNOFF_OUT)/ci-early
