# ===========================================================================
# global_route.tcl  Global routing, timing repair on routes, antennas
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 4_2_clock_repair built placement

unset_case_analysis [get_ports $scan_enable_port]

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# Signals from Metal2 to Metal5. Metal1 carries the rails and pin access
# alone, TopMetal1 the grid, and TopMetal2 nothing.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is let through so that the database is kept for the congestion
# check, which stops the flow before detailed routing
global_route -congestion_report_file $pnr_dir/5_1_congestion_map.rpt -allow_congestion

# ---------------------------------------------------------------------------
# Repair on the routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_timing $pnr_dir/5_1_global_route_before_repair.rpt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $repair_buffer_max
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_buffer_max
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas $diode_cell -ratio_margin $antenna_margin
global_connect
check_placement
check_antennas -report_file $pnr_dir/5_1_antennas.rpt

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_timing $pnr_dir/5_1_global_route.rpt

save_stage 5_1_global_route
