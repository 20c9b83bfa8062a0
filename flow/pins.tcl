# ===========================================================================
# pins.tcl  Block pins by edge, clear of macros and keep-out
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 2_2_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sram  [strip_srams]

foreach tag {T0 T1 L0 L1 L2} {
  set box($tag) [box_um [[dict get $sram $tag] getBBox]]
}

set keepout_y0 [lindex [box_um [$block getDieArea]] 3]
foreach obstruction [$block getObstructions] {
  set keepout_y0 [expr {min($keepout_y0, [lindex [box_um [$obstruction getBBox]] 1])}]
}

# ---------------------------------------------------------------------------
# Edge spans
# ---------------------------------------------------------------------------

# West: the channel between the two macro rows
set channel_y0 [expr {max([lindex $box(L0) 3], [lindex $box(L1) 3]) + $macro_halo}]
set channel_y1 [expr {min([lindex $box(T0) 1], [lindex $box(T1) 1]) - $macro_halo}]

# East: above L2 and below the keep-out
set east_y0 [expr {[lindex $box(L2) 3] + $macro_halo}]
set east_y1 [expr {$keepout_y0 - $pin_edge_clear}]

# South: the gap between L1 and L2
set south_x0 [expr {[lindex $box(L1) 2] + $pin_edge_clear}]
set south_x1 [expr {[lindex $box(L2) 0] - $pin_edge_clear}]

# A fallback L2 stands at the east edge, which frees the south edge to it
if {[[dict get $sram L2] getOrient] ne "MX"} {
  set east_y0  [expr {[lindex $box(L2) 3] + $macro_halo}]
  set south_x1 [expr {[lindex $box(L2) 0] - $pin_edge_clear}]
}

# ---------------------------------------------------------------------------
# Place
# ---------------------------------------------------------------------------

# The chip's floorplan holds the pins of release 1.1, so every signal pin
# goes back to its shape in that release's abstract. The spans above are
# only reported; the floorplan check judges each side.
set table [open [file join [file dirname [info script]] frozen_pins.txt]]
set placed 0
foreach line [split [read $table] "\n"] {
  if {[regexp {^(#|MACRO|\s*$)} $line]} {
    continue
  }
  lassign $line name direction use layer x0 y0 x1 y1
  if {$use ne "SIGNAL"} {
    continue
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr placed
}
close $table

set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "pins: $placed pins in frozen_pins.txt for $ports ports"
}

puts [format "pins: %d frozen, west %.1f-%.1f, east %.1f-%.1f, south %.1f-%.1f um" \
  $placed $channel_y0 $channel_y1 $east_y0 $east_y1 $south_x0 $south_x1]

save_stage 2_3_pins
