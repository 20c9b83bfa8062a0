# ===========================================================================
# scan_enable.tcl  Scan enable arrival and slack in shift mode
# ===========================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $pnr_dir/6_final.odb
read_spef $pnr_dir/6_final_slow.spef
set clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
read_spef $pnr_dir/6_final_slow.spef

# Worst setup path from the enable, and its spread over the loads
set paths [find_timing_paths -from [get_ports $scan_enable_port] -path_delay max \
             -group_path_count 100000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  error "scan_enable: no timed path from $scan_enable_port"
}
set worst [lindex $paths 0]
set latest 0.0
set ends 0
foreach path $paths {
  set arrival [expr {[$path arrival] * 1e9}]
  set latest [expr {max($latest, $arrival)}]
  incr ends
}
report_checks -from [get_ports $scan_enable_port] -path_delay max -format full_clock_expanded -digits 3
puts [format "scan_enable: slow corner, shift mode, %d endpoints, latest arrival %.3f ns, worst slack %.3f ns at %s" \
  $ends $latest [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
