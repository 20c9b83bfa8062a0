# ===========================================================================
# start_route.tcl  The ECO's incremental global route with no edit
# ===========================================================================

# Opens the start's routed rows as the patch stage does and runs its
# incremental global route with no edit in between, so that the congestion
# check can measure the start by the ECO's method: the usage of the start's
# own wires as that route counts it, before any ECO cell or net.

source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] common.tcl]

open_stage eco_0_start built placement

global_route -start_incremental
global_route -end_incremental -congestion_report_file $pnr_dir/eco_start_congestion.rpt

write_db $pnr_dir/eco_start_route.odb
