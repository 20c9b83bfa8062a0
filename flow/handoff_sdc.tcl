# ===========================================================================
# handoff_sdc.tcl  Constraints of one mode with port budgets resolved
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

set mode $::env(VIEW_MODE)

# ---------------------------------------------------------------------------
# Layout at both corners
# ---------------------------------------------------------------------------

# Both corners are loaded, so that each budget's reference register is the
# one nearest the mean clock arrival at every corner, as sign-off picks it
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $pnr_dir/6_final.odb
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $pnr_dir/6_final_$corner.spef
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# With the tree marked built, at_mean_arrival returns a reference pin, and
# write_sdc keeps it as a plain -reference_pin option
set clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
set_propagated_clock [all_clocks]

foreach clock {clk axi_clk} {
  foreach corner [dict keys $corner_libs] {
    puts [format "handoff_sdc: %-5s %-7s mean arrival %-4s %.3f ns" $mode $clock $corner \
      [mean_clock_arrival $clock $corner]]
  }
}

write_sdc $::env(VIEW_DIR)/${top_name}_$mode.sdc
