# ===========================================================================
# scan_stitch.tcl  Scan chains by clock domain and location
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 3_1_global_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Scan flops and their clock domains
# ---------------------------------------------------------------------------

set twin_masters [dict values $scan_twins]

set flops_by_root [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twin_masters} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq {}} {
    error "scan stitch: no clock port reaches [$inst getName]"
  }
  dict lappend flops_by_root $root $inst
}

# ---------------------------------------------------------------------------
# Chains for each domain
# ---------------------------------------------------------------------------

# Each domain gets one chain, and every further chain goes to the domain
# whose chains are longest, which keeps the longest chain as short as the
# domains allow
set roots [lsort [dict keys $flops_by_root]]
if {[llength $roots] > $scan_chains} {
  error "scan stitch: [llength $roots] clock domains for $scan_chains chains"
}
set total 0
foreach root $roots {
  dict set chain_count $root 1
  incr total [llength [dict get $flops_by_root $root]]
}
for {set spare [expr {$scan_chains - [llength $roots]}]} {$spare > 0} {incr spare -1} {
  set longest {}
  set longest_length 0
  foreach root $roots {
    set length [expr {double([llength [dict get $flops_by_root $root]]) / [dict get $chain_count $root]}]
    if {$length > $longest_length} {
      set longest $root
      set longest_length $length
    }
  }
  dict incr chain_count $longest
}

# Order along a snake of horizontal bands, so that a chain's neighbours
# lie close together, then cut the snake into chains of equal length
proc snake_order {flops band} {
  set span [expr {[[[ord::get_db_block] getDieArea] xMax] + 1}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? $span - $x : $x}]
    lappend keyed [list [expr {wide($row) * $span + $along}] $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend result [lindex $item 1]
  }
  return $result
}

set band [expr {round($scan_band * $dbu)}]
set chains {}
foreach root $roots {
  set ordered [snake_order [dict get $flops_by_root $root] $band]
  set count [dict get $chain_count $root]
  set length [llength $ordered]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $length / $count}]
    set last  [expr {($k + 1) * $length / $count - 1}]
    lappend chains [list $root [lrange $ordered $first $last]]
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set record [open $pnr_dir/scan_chains.rpt w]
puts $record [format "%-6s %-10s %8s  %s" chain clock flops "first, last"]

set index 0
foreach chain $chains {
  lassign $chain root flops

  # Port to the head of the chain
  set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $scan_in connect $in_net
  }
  [[lindex $flops 0] findITerm SCD] connect $in_net

  # Flop to flop
  for {set k 1} {$k < [llength $flops]} {incr k} {
    set from [lindex $flops [expr {$k - 1}]]
    [[lindex $flops $k] findITerm SCD] connect [output_net $from Q]
  }

  # The last flop takes over the scan output from its tie cell
  set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect [output_net [lindex $flops end] Q]
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set readers 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
    }
  }

  puts $record [format "%-6d %-10s %8d  %s, %s" $index $root [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $record

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

# The pins behind the scan enable port, through the buffers and inverters
# that placement put in, which are taken out. Pins behind an odd number of
# inverters read the enable inverted and get a tree of their own.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enable_pins {0 {} 1 {}}
set old_cells {}
set pending [list $enable_net 0]
while {[llength $pending] > 0} {
  lassign $pending net parity
  set pending [lrange $pending 2 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master_name -> kind]} {
      lappend old_cells $inst
      lappend pending [[$inst getFirstOutput] getNet] [expr {$kind eq "inv" ? 1 - $parity : $parity}]
    } else {
      dict lappend enable_pins $parity $iterm
    }
  }
}
foreach inst $old_cells {
  set out_net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Splits the pins into parts along the longer side of their box, the
# counts of pins in proportion to the parts
proc split_pins {pins parts} {
  if {$parts == 1 || [llength $pins] < 2} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [$pin getAvgXY] $axis] $pin]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set left_parts [expr {$parts / 2}]
  set left [expr {round(double([llength $sorted]) * $left_parts / $parts)}]
  return [concat [split_pins [lrange $sorted 0 [expr {$left - 1}]] $left_parts] \
                 [split_pins [lrange $sorted $left end] [expr {$parts - $left_parts}]]]
}

# Drives the pins from a net through as few levels of buffers as the
# fanout allows: each buffer takes an equal share of the pins, placed at
# their centre. The tree's nets are held from later repair, which would
# otherwise string buffers along them.
set tree_buffers 0
set tree_nets {}
proc fan_out {net pins} {
  set count [llength $pins]
  if {$count <= $::scan_enable_fanout} {
    foreach pin $pins {
      $pin connect $net
    }
    return
  }
  set reach $::scan_enable_fanout
  while {$reach * $::scan_enable_fanout < $count} {
    set reach [expr {$reach * $::scan_enable_fanout}]
  }
  set parts [expr {min($::scan_enable_fanout, ($count + $reach - 1) / $reach)}]

  set block [ord::get_db_block]
  foreach group [split_pins $pins $parts] {
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set cell [expr {[llength $group] > $::scan_enable_fanout ? $::scan_enable_trunk : $::scan_enable_leaf}]
    set name "scan_enable_tree_$::tree_buffers"
    incr ::tree_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer getFirstInput] connect $net
    set out_net [odb::dbNet_create $block "${name}_out"]
    lappend ::tree_nets $out_net
    [$buffer getFirstOutput] connect $out_net
    fan_out $out_net $group
  }
}

dict for {parity pins} $enable_pins {
  foreach pin $pins {
    $pin disconnect
  }
}
fan_out $enable_net [dict get $enable_pins 0]
if {[llength [dict get $enable_pins 1]] > 0} {
  set inverter [odb::dbInst_create $block [$db findMaster $scan_enable_inverter] scan_enable_inverter]
  lassign [[$block findBTerm $scan_enable_port] getFirstPinLocation] found port_x port_y
  $inverter setLocation $port_x $port_y
  $inverter setPlacementStatus PLACED
  [$inverter getFirstInput] connect $enable_net
  set inverted_net [odb::dbNet_create $block scan_enable_inverted]
  [$inverter getFirstOutput] connect $inverted_net
  fan_out $inverted_net [dict get $enable_pins 1]
}

foreach net [concat [list $enable_net] $tree_nets] {
  $net setDoNotTouch 1
}

puts "scan stitch: [llength $chains] chains over $total flops,\
  scan enable tree of $tree_buffers buffers for\
  [llength [dict get $enable_pins 0]] pins and [llength [dict get $enable_pins 1]] inverted"

save_stage 3_2_scan_stitch
