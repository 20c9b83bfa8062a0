# ===========================================================================
# place_checks.tcl  Timing reports and failure checks of the placement
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

# A fresh session, so that no repair model colours the figures
open_stage 3_4_detail_place

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

estimate_parasitics -placement

set report $pnr_dir/3_place_timing.rpt
report_worst_slack -max -digits 3                                  > $report
report_tns -digits 3                                               >> $report

# Worst ends and paths into the registers of each clock
foreach clock {clk axi_clk} {
  set ends [all_registers -clock $clock -data_pins]
  report_checks -path_delay max -group_path_count 1 -format end -to $ends -digits 3 >> $report
  report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -to $ends \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $pnr_dir/3_place_paths_$clock.rpt
}
report_checks -path_delay max -format end -group_path_count 400 -digits 3 > $pnr_dir/3_place_ends.rpt
report_design_area                                                 >> $report

# ---------------------------------------------------------------------------
# Failures
# ---------------------------------------------------------------------------

set failures {}

# Every endpoint constrained and clocked
with_output_to_variable setup_report {check_setup -verbose}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  lappend failures "check_setup finds unconstrained or unclocked logic"
}

# Every query of the SDC matched something
foreach miss $::sdc_misses {
  lappend failures "constraint matches nothing: $miss"
}

# Macros inside the die, on the grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set die  [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply net $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "placement checks: [llength $failures] failures"
}
puts "placement checks: pass"
