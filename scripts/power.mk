# ===========================================================================
# power.mk  Block power with schedule-priced SRAMs
# ===========================================================================

.PHONY: power-schedule

# Sign-off runs of one level
POWER_LEVEL       ?= $(TOP)
POWER_SIGNOFF_OUT ?= $(BUILD)/signoff/$(POWER_LEVEL)
POWER_TEST_OUT    ?= $(BUILD)/test_power
POWER_REPORT      := $(BUILD)/power_schedule.rpt

# The sign-off engine takes each SRAM's enables as independent. The macros
# are priced again from the same activity with one access a cycle, as the
# line store makes them, for the workload and for the memory test.
power-schedule: scripts/power_breakdown.py
	@mkdir -p $(BUILD)
	@rm -f $(POWER_REPORT)
	@python3 scripts/power_breakdown.py schedule --level $(POWER_LEVEL) \
	  --workload $(POWER_SIGNOFF_OUT) --memory-test $(POWER_TEST_OUT) -o $(POWER_REPORT)
	@cat $(POWER_REPORT)
