# ===========================================================================
# route.tcl  Detailed routing of the changed nets and repair on their wires
# ===========================================================================

source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] common.tcl]

open_stage eco_2_repair built global_routing

unset_case_analysis [get_ports $scan_enable_port]

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# Only nets without wires are routed: the ECO's new and changed nets
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc $pnr_dir/eco_3_route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1

save_stage eco_3_route

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------

# New short scan hops lose up to 0.1 ns of hold between the global route's
# view and their extracted wires, so the repair runs again on those wires
# with the hold margin, and routes what it changes
# The start's cells stay as they are and where they are: the repair sizes
# and buffers only the ECO's own cells and nets
set block [ord::get_db_block]
set start_names [split [string trim [read [open $pnr_dir/eco_start_cells.txt]]] \n]
set held {}
set locked {}
foreach name $start_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] in $eco_row_cells} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Places and masters of the ECO's cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

set setup_margin $eco_route_setup_margin
run_hook post_route

foreach inst $held {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The repair legalizes its cells and may shift the ECO's own cells, whose
# wires then miss their pins. Every net of a cell that the repair added,
# resized or moved is routed again.
set changed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getName] in $eco_row_cells} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$master getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
puts "eco: [dict size $changed] nets of cells that the repair changed are routed again"
global_route -start_incremental
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route \
  -output_drc $pnr_dir/eco_4_route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1

check_antennas -report_file $pnr_dir/eco_4_antennas.rpt

save_stage eco_4_repair

# ---------------------------------------------------------------------------
# ECO clock nets of small slew margin
# ---------------------------------------------------------------------------

# A copy of a clock gate is an sg13g2_slgcp_1, which has no larger size, and
# on trial T34 the four registers of one copy spread over 50 by 90 um: 29 fF
# on its net and 165.5 ps at the typical corner, against the limit of 150 ps.
# The clock tree's non-default rule, tried first, left the load slew of the
# two such nets at 0.261 and 0.256 ns at the slow corner. Each clock net
# that a cell of the ECO drives, whose load slew at the slow corner on the
# extracted wires is above clock_split_slew, is split where it has two loads
# or more: an sg13g2_buf_4 at the middle of its loads takes them over, and
# the driver keeps the buffer alone. Its registers then take the clock one
# buffer later. A net of one load would only gain a buffer in series.
set clock_split_slew 0.20
set start_insts [dict create]
foreach name $start_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set start_insts $name [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
extract_parasitics -ext_model_file $::rc_rules
set db [ord::get_db]
set splits {}
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq {} || [dict exists $start_insts [[$driver getInst] getName]]} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] == 0} {
    continue
  }
  set slew [worst_load_slew $sta_net]
  if {$slew <= $clock_split_slew} {
    continue
  }
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" && ![$iterm isOutputSignal]} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set name [format "eco1_clock_split_%d" [expr {[llength $splits] + 1}]]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block ${name}_net]
  $split_net setSigType CLOCK
  foreach iterm $loads {
    attach $iterm $split_net
  }
  attach [$buffer findITerm A] $net
  attach [$buffer findITerm X] $split_net
  lappend splits $buffer
  lappend split_nets $net $split_net
  puts [format "eco: %s takes the %d loads of %s (%.3f ns)" $name [llength $loads] [$net getName] $slew]
}
puts "eco: [llength $splits] clock nets of the ECO split by a buffer"
if {[llength $splits] > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  place_in_rows $splits
  legalize_new
  check_start_places $start_insts 1
  refill_rows
  set changed [dict create]
  foreach net $split_nets {
    dict set changed [$net getName] $net
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getName] in $eco_row_cells} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$master getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  puts "eco: [dict size $changed] nets routed again after the split"
  global_route -start_incremental
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route \
    -output_drc $pnr_dir/eco_5_route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
  check_antennas -report_file $pnr_dir/eco_5_antennas.rpt
  extract_parasitics -ext_model_file $::rc_rules
  foreach net $split_nets {
    puts [format "eco: %s load slew %.3f ns after the split" [$net getName] [worst_load_slew [get_nets [$net getName]]]]
  }
}

# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------

# The filled rows go on to the metal fill and the final stage under the
# names of the main flow
save_stage 5_4_fill
write_def $pnr_dir/5_4_fill.def
