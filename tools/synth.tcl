# ===========================================================================
# synth.tcl  Synthesis of the block at the slow corner
# ===========================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The standard cells come first, because the first library sets the units
read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SRAM_LEF)

# Scan twins stay out of the netlist, so that the scan swap finds every
# flop as a plain one. The bus holder is no logic cell.
set_dont_use {sg13g2_sdf* sg13g2_sighold}

# ---------------------------------------------------------------------------
# Register rules
# ---------------------------------------------------------------------------

# Registers keep their names and polarity, for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)
link_design

# The constraints source the SDC library of the sign-off command
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# An always-enabled clock gate would otherwise be folded into its clock
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

# Register groups with a load enable get a clock gate in place of their
# hold multiplexers. The gate's test enable comes out tied low, and the scan
# swap of the layout joins it to the scan enable.
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

synthesize -stages $out_dir/stages

report_results                     > $out_dir/results.rpt
report_cell_usage                  > $out_dir/cell_usage.rpt
report_estimate                    > $out_dir/estimate.rpt
report_checks -path_count 20       > $out_dir/checks.rpt
write_register_record              $out_dir/registers.tsv
write_netlist                      $out_dir/$top.v

# ---------------------------------------------------------------------------
# Cell count and area
# ---------------------------------------------------------------------------

set counts [dict create all 0 logic 0 macro 0]
set areas  [dict create all 0.0 logic 0.0 macro 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area   [get_property $cell area]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {[get_property $cell is_buffer] || [string match *tie* $master]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict incr counts all
  dict set areas all [expr {[dict get $areas all] + $area}]
  if {$kind ne "buffer"} {
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
}

set report [open $out_dir/area.rpt w]
puts $report [format "%-34s %8s %14s" "group" "cells" "area_um2"]
puts $report [format "%-34s %8d %14.1f" "all cells" [dict get $counts all] [dict get $areas all]]
puts $report [format "%-34s %8d %14.1f" "macros" [dict get $counts macro] [dict get $areas macro]]
puts $report [format "%-34s %8d %14.1f" "standard cells" \
  [expr {[dict get $counts all] - [dict get $counts macro]}] \
  [expr {[dict get $areas all] - [dict get $areas macro]}]]
puts $report [format "%-34s %8d %14.1f" "standard cells, no buffers or ties" \
  [dict get $counts logic] [dict get $areas logic]]
close $report
