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

# Hold test mode high, so that the clock gates are forced open and the
# reset synchronizers are bypassed. The scan enable stays free, so that its
# tree from the south pin to every scan flop and clock gate is timed
# against its port budget before each capture edge. The functional paths
# are then timed at 40 ns as well, which they meet with room to spare.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Margins and ports
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] interfaces.sdc]
