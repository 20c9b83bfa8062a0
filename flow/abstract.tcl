# ===========================================================================
# abstract.tcl  LEF abstract of the routed block
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $pnr_dir/6_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The keep-out obstructions stop the block's own router. They are removed
# in this session, so that the abstract leaves the keep-out free for the
# chip's monitor.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}

write_abstract_lef $::env(VIEW_DIR)/$top_name.lef

# Every shape of the abstract outside the keep-out
if {[llength $keepout] == 4} {
  lassign $keepout x0 y0 x1 y1
  set lef [open $::env(VIEW_DIR)/$top_name.lef]
  set inside 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> a b c d]} {
      if {$a * $dbu < $x1 && $c * $dbu > $x0 && $b * $dbu < $y1 && $d * $dbu > $y0} {
        incr inside
      }
    }
  }
  close $lef
  if {$inside > 0} {
    error "abstract: $inside shapes of the LEF lie in the keep-out"
  }
  puts "abstract: keep-out free of shapes"
}
