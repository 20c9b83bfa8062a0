# ===========================================================================
# detail_place.tcl  Legal placement and a last setup repair
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 3_3_repair

detailed_placement
optimize_mirroring

# Legalizing moves cells, so setup is repaired once more on legal places,
# with the scan enable tree timed as in the repair stage
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $repair_buffer_max
detailed_placement
check_placement

# Supplies of the cells that repair added
global_connect

save_stage 3_4_detail_place
write_def $pnr_dir/3_place.def
