# ===========================================================================
# func.sdc  Functional mode at 103 MHz
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# axi_clk is clk divided by two outside the block, rising with every second
# clk edge, so both are timed as one synchronous pair without clock groups
create_clock -name clk     -period 9.71  [get_ports clk]
create_clock -name axi_clk -period 19.42 [get_ports axi_clk]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# Hold scan shift and test mode low, as functional operation requires, so
# that the scan muxes, clock gate overrides and reset bypasses stay off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Margins and ports
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] interfaces.sdc]
