# ===========================================================================
# floorplan.tcl  Outline, rows, tracks and the north-east keep-out
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage netlist

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Cell and macro area
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

lassign $die_box  die_x0 die_y0 die_x1 die_y1
lassign $core_box core_x0 core_y0 core_x1 core_y1
set die_width   [expr {$die_x1 - $die_x0}]
set die_height  [expr {$die_y1 - $die_y0}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

initialize_floorplan -site $site_name -die_area $die_box -core_area $core_box

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# North-east keep-out
# ---------------------------------------------------------------------------

set keepout [list [expr {$die_width - $keepout_side}] [expr {$die_height - $keepout_side}] \
                  $die_width $die_height]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

create_blockage -region $keepout

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer \
      [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
      [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
  }
}

# Rows that reach the keep-out end one site short of its west edge, since
# the cells' n-well reaches 0.24 um past their outline. A row whose top
# rail would reach into it counts too, since the rails follow the rows.
set rail_reach [expr {round($rail_width / 2 * $dbu)}]
set keepout_x0_dbu [expr {round($keepout_x0 * $dbu)}]
set keepout_y0_dbu [expr {round($keepout_y0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + $rail_reach <= $keepout_y0_dbu || [$box xMax] <= $keepout_x0_dbu} {
    continue
  }
  set name        [$row getName]
  set row_site    [$row getSite]
  set origin      [$row getOrigin]
  set orient      [$row getOrient]
  set spacing     [$row getSpacing]
  set sites       [expr {($keepout_x0_dbu - [lindex $origin 0]) / $spacing - 1}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

set record [open $pnr_dir/floorplan.rpt w]
puts $record [format "%-20s %12.3f" cell_area_um2 $cell_area]
puts $record [format "%-20s %12.3f" macro_area_um2 $macro_area]
puts $record [format "%-20s %12.3f" core_width_um $core_width]
puts $record [format "%-20s %12.3f" core_height_um $core_height]
puts $record [format "%-20s %12.3f" die_width_um $die_width]
puts $record [format "%-20s %12.3f" die_height_um $die_height]
puts $record [format "%-20s %12.3f" keepout_side_um $keepout_side]
puts $record [format "%-20s %12.4f" utilization \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $record

puts "floorplan: die $die_width x $die_height um, core $core_width x $core_height um,\
  keep-out $keepout_side um"

save_stage 2_1_floorplan
