# ===========================================================================
# grid.tcl  Supply nets, rails, straps and the SRAM connections
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 2_4_scan_swap

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

# The SRAMs' periphery and array supplies both go to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Rails on Metal1, horizontal straps on Metal5, vertical straps on
# TopMetal1, which also carry the block's supply pins. TopMetal2 stays
# empty for the chip. The rails join TopMetal1 by via stacks, because
# they run parallel to the Metal5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width \
  -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 4}]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# The Metal5 straps of the core grid cross the upright Metal4 supply pins
# of every SRAM and join them there
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

# ---------------------------------------------------------------------------
# Keep-out clearance
# ---------------------------------------------------------------------------

# The straps are cut at the keep-out obstruction, and a strap that ends on
# its edge breaks the layer's spacing to whatever the chip puts inside. The
# obstruction is grown by that spacing on the strap layers while the grid
# is built, and the grown copies are removed again.
set block [ord::get_db_block]
set clearances {}
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getName] ni {Metal5 TopMetal1}} {
    continue
  }
  set spacing [$layer getSpacing]
  lappend clearances [odb::dbObstruction_create $block $layer \
    [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
}

pdngen

foreach obstruction $clearances {
  odb::dbObstruction_destroy $obstruction
}

save_stage 2_5_grid
