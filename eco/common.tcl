# ===========================================================================
# common.tcl  Shared steps of the ECO stages
# ===========================================================================

# Setup slack that the ECO's repairs keep in hand. The metal fill, which the
# repairs cannot see, took up to 1.0 ns from the long new wires of the test
# data legs on the first routed ECO, against 0.08 ns in release 1.3.
set eco_setup_margin 0.8
set eco_route_setup_margin 1.2

# Hold margin of the repairs before routing, just under zero so that they
# mend misses only. At the flow's 0.07 ns the router also pads each
# endpoint near the margin, and a trial took 199 hold buffers where the
# repair found no miss. The repair on extracted wires keeps 0.07 ns.
set eco_placement_hold_margin -0.001

# Slew and load margins of the ECO's design repairs, in percent. Sign-off
# takes 1.12 times the extraction rules' capacitance at the slow corner,
# and a new net that the flow's repairs passed left three pins 5% over
# their slew limit there.
set eco_design_margin 20

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Sign-off's extraction of the start layout at each corner. Nets named in
# skip, whose pins the ECO changed, are left out and keep the placement
# estimate, since their extraction lacks the new pins. Read whole, it had
# the repairs of an earlier trial pad start paths for hold that the
# routed layout met.
proc read_signoff_parasitics {{skip {}}} {
  foreach corner {slow fast} {
    set file $::env(ECO_SPEF_[string toupper $corner])
    if {![file exists $file]} {
      error "eco: no sign-off parasitics $file"
    }
    if {[dict size $skip] > 0} {
      set file [filtered_spef $file $::pnr_dir/eco_start_$corner.spef $skip]
    }
    read_spef -corner $corner $file
  }
}

proc filtered_spef {source target skip} {
  set input [open $source]
  set output [open $target w]
  set names [dict create]
  foreach name [dict keys $skip] {
    dict set names [string map {\\ {}} $name] 1
  }
  set indices [dict create]
  set section header
  set dropping 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {$section eq "header" && $line eq "*NAME_MAP"} {
      set section map
    } elseif {$section eq "map" && [string match {\*D_NET *} $line]} {
      set section nets
    }
    if {$section eq "map"} {
      if {[regexp {^(\*\d+) (.*)$} $line -> index name] &&
          [dict exists $names [string map {\\ {}} $name]]} {
        dict set indices $index 1
      }
    } elseif {$section eq "nets"} {
      if {[regexp {^\*D_NET (\S+) } $line -> index]} {
        set dropping [dict exists $indices $index]
        incr dropped $dropping
      }
      if {$dropping} {
        if {$line eq "*END"} {
          set dropping 0
        }
        continue
      }
    }
    puts $output $line
  }
  close $input
  close $output
  puts "eco: [file tail $target] leaves out $dropped of [dict size $skip] changed nets, which keep the estimate"
  return $target
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

# Nets that the flow holds, such as the scan enable tree and the shared
# ties, are released only for the change itself
proc with_nets_released {nets script} {
  set held {}
  foreach net $nets {
    if {$net ne "NULL" && $net ne "" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  uplevel 1 $script
  foreach net $held {
    $net setDoNotTouch 1
  }
}

proc attach {iterm net} {
  with_nets_released [list [$iterm getNet] $net] {
    $iterm connect $net
  }
}

proc remove_instance {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    lappend nets [$iterm getNet]
  }
  with_nets_released $nets {
    odb::dbInst_destroy $inst
  }
}

# ---------------------------------------------------------------------------
# Room in the rows
# ---------------------------------------------------------------------------

set eco_row_cells [concat $fill_cells [dict keys $decap_cells]]

# Each row's decap and filler cells and empty spans in x order, as lists of
# {x0 x1 instance}, an empty span with no instance
proc row_spans {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::eco_row_cells} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $rows [$box yMin]]} {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  dict for {y spans} $rows {
    dict set rows $y [lsort -integer -index 0 $spans]
  }
  return $rows
}

# Decap that a run of row cells loses to a new cell, as a distance: the
# decap cells taken out, less the decap that the refill can put into the
# sites left over, at decap_weight um a pF. Row cells are taken first from
# filler and empty sites, since the cells of the first ECO trials took
# 142 pF of decap and left the scan shift's decap rule short.
set decap_weight 280.0

proc decap_cost {spans rest} {
  set lost 0.0
  foreach span $spans {
    set cell [lindex $span 2]
    if {$cell ne ""} {
      set master [[$cell getMaster] getName]
      if {[dict exists $::decap_cells $master]} {
        set lost [expr {$lost + [dict get $::decap_cells $master]}]
      }
    }
  }
  set sites [expr {$rest / $::eco_site_width}]
  set refill [expr {($sites / $::eco_decap_sites) * [dict get $::decap_cells sg13g2_decap_8] + \
    ($sites % $::eco_decap_sites >= 4 ? [dict get $::decap_cells sg13g2_decap_4] : 0.0)}]
  return [expr {max(0.0, $lost - $refill) * $::decap_weight * $::eco_dbu}]
}

# Puts each cell given into the nearest run of decap, filler or empty sites
# that is wide enough, taking out only the cells of that run. Rows are
# searched outwards from the cell's row until a row's own distance exceeds
# the best run found.
proc place_in_rows {insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::eco_dbu $dbu
  set ::eco_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set ::eco_decap_sites [expr {[[[ord::get_db] findMaster sg13g2_decap_8] getWidth] / $::eco_site_width}]
  set rows [row_spans]
  set ys [lsort -integer [dict keys $rows]]
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set reach [expr {150 * $dbu}]
  set taken 0
  set moves {}
  foreach inst $insts {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set tx [$box xMin]
    set ty [$box yMin]
    set row_index [lsearch -sorted -integer -bisect $ys $ty]
    if {$row_index < 0} {
      set row_index 0
    }
    set best {}
    set best_cost {}
    for {set step 0} {$step < 2 * [llength $ys]} {incr step} {
      set index [expr {$row_index + (($step % 2) ? -($step + 1) / 2 : $step / 2)}]
      if {$index < 0 || $index >= [llength $ys]} {
        continue
      }
      set y [lindex $ys $index]
      set row_cost [expr {abs($y - $ty)}]
      if {$best ne {} && $row_cost > $best_cost} {
        if {$step > 40} {
          break
        }
        continue
      }
      set spans [dict get $rows $y]
      set starts {}
      foreach span $spans {
        lappend starts [lindex $span 0]
      }
      set first [lsearch -sorted -integer -bisect $starts [expr {$tx - $reach}]]
      if {$first < 0} {
        set first 0
      }
      for {set i $first} {$i < [llength $spans]} {incr i} {
        set x0 [lindex $spans $i 0]
        if {$x0 > $tx + $reach} {
          break
        }
        set x1 [lindex $spans $i 1]
        set j $i
        while {$x1 - $x0 < $width && $j + 1 < [llength $spans] && [lindex $spans [expr {$j + 1}] 0] == $x1} {
          incr j
          set x1 [lindex $spans $j 1]
        }
        if {$x1 - $x0 < $width} {
          continue
        }
        set cost [expr {abs($x0 - $tx) + $row_cost + [decap_cost [lrange $spans $i $j] [expr {$x1 - $x0 - $width}]]}]
        if {$best eq {} || $cost < $best_cost} {
          set best [list $y $i $j]
          set best_cost $cost
        }
      }
    }
    if {$best eq {}} {
      error "eco: no room in the rows for [$inst getName]"
    }
    lassign $best y i j
    set spans [dict get $rows $y]
    set x0 [lindex $spans $i 0]
    set x1 [lindex $spans $j 1]
    foreach span [lrange $spans $i $j] {
      set cell [lindex $span 2]
      if {$cell ne ""} {
        remove_instance $cell
        incr taken
      }
    }
    set rest {}
    if {$x1 > $x0 + $width} {
      set rest [list [list [expr {$x0 + $width}] $x1 ""]]
    }
    dict set rows $y [concat [lrange $spans 0 [expr {$i - 1}]] $rest [lrange $spans [expr {$j + 1}] end]]
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
    lappend moves [expr {double(abs($x0 - $tx) + abs($y - $ty)) / $dbu}]
  }
  incr ::eco_row_cells_removed $taken
  set moves [lsort -real $moves]
  set count [llength $moves]
  if {$count > 0} {
    puts [format "eco: %d cells put into the rows, %d decap and filler cells taken out, move median %.1f um, 90%% %.1f um, most %.1f um" \
      $count $taken [lindex $moves [expr {$count / 2}]] [lindex $moves [expr {$count * 9 / 10}]] [lindex $moves end]]
  }
}

set eco_row_cells_removed 0

# Only cells that are not locked move: every placed cell of the start is
# locked around the legalizer and placed again after it
proc legalize_new {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_insts [$inst getName]]} {
      set start [dict get $::start_insts [$inst getName]]
      if {[lindex $start 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Decap first, where it fits, then plain filler. The filler placement
# fills each gap with the widest cells first, and sg13g2_fill_8 is a site
# wider than sg13g2_decap_8, so with every filler cell given it took
# sg13g2_fill_8 in 1,248 gaps and sg13g2_decap_8 in 36 (trial T13). Only
# the one- and two-site filler cells are given, to close what decap leaves.
# The filler cells of four and eight sites, the start's among them, make
# way for decap first: the start's decap insertion stopped at its target
# and left 2,083 eight-site filler cells, and the ECO's logic adds to the
# charge a shift cycle switches, for which the decap rule of specification
# section 10.1 asks more decap than the ECO's cells left.
proc refill_rows {} {
  set opened 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_fill_8 sg13g2_fill_4}} {
      odb::dbInst_destroy $inst
      incr opened
    }
  }
  puts "eco: $opened filler cells of four and eight sites make way for decap"
  filler_placement -prefix ECO1_ROW_ [concat [dict keys $::decap_cells] sg13g2_fill_2 sg13g2_fill_1]
  global_connect
  set capacitance 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::decap_cells $master]} {
      set capacitance [expr {$capacitance + [dict get $::decap_cells $master]}]
    }
  }
  puts [format "eco: decap %.1f pF after refill, %d row cells taken out before" \
    $capacitance $::eco_row_cells_removed]
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Nets of the tree under a gate ("gate:NAME") or a clock port
# ("port:NAME") that clock registers. A port's tree stops at clock gates.
proc clock_leaves {root} {
  return [clock_tree $root leaves]
}

proc clock_tree_nets {root} {
  return [clock_tree $root nets]
}

proc clock_tree {root what} {
  set block [ord::get_db_block]
  lassign [split $root :] kind name
  if {$kind eq "gate"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no clock gate $name"
    }
    set start [[$inst findITerm GCLK] getNet]
  } else {
    set start [[$block findBTerm $name] getNet]
  }
  set leaves {}
  set queue [list $start]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
        set clocks_register 1
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
          set output [[$inst findITerm Y] getNet]
        }
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    if {$clocks_register || $what eq "nets"} {
      lappend leaves $net
    }
  }
  return $leaves
}

# ---------------------------------------------------------------------------
# Start cells
# ---------------------------------------------------------------------------

# Counts start cells that moved, changed master or went, apart from the
# decap and filler cells that make room
proc check_start_places {start_insts fatal} {
  set block [ord::get_db_block]
  set moved 0
  set resized 0
  set gone 0
  dict for {name start} $start_insts {
    lassign $start master location
    if {$master in $::eco_row_cells} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr gone
      continue
    }
    if {[$inst getLocation] ne $location} {
      incr moved
      if {$moved <= 5} {
        puts "eco: start cell $name moved"
      }
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
  }
  puts "eco: start cells moved $moved, resized $resized, removed $gone"
  if {$moved > 0 && $fatal} {
    error "eco: $moved start cells moved"
  }
}

# Worst slew at an input pin of the net, over the corners loaded
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
