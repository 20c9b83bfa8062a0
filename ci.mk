# ===========================================================================
# ci.mk  Checks run on every landing
# ===========================================================================

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-flow ci-early

ci: ci-function ci-flow ci-early equiv mbist-faults proof-mutants read-use

# Lock, design, bench, coverage and mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

# Flow through placement, held to the floorplan and scan targets
ci-flow: place check-floorplan

# Constraints and taps on the placed layout
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR)/3_place.def --out $(SIGNOFF_OUT)/ci-early
