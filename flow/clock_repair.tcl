# ===========================================================================
# clock_repair.tcl  Setup and hold repair on the built clock tree
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

# Both corners, and the SDC read again with the tree built, so that the
# port budgets count from the mean arrival of the tree's registers
open_stage 4_1_clock_tree built placement

# The scan enable is left free, as in placement, so that the shift paths
# from each flop to the next one's scan input get hold repair too
unset_case_analysis [get_ports $scan_enable_port]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_design

repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $repair_buffer_max
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_buffer_max

detailed_placement
check_placement
global_connect

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

estimate_parasitics -placement

set report $pnr_dir/4_2_clock_repair.rpt
report_stage_timing $report

save_stage 4_2_clock_repair
