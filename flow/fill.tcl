# ===========================================================================
# fill.tcl  Filler cells in the gaps of the rows
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 5_3_detail_route

filler_placement $fill_cells
global_connect
check_placement

save_stage 5_4_fill
write_def $pnr_dir/5_4_fill.def
