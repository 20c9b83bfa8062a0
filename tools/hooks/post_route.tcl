# ===========================================================================
# post_route.tcl  Router's repair on extracted wires after detailed routing
# ===========================================================================

# Hold slack that the global routes left falls by up to 0.1 ns on the
# extracted wires of short scan paths, so the router's own repair mends
# hold and setup there and routes the changes
repair_routed_timing \
  -setup_margin $::setup_margin \
  -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::rc_rules] \
  -route_args [list -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer]

# Markers left after the repair's own routing
detailed_route -check_only -output_drc $::pnr_dir/5_3_route_drc.rpt
