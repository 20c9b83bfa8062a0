# ===========================================================================
# metal_fill.tcl  Metal fill squares placed as fill shapes
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 5_4_fill

# ---------------------------------------------------------------------------
# Fill shapes
# ---------------------------------------------------------------------------

# The squares come from the fill script, which lays them out on the GDS of
# the filled rows. As fill shapes of the database they reach the final DEF,
# and from it the GDS, so that both hold the same fill.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
if {[llength [$block getFills]] > 0} {
  error "metal fill: the database already holds fill shapes"
}

set source [open $::env(METAL_FILL_RECTS)]
set counts [dict create]
while {[gets $source line] >= 0} {
  lassign $line name x0 y0 x1 y1
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [llength $line] != 5} {
    error "metal fill: cannot read the line '$line'"
  }
  odb::dbFill_create $block 0 0 $layer \
    [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
    [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}]
  dict incr counts $name
}
close $source

set record [open $pnr_dir/5_5_metal_fill.rpt w]
dict for {name count} $counts {
  puts $record [format "%-10s %8d squares" $name $count]
}
puts $record [format "%-10s %8d squares" total [llength [$block getFills]]]
close $record

save_stage 5_5_metal_fill
