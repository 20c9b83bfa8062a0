# ===========================================================================
# hold_slack.tcl  Hold slack of every endpoint as the flow sees it
# ===========================================================================

source [file join [file dirname [info script]] .. flow open.tcl]

set stage $::env(HOLD_STAGE)
set out   $::env(HOLD_OUT)

# Flow views of one routed database
#   placement  wires estimated from placement, as the repair after the tree
#   extracted  nominal extraction with both corners, as the repair after
#              detailed routing
#   final      extraction scaled by corner, as the final stage writes it
open_stage $stage built placement

# The repair after detailed routing runs before the metal fill, and
# sign-off's extraction leaves the fill out, so every view here is without it
foreach fill [[ord::get_db_block] getFills] {
  odb::dbFill_destroy $fill
}

proc dump_view {view file} {
  reread_constraints
  unset_case_analysis [get_ports $::scan_enable_port]
  foreach corner [dict keys $::corner_libs] {
    set paths [find_timing_paths -path_delay min -group_path_count 10000000 \
                 -endpoint_path_count 1 -scenes $corner]
    foreach path $paths {
      set launch  [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      puts $file [join [list $view $corner [format %.6f [expr {[$path slack] * 1e9}]] \
        [get_full_name [$path pin]] \
        [expr {$launch eq "" ? "-" : [get_name $launch]}] \
        [expr {$capture eq "" ? "-" : [get_name $capture]}]] \t]
    }
    puts "hold_slack: $view $corner [llength $paths] endpoints"
  }
}

set file [open $out w]

dump_view placement $file

# The extraction reaches timing only through a SPEF
extract_parasitics -ext_model_file $rc_rules
set nominal [file join [file dirname $out] nominal.spef]
write_spef $nominal
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $nominal
}
dump_view extracted $file
file delete $nominal

dict for {corner scale} $corner_cap {
  read_spef -corner $corner $pnr_dir/${stage}_${corner}_nofill.spef
}
dump_view final $file

close $file
