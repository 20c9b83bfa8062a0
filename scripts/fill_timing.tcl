# ===========================================================================
# fill_timing.tcl  Slack of one mode and corner with and without fill
# ===========================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set_thread_count $threads

set corner $::env(FILL_TIMING_CORNER)
set mode   $::env(FILL_TIMING_MODE)
set sdc    [file normalize [file join [file dirname [info script]] .. constraints $mode.sdc]]

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $pnr_dir/6_final.odb

# ---------------------------------------------------------------------------
# Timing of one extraction
# ---------------------------------------------------------------------------

# The parasitics are read before the SDC, whose port budgets count from the
# mean clock arrival, and again after it. Returns the slack of every
# endpoint for setup and for hold.
proc endpoint_slacks {spef} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
  read_spef $spef

  set slacks [dict create]
  foreach delay {max min} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      dict set ends [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]
    }
    if {[dict size $ends] == 0} {
      error "fill_timing: no $delay path in $spef"
    }
    dict set slacks $delay $ends
  }

  # Worst path that starts or ends at a register of the memory test or of
  # the scan observation of the macro inputs
  foreach delay {max min} {
    set worst ""
    foreach direction {-from -to} {
      foreach path [find_timing_paths -path_delay $delay $direction $::test_registers \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set slack [expr {[$path slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst eq ""} {
      error "fill_timing: no $delay path of the test logic in $spef"
    }
    dict set slacks test_$delay $worst
  }
  return $slacks
}

proc worst {ends} {
  return [tcl::mathfunc::min {*}[dict values $ends]]
}

set test_registers [get_cells {u_mbist.*_DFF* u_line_store.*.u_compare.*_DFF* u_line_store.*.u_sram.observe*_DFF*}]
if {[llength $test_registers] == 0} {
  error "fill_timing: no register of the test logic found"
}

set with    [endpoint_slacks $pnr_dir/6_final_$corner.spef]
set without [endpoint_slacks $pnr_dir/6_final_${corner}_nofill.spef]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# The worst endpoints with fill, and how far the fill moved them
set failed 0
foreach delay {max min} check {setup hold} {
  set ends_with    [dict get $with $delay]
  set ends_without [dict get $without $delay]
  set worst_with    [worst $ends_with]
  set worst_without [worst $ends_without]
  puts [format "fill_timing: %-5s %-4s %-5s with fill %7.3f ns, without %7.3f ns, %d endpoints" \
    $mode $corner $check $worst_with $worst_without [dict size $ends_with]]
  if {$worst_with < 0.0} {
    incr failed
  }

  set order [lsort -real -stride 2 -index 1 $ends_with]
  foreach {pin slack} [lrange $order 0 9] {
    set before [expr {[dict exists $ends_without $pin] ? [dict get $ends_without $pin] : "nan"}]
    puts [format "  %-5s %-70s %7.3f %7.3f %+7.3f" $check $pin $slack $before [expr {$slack - $before}]]
  }

  set largest 0.0
  set largest_pin ""
  dict for {pin slack} $ends_with {
    if {[dict exists $ends_without $pin]} {
      set change [expr {$slack - [dict get $ends_without $pin]}]
      if {abs($change) > abs($largest)} {
        set largest $change
        set largest_pin $pin
      }
    }
  }
  puts [format "  %-5s largest change %+7.3f ns at %s" $check $largest $largest_pin]
  puts [format "fill_timing: %-5s %-4s %-5s test logic, %d registers, with fill %7.3f ns, without %7.3f ns" \
    $mode $corner $check [llength $test_registers] [dict get $with test_$delay] [dict get $without test_$delay]]
}

if {$failed} {
  error "fill_timing: $mode mode at the $corner corner fails with fill"
}
