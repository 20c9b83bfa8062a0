# ===========================================================================
# global_place.tcl  Timing-driven global placement
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 2_5_grid

# ---------------------------------------------------------------------------
# South gap
# ---------------------------------------------------------------------------

# The gap between L1 and L2 carries the south pins, the clock roots and the
# wires from the pins into the channel. Logic placed in it crowded the
# mouth above L1 past the routing capacity, so a soft blockage keeps global
# placement out. Buffers can still be legalized there.
set sram [strip_srams]
set core_y0 [lindex [box_um [[ord::get_db_block] getCoreArea]] 1]
lassign [box_um [[dict get $sram L1] getBBox]] -> -> gap_x0 gap_y1
set gap_x1 [lindex [box_um [[dict get $sram L2] getBBox]] 0]
create_blockage -region [list $gap_x0 $core_y0 $gap_x1 [expr {$gap_y1 + $macro_halo}]] -soft

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
