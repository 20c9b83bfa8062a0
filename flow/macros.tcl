# ===========================================================================
# macros.tcl  Placement of the five line-store SRAMs
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Find the strips
# ---------------------------------------------------------------------------

set sram [strip_srams]

# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

set master [[dict get $sram T0] getMaster]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# North row: T0 and T1 from the west edge, pins facing south
set north_y [expr {$core_y1 - $macro_height}]
set place(T0) [list $core_x0 $north_y R0]
set place(T1) [list [expr {$core_x0 + $macro_width + $macro_spacing}] $north_y R0]

# South row: L0 and L1 from the west edge, L2 flush with the east edge,
# all mirrored so that their pins face north
set place(L0) [list $core_x0 $core_y0 MX]
set place(L1) [list [expr {$core_x0 + $macro_width + $macro_spacing}] $core_y0 MX]
set place(L2) [list [expr {$core_x1 - $macro_width}] $core_y0 MX]

set south_gap [expr {[lindex $place(L2) 0] - [lindex $place(L1) 0] - $macro_width}]

# Fallback for a narrow outline: L2 stands upright at the east edge below
# the keep-out, turned so that its pins face west into the channel, and
# the south pins take its place
set keepout_y0 $core_y1
foreach obstruction [$block getObstructions] {
  set keepout_y0 [expr {min($keepout_y0, double([[$obstruction getBBox] yMin]) / $dbu)}]
}
if {$south_gap < $south_gap_min} {
  set place(L2) [list [expr {$core_x1 - $macro_height}] \
                      [expr {$keepout_y0 - $macro_halo - $macro_width}] R90]
  set south_gap [expr {$core_x1 - [lindex $place(L1) 0] - $macro_width}]
  puts "macros: south gap under $south_gap_min um, L2 moves below the keep-out"
}

# ---------------------------------------------------------------------------
# Place
# ---------------------------------------------------------------------------

set record [open $pnr_dir/macros.rpt w]
puts $record [format "%-6s %-48s %10s %10s %6s" strip instance x_um y_um orient]
foreach tag {T0 T1 L0 L1 L2} {
  lassign $place($tag) x y orient
  set inst [dict get $sram $tag]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts $record [format "%-6s %-48s %10.3f %10.3f %6s" $tag [$inst getName] $x $y $orient]
}
puts $record [format "%-6s %-48s %10.3f" gap "L1 to L2" $south_gap]
close $record

# Halo: no rows within it, so no cells either
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_2_macros
