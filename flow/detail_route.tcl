# ===========================================================================
# detail_route.tcl  Detailed routing from a congestion-checked global route
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 5_2_decap built global_routing

unset_case_analysis [get_ports $scan_enable_port]

# ---------------------------------------------------------------------------
# Gate
# ---------------------------------------------------------------------------

# Detailed routing is the long step and gains little slack, so it starts
# only from a global route that nearly meets setup
set setup_slack [worst_slack -max]
if {$setup_slack < $route_setup_floor} {
  error [format "detail route: setup slack %.3f ns at global route, under %.3f ns" \
    $setup_slack $route_setup_floor]
}

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# Antenna violations left by the global route are cured at the end of the
# route, with bridges or the diodes that the global route stage put in
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc $pnr_dir/5_3_route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------

run_hook post_route

check_antennas -report_file $pnr_dir/5_3_antennas.rpt

save_stage 5_3_detail_route
