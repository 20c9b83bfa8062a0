# ===========================================================================
# repair.tcl  Electrical and setup repair after the scan stitch
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 3_2_scan_stitch

estimate_parasitics -placement

# Both modes hold the scan enable constant, which leaves its tree untimed
# and lets repair build it by fanout alone, 27 levels deep. Timed here at
# the functional clock instead, the tree comes out shallow and settles well
# within a shift cycle. The reports read the constraints unchanged.
unset_case_analysis [get_ports $scan_enable_port]

# Every port that switches needs a buffer of its own at sign-off, outputs
# included, which the RTL drives straight from registers. Ports under case
# analysis are skipped, so test mode is freed for this call alone.
unset_case_analysis [get_ports $test_mode_port]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports $test_mode_port]

# Slew, capacitance and fanout, which also builds the scan enable tree
repair_design

# ---------------------------------------------------------------------------
# Shared tie cells
# ---------------------------------------------------------------------------

# Repair gives every tied SRAM pin a tie cell of its own, about 200 a macro.
# Pins of one kind and one tie level share a tie, up to the fanout limit
# and within the reach that the specification derives. The macro's test
# and delay controls keep their own ties, since a glitch there changes the
# access itself.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set shared_ties 0
set removed_ties 0
foreach inst [dict values [strip_srams]] {
  lassign [box_um [$inst getBBox]] -> macro_y0 -> macro_y1
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [regexp $tie_own_pins $pin]} {
      continue
    }
    set ties {}
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $tie_cells} {
        lappend ties [$driver getInst]
      }
    }
    if {[llength $ties] != 1 || [llength [$net getITerms]] != 2} {
      continue
    }
    set tie [lindex $ties 0]
    set kind [list [[$tie getMaster] getName] [regsub {\[\d+\]$} $pin {}]]
    lassign [box_um [$iterm getBBox]] pin_x0 pin_y0 pin_x1
    if {$pin_y0 - $macro_y0 < $macro_y1 - $pin_y0} {
      set tie_y [expr {$macro_y0 - $macro_halo}]
    } else {
      set tie_y [expr {$macro_y1 + $macro_halo}]
    }
    lappend kind $tie_y
    dict lappend groups $kind [list [expr {($pin_x0 + $pin_x1) / 2}] $iterm $tie]
  }

  dict for {kind pins} $groups {
    set pins [lsort -real -index 0 $pins]
    while {[llength $pins] > 0} {
      set first_x [lindex $pins 0 0]
      set count 0
      foreach entry $pins {
        if {$count == $tie_fanout ||
            [lindex $entry 0] - $first_x > 2 * ($tie_reach_along - $tie_legalize_move)} {
          break
        }
        incr count
      }
      set group [lrange $pins 0 [expr {$count - 1}]]
      set pins [lrange $pins $count end]

      lassign [lindex $group 0] -> -> keep
      set keep_net [[$keep getFirstOutput] getNet]
      foreach entry [lrange $group 1 end] {
        lassign $entry -> iterm tie
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $keep_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        incr removed_ties
      }

      # The tie goes beside the middle of its pins, just outside the halo
      set middle_x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
      $keep setLocation [expr {round($middle_x * $dbu)}] [expr {round([lindex $kind 2] * $dbu)}]

      # Later repairs would give each pin its own tie again
      $keep_net setDoNotTouch 1
      incr shared_ties
    }
  }
}
puts "shared ties: $shared_ties ties serve the tied SRAM pins, $removed_ties ties removed"

# Setup only: hold waits for the clock tree
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $repair_buffer_max

report_worst_slack -max
report_tns

save_stage 3_3_repair
