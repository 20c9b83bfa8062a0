# ===========================================================================
# handoff_sdc_read.tcl  Hand-off constraints read in a plain timer
# ===========================================================================

# Run in OpenSTA with no sign-off helper, as chip integration reads them.
# Every warning counts as a failure in the make rule.

# ---------------------------------------------------------------------------
# Netlist at the slow corner
# ---------------------------------------------------------------------------

foreach lib [list $::env(STDCELL_SLOW_LIB) $::env(SRAM_SLOW_LIB)] {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_spef $::env(VIEW_SPEF)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

read_sdc $::env(VIEW_MODE_SDC)

puts "handoff_sdc_read: [file tail $::env(VIEW_MODE_SDC)]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
