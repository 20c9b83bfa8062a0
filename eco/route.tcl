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
# Rows
# ---------------------------------------------------------------------------

# The filled rows go on to the metal fill and the final stage under the
# names of the main flow
save_stage 5_4_fill
write_def $pnr_dir/5_4_fill.def
