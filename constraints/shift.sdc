# ===========================================================================
# shift.sdc  Scan shift mode at 25 MHz
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester drives both clock ports at 25 MHz with aligned rising edges
create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# Hold scan shift and test mode high while shifting, so that every flop
# takes its scan input, the clock gates are forced open and the reset
# synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Margins and ports
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] interfaces.sdc]
