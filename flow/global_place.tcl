# ===========================================================================
# global_place.tcl  Timing-driven global placement
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 2_5_grid

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
