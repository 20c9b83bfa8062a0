# ===========================================================================
# views.tcl  Liberty view of the routed block at one corner
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

# One corner a session, so that the view carries only that corner's delays
set corner $::env(VIEW_CORNER)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $pnr_dir/6_final.odb

# The SDC of the views has no set_driving_cell, which would count the
# slow library's port driver into every arc. The parasitics are read again
# after it, so that its loads are timed.
read_spef $pnr_dir/6_final_$corner.spef
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $pnr_dir/6_final_$corner.spef

write_timing_model -library_name ${top_name}_$corner -cell_name $top_name \
  $::env(VIEW_DIR)/${top_name}_$corner.lib
