# ===========================================================================
# check_congestion.tcl  Global-route overflow and crowded gcells
# ===========================================================================

# The targets are the specification's own: no overflow on any routing
# layer, and under 0.5% of the Metal2 to Metal4 gcells above 90% usage.
#
# The router counts the tracks that blockages and the flow's layer
# adjustments take as usage of a gcell. Routing one short net alone gives
# the blockage of every gcell, and with the flow's adjustments also the
# reserve, so that the rest of the usage is wire. Usage is then counted
# over the tracks that blockages leave, and overflow as the router counts
# it, over the adjusted capacity. The router takes up stored routes again,
# so each of the two passes runs in a session of its own on the design
# before global routing (CONGESTION_PASS blockage or reserve) and is kept
# in a file.

source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database     [setting CONGESTION_DB "$pnr_dir/5_1_global_route.odb"]
set grid_files   [dict create \
  blockage [setting CONGESTION_BLOCKAGE "$pnr_dir/5_1_gcell_blockage.txt"] \
  reserve  [setting CONGESTION_RESERVE "$pnr_dir/5_1_gcell_reserve.txt"]]
set report_file  [setting CONGESTION_REPORT "$pnr_dir/5_1_congestion.rpt"]
set pass         [setting CONGESTION_PASS judge]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set routing_layers   {Metal2 Metal3 Metal4 Metal5}
set crowded_layers   {Metal2 Metal3 Metal4}
set crowded_usage    0.90
set crowded_share    0.005
set overflow_limit   0

# ---------------------------------------------------------------------------
# Router data
# ---------------------------------------------------------------------------

read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Capacity and usage of each gcell of each layer, keyed layer,x,y
proc read_grid {layers} {
  set grid [[ord::get_db_block] getGCellGrid]
  set values {}
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    for {set i 0} {$i < [llength [$grid getGridX]]} {incr i} {
      for {set j 0} {$j < [llength [$grid getGridY]]} {incr j} {
        dict set values $name,$i,$j [list [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
      }
    }
  }
  return $values
}

# Blockage and reserve passes
if {$pass in {blockage reserve}} {
  if {$pass eq "reserve"} {
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set shortest {}
  set shortest_length {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set box [$net getTermBBox]
    set length [expr {[$box getDX] + [$box getDY]}]
    if {$length > 0 && ($shortest eq {} || $length < $shortest_length)} {
      set shortest $net
      set shortest_length $length
    }
  }
  set_nets_to_route [list [$shortest getName]]
  global_route -allow_congestion -critical_nets_percentage 0
  set channel [open [dict get $grid_files $pass] w]
  puts $channel [read_grid $routing_layers]
  close $channel
  puts "check_congestion: $pass of [llength [[$block getGCellGrid] getGridX]] x\
    [llength [[$block getGCellGrid] getGridY]] gcells written"
  exit 0
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "check_congestion: FAIL, $database holds no global route"
  exit 1
}
set xs [$grid getGridX]
set ys [$grid getGridY]

set routed [read_grid $routing_layers]
foreach kind {blockage reserve} {
  set channel [open [dict get $grid_files $kind]]
  set passes($kind) [read $channel]
  close $channel
  if {[dict size $passes($kind)] != [dict size $routed]} {
    puts "check_congestion: FAIL, [dict get $grid_files $kind] has another gcell grid"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Overflow and crowding
# ---------------------------------------------------------------------------

# A gcell whose tracks are all blocked (under an SRAM, in the keep-out) is
# no routing cell and stays out of the share
set rows {}
set gcells {}
set total_overflow 0
set total_cells 0
set total_crowded 0
foreach name $routing_layers {
  set cells 0
  set crowded 0
  set overflow 0
  set peak 0.0
  for {set i 0} {$i < [llength $xs]} {incr i} {
    for {set j 0} {$j < [llength $ys]} {incr j} {
      lassign [dict get $routed $name,$i,$j] capacity usage
      set blockage [lindex [dict get $passes(blockage) $name,$i,$j] 1]
      set wire [expr {$usage - [lindex [dict get $passes(reserve) $name,$i,$j] 1]}]
      set excess [expr {round($usage - $capacity)}]
      if {$excess > 0} {
        incr overflow $excess
      }
      set free [expr {$capacity - $blockage}]
      if {$free <= 0} {
        continue
      }
      incr cells
      set share [expr {double($wire) / $free}]
      set peak [expr {max($peak, $share)}]
      if {$share > $crowded_usage} {
        incr crowded
      }
      if {$name in $crowded_layers && ($share > 0.6 || $excess > 0)} {
        lappend gcells [list $share $name [lindex $xs $i] [lindex $ys $j] $wire $free $excess]
      }
    }
  }
  lappend rows [list $name $cells $crowded $overflow $peak]
  incr total_overflow $overflow
  if {$name in $crowded_layers} {
    incr total_cells $cells
    incr total_crowded $crowded
  }
}

set share [expr {$total_cells ? double($total_crowded) / $total_cells : 1.0}]
set overflow_ok [expr {$total_overflow <= $overflow_limit}]
set share_ok [expr {$total_cells > 0 && $share < $crowded_share}]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $report_file w]
puts $report "Global route of $database"
puts $report [format "gcells %d x %d, usage counted over the tracks that blockages leave\n" \
  [llength $xs] [llength $ys]]
puts $report [format "%-8s %10s %12s %10s %10s" layer gcells "over 90%" overflow "peak %"]
foreach row $rows {
  lassign $row name cells crowded overflow peak
  puts $report [format "%-8s %10d %12d %10d %10.1f" $name $cells $crowded $overflow [expr {100 * $peak}]]
}
puts $report ""
puts $report [format "%s overflow        %d tracks (limit %d)" \
  [expr {$overflow_ok ? "PASS" : "FAIL"}] $total_overflow $overflow_limit]
puts $report [format "%s crowded_gcells  %.3f%% of Metal2-Metal4 gcells over %.0f%% usage (limit %.1f%%)" \
  [expr {$share_ok ? "PASS" : "FAIL"}] [expr {100 * $share}] [expr {100 * $crowded_usage}] \
  [expr {100 * $crowded_share}]]

# Most crowded gcells, for the congestion map
puts $report "\nMost crowded gcells on Metal2-Metal4, lower left corner in um"
foreach item [lrange [lsort -real -decreasing -index 0 $gcells] 0 19] {
  lassign $item gcell_share name x y usage free excess
  puts $report [format "  %-8s %9.2f %9.2f %5.0f of %3.0f free tracks%s" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $usage $free \
    [expr {$excess > 0 ? ", $excess over capacity" : ""}]]
}
close $report

set channel [open $report_file]
puts -nonewline [read $channel]
close $channel

if {!$overflow_ok || !$share_ok} {
  puts "check_congestion: FAIL"
  exit 1
}
puts "check_congestion: PASS"
