# ===========================================================================
# views.tcl  Liberty view of the routed block at one corner
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

# One corner a session, so that the view carries only that corner's delays
set corner $::env(VIEW_CORNER)
if {$corner eq "typ"} {
  set libs [list $::env(STDCELL_TYP_LIB) $::env(SRAM_TYP_LIB)]
} else {
  set libs [dict get $corner_libs $corner]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $pnr_dir/6_final.odb

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The final stage writes the signed-off corners only. The typical corner is
# extracted here with the nominal rules and no capacitance scale.
if {$corner eq "typ"} {
  set spef $::env(VIEW_DIR)/${top_name}_typ.spef
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
} else {
  set spef $pnr_dir/6_final_$corner.spef
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

# The SDC of the views has no set_driving_cell, which would count the
# slow library's port driver into every arc. The parasitics are read again
# after it, so that its loads are timed.
read_spef $spef
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set lib_file $::env(VIEW_DIR)/${top_name}_$corner.lib
write_timing_model -library_name ${top_name}_$corner -cell_name $top_name $lib_file

# The typical view says in its own header that sign-off never judged it
if {$corner eq "typ"} {
  set source [open $lib_file]
  set text [read $source]
  close $source
  set target [open $lib_file w]
  puts $target "/* Typical corner, 1.20 V, 25 C, nominal parasitics. Not a signed-off"
  puts $target "   corner: sign-off checks the slow and fast corners only. */"
  puts -nonewline $target $text
  close $target
}
