# ===========================================================================
# repair.tcl  Electrical and setup repair after the scan stitch
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 3_2_scan_stitch

estimate_parasitics -placement

# Both modes hold the scan enable constant, which leaves its tree untimed
# and lets repair build it by fanout alone, 27 levels deep. Timed here at
# the functional clock instead, the tree comes out shallow and settles well
# within a shift cycle. The reports read the constraints unchanged.
unset_case_analysis [get_ports $scan_enable_port]

# Every port that switches needs a buffer of its own at sign-off, outputs
# included, which the RTL drives straight from registers. Ports under case
# analysis are skipped, so test mode is freed for this call alone.
unset_case_analysis [get_ports $test_mode_port]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports $test_mode_port]

# Slew, capacitance and fanout, which also builds the scan enable tree
repair_design

# Setup only: hold waits for the clock tree
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $repair_buffer_max

report_worst_slack -max
report_tns

save_stage 3_3_repair
