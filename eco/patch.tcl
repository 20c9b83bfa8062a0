# ===========================================================================
# patch.tcl  ECO patch, placement, scan and repair on the routed layout
# ===========================================================================

source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] common.tcl]

open_stage eco_0_start built placement
read_signoff_parasitics

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Start cells keep their places: every instance of the start is listed,
# here and for the routing stage
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_file [open $pnr_dir/eco_start_cells.txt w]
puts $start_file [join [dict keys $start_insts] \n]
close $start_file

global_route -start_incremental

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

set touched_nets [dict create]
set new_insts {}
set clock_edits {}
set targets [dict create]
set removed 0

# The edit list gives names as the netlist writes them. The database keeps
# the brackets of a name that is not a bus bit escaped, as it read them from
# the synthesis netlist, so new names are stored the same way, and the DEF,
# the netlist and the parasitics all name them alike.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc inst_named {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc net_named {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $name]]
  }
  return $net
}

proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched_nets [$net getName] 1
  }
}

set edits [open $env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    add_inst {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      lappend new_insts [odb::dbInst_create $block $master [db_name $name]]
    }
    add_net {
      net_named [lindex $fields 1]
    }
    connect {
      lassign $fields - inst_name pin net_name
      set inst [inst_named $inst_name]
      if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
      }
      set iterm [$inst findITerm $pin]
      touch [$iterm getNet]
      set net [net_named $net_name]
      attach $iterm $net
      touch $net
    }
    clock {
      lappend clock_edits [lrange $fields 1 end]
    }
    place {
      dict set targets [lindex $fields 1] [lrange $fields 2 3]
    }
    remove_inst {
      set inst [inst_named [lindex $fields 1]]
      if {$inst eq "NULL"} {
        error "eco: no instance [lindex $fields 1] to remove"
      }
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      remove_instance $inst
      incr removed
    }
    default {
      error "eco: unknown edit '$line'"
    }
  }
}
close $edits
puts "eco: [llength $new_insts] cells added, $removed removed"

# Nets left with no pin at all
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------

# Each new cell goes to the mean of the pins that it shares nets with, all
# pins alike, in rounds, first from the placed cells alone and then with
# the new cells' own places, until the places settle. Nets of more than
# sixteen pins, such as the broadcast wires, are left out of the means,
# since their buffers will follow the cells.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spread_pins 16
set position [dict create]
set neighbours [dict create]
foreach inst $new_insts {
  set peers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $spread_pins} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend peers $other
      }
    }
  }
  dict set neighbours $inst $peers
}

proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::position $inst]} {
    return [dict get $::position $inst]
  }
  if {[dict exists $::neighbours $inst]} {
    return {}
  }
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  return [inst_center $inst]
}

# The patch gives most cells a target by the start cells that they serve.
# The target anchors a cell, and its nets pull it the rest of the way, so
# that the cells of one unit spread along the pins that they serve.
set target_weight 0.3
foreach inst $new_insts {
  if {[dict exists $targets [$inst getName]]} {
    lassign [dict get $targets [$inst getName]] x y
    dict set position $inst [list [expr {$x * $dbu}] [expr {$y * $dbu}]]
  }
}

for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach peer [dict get $neighbours $inst] {
      set place [pin_place $peer]
      if {$place ne {}} {
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
    set name [$inst getName]
    if {[llength $xs] > 0} {
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      if {[dict exists $targets $name]} {
        lassign [dict get $targets $name] tx ty
        set x [expr {$target_weight * $tx * $dbu + (1 - $target_weight) * $x}]
        set y [expr {$target_weight * $ty * $dbu + (1 - $target_weight) * $y}]
      }
      dict set next $inst [list $x $y]
    } elseif {[dict exists $position $inst]} {
      dict set next $inst [dict get $position $inst]
    }
  }
  set position $next
}

foreach inst $new_insts {
  if {![dict exists $position $inst]} {
    error "eco: no placed neighbour for [$inst getName]"
  }
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

place_in_rows $new_insts
legalize_new
check_start_places $start_insts 0

# ---------------------------------------------------------------------------
# Clock of the new registers
# ---------------------------------------------------------------------------

proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest {inst candidates} {
  set best {}
  set best_distance {}
  foreach candidate $candidates {
    if {$candidate eq $inst} {
      continue
    }
    set d [distance $inst $candidate]
    if {$best eq {} || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A register takes the nearest leaf of its gate, or of the free clock tree
# for a register without a gate, that is within reach and keeps a place free
set clock_reach [expr {60.0 * $dbu}]
set unclocked [dict create]

foreach edit $clock_edits {
  lassign $edit name pin root
  set register [inst_named $name]
  set best {}
  set best_distance {}
  foreach leaf [clock_leaves $root] {
    if {[load_count $leaf] >= $clock_fanout - 1} {
      continue
    }
    set d [distance $register [[net_driver $leaf] getInst]]
    if {$d <= $clock_reach && ($best eq {} || $d < $best_distance)} {
      set best $leaf
      set best_distance $d
    }
  }
  if {$best eq {}} {
    dict lappend unclocked $root $register
    continue
  }
  attach [$register findITerm $pin] $best
  touch $best
  puts [format "eco: %s clocked from %s, %.1f um from its buffer" $name [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Registers that find no such leaf take a copy of the cell that drives
# their nearest leaf, the clock gate or buffer, on the same inputs, and sit
# in a cluster with it beside that cell, so that the tree above them is a
# replica of the leaf's own. A buffer of their own beside the gate had put
# them 0.6 ns late at the slow corner, and copies at the registers' loads
# hung long stubs on the tree above, which made whole subtrees late. A
# copy takes at most the loads of the net that it copies. Where the net
# that a copy takes is full, or driven by a clock gate, whose weak output
# slowed its whole tree when it took copies, the driver of that net is
# copied in turn beside the original, and shared while it has room.
# Registers of the free tree take its nearest leaf with room and move to
# it.
proc clock_pin {inst pins} {
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has none of the clock pins $pins"
}

set tree_copies [dict create clock {} scan_enable {}]
set copy_original [dict create]
set copy_limit  [dict create]
set feed_copies [dict create]
set free_leaves [dict create]
foreach net [clock_leaves port:clk] {
  dict set free_leaves [$net getName] $net
}

proc gate_driven {net} {
  set driver [net_driver $net]
  return [expr {$driver ne {} && [[[$driver getInst] getMaster] getName] eq $::clock_gate_cell}]
}

# A start net of the clock tree takes a copy only where it feeds buffers
# alone. A copy on a net that clocks gates or registers made them late:
# one more load on a leaf took 0.125 ns from a compare unit's registers.
proc has_room {net kind} {
  if {[dict exists $::copy_limit [$net getName]]} {
    return [expr {[load_count $net] < [dict get $::copy_limit [$net getName]]}]
  }
  if {[gate_driven $net]} {
    return 0
  }
  if {$kind eq "clock"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return [expr {[load_count $net] < $::clock_fanout}]
}

proc point_distance {inst point} {
  lassign [inst_center $inst] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# The free leaf with room nearest to a point
proc nearest_free_leaf {point} {
  set best {}
  set best_distance {}
  dict for {name net} $::free_leaves {
    if {[gate_driven $net] || [load_count $net] >= $::clock_fanout - 1} {
      continue
    }
    set d [point_distance [[net_driver $net] getInst] $point]
    if {$best eq {} || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq {}} {
    error "eco: no leaf of the free clock tree has room"
  }
  return $best
}

proc copy_tree_driver {driver kind near} {
  set name [format "eco1_%s_copy_%d" $kind [expr {[llength [dict get $::tree_copies $kind]] + 1}]]
  set copy [odb::dbInst_create $::block [$driver getMaster] $name]
  dict lappend ::tree_copies $kind $copy
  dict set ::copy_original $copy $driver
  lappend ::new_insts $copy
  if {$near eq {}} {
    $copy setLocation {*}[$driver getLocation]
  } else {
    $copy setLocation {*}$near
  }
  $copy setPlacementStatus PLACED
  set tree_input [clock_pin $driver {CLK A}]
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    if {$iterm eq $tree_input} {
      set net [tree_feed $net $kind]
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      set net [tree_feed $net scan_enable]
    }
    attach [$copy findITerm [[$iterm getMTerm] getName]] $net
    touch $net
  }
  set original [[clock_pin $driver {GCLK X Y}] getNet]
  set output [odb::dbNet_create $::block ${name}_net]
  if {$kind eq "clock"} {
    $output setSigType CLOCK
  }
  attach [clock_pin $copy {GCLK X Y}] $output
  touch $output
  dict set ::copy_limit [$output getName] \
    [expr {min([load_count $original], $kind eq "clock" ? $::clock_fanout : $::scan_enable_fanout)}]
  return $copy
}

proc tree_feed {net kind} {
  if {[has_room $net $kind]} {
    return $net
  }
  if {[dict exists $::feed_copies [$net getName]]} {
    foreach copy_net [dict get $::feed_copies [$net getName]] {
      if {[has_room $copy_net $kind]} {
        return $copy_net
      }
    }
  }
  set driver [net_driver $net]
  if {$driver eq {}} {
    error "eco: net [$net getName] has no room and no driver to copy"
  }
  set copy [copy_tree_driver [$driver getInst] $kind {}]
  set output [[clock_pin $copy {GCLK X Y}] getNet]
  dict lappend ::feed_copies [$net getName] $output
  puts "eco: [$copy getName] copies [[$driver getInst] getName] to feed from [$net getName]"
  return $output
}

# The nearest point with free row room for a cluster of the given width
# within three rows and 25 um either way
set row_height [expr {[[[lindex [$block getRows] 0] getBBox] yMax] - [[[lindex [$block getRows] 0] getBBox] yMin]}]

proc free_spot {point width} {
  set rows [row_spans]
  set ys [lsort -integer [dict keys $rows]]
  set half [expr {25 * $::dbu}]
  set step [expr {5 * $::dbu}]
  lassign $point ax ay
  for {set ring 0} {$ring <= 40} {incr ring} {
    set best {}
    set best_distance {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} {
          continue
        }
        set cx [expr {$ax + $i * $step}]
        set cy [expr {$ay + $j * $step}]
        set room 0
        foreach y $ys {
          if {abs($y + $::row_height / 2 - $cy) > 3 * $::row_height} {
            continue
          }
          foreach span [dict get $rows $y] {
            lassign $span x0 x1
            set overlap [expr {min($x1, $cx + $half) - max($x0, $cx - $half)}]
            if {$overlap > 0} {
              incr room $overlap
            }
          }
        }
        if {$room >= 1.2 * $width} {
          set d [expr {abs($i) + abs($j)}]
          if {$best eq {} || $d < $best_distance} {
            set best [list $cx $cy]
            set best_distance $d
          }
        }
      }
    }
    if {$best ne {}} {
      return [list [expr {int([lindex $best 0])}] [expr {int([lindex $best 1])}]]
    }
  }
  error "eco: no room for a clock cluster near [expr {$ax / $::dbu}] [expr {$ay / $::dbu}]"
}

set moved_registers {}
set clustered {}
dict for {root registers} $unclocked {
  if {$root eq "port:clk"} {
    foreach register $registers {
      set leaf [nearest_free_leaf [inst_center $register]]
      attach [$register findITerm CLK] $leaf
      touch $leaf
      set spot [free_spot [inst_center [[net_driver $leaf] getInst]] [[$register getMaster] getWidth]]
      $register setLocation {*}$spot
      place_in_rows [list $register]
      lappend moved_registers $register
      puts [format "eco: %s clocked from %s, moved to %.1f um from its buffer" [$register getName] [$leaf getName] \
        [expr {double([distance $register [[net_driver $leaf] getInst]]) / $dbu}]]
    }
    continue
  }
  set leaves [clock_leaves $root]
  set by_driver [dict create]
  foreach register $registers {
    set best {}
    set best_distance {}
    foreach leaf $leaves {
      set driver [[net_driver $leaf] getInst]
      set d [distance $register $driver]
      if {$best eq {} || $d < $best_distance} {
        set best $driver
        set best_distance $d
      }
    }
    dict lappend by_driver [$best getName] $register
  }
  dict for {driver_name group} $by_driver {
    set driver [$block findInst $driver_name]
    set limit [expr {min([load_count [[clock_pin $driver {GCLK X Y}] getNet]], $clock_fanout)}]
    set parts [expr {([llength $group] + $limit - 1) / $limit}]
    set size [expr {([llength $group] + $parts - 1) / $parts}]
    for {set first 0} {$first < [llength $group]} {incr first $size} {
      set part [lrange $group $first [expr {$first + $size - 1}]]
      set width [[$driver getMaster] getWidth]
      foreach register $part {
        incr width [[$register getMaster] getWidth]
      }
      set spot [free_spot [inst_center $driver] $width]
      set copy [copy_tree_driver $driver clock $spot]
      set output [[clock_pin $copy {GCLK X Y}] getNet]
      foreach register $part {
        attach [$register findITerm CLK] $output
        $register setLocation {*}$spot
      }
      place_in_rows [concat [list $copy] $part]
      lappend clustered $copy
      lappend moved_registers {*}$part
      puts [format "eco: %s copies %s for %d registers, %.1f um from it" \
        [$copy getName] $driver_name [llength $part] [expr {double([distance $copy $driver]) / $dbu}]]
    }
  }
}
set clock_copies [dict get $tree_copies clock]
puts "eco: [llength $clock_copies] clock gate and buffer copies added, [llength $moved_registers] registers moved to them"
set feeders {}
foreach copy $clock_copies {
  if {$copy ni $clustered} {
    lappend feeders $copy
  }
}
if {[llength $feeders] > 0} {
  place_in_rows $feeders
}
legalize_new
check_start_places $start_insts 0

# ---------------------------------------------------------------------------
# Scan and scan enable of the new registers
# ---------------------------------------------------------------------------

# A new register goes into the shortest clk chain, ahead of that chain's
# flop nearest to it, whose scan input it takes over, so that the chains of
# one clock stay within one flop of each other
set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst findITerm SCD] ne "NULL" &&
      [clock_root [$inst findITerm CLK]] eq "clk"} {
    lappend scan_flops $inst
  }
}

# Flops of each chain, traced back from its output through buffers,
# delay cells and inverters
set chain_of [dict create]
set chain_flops [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm "$scan_out_port\[$index\]"] getNet]
  set flops {}
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
      dict set chain_of $inst $index
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set chain_flops $index $flops
}
set clk_chains {}
dict for {index flops} $chain_flops {
  if {[llength $flops] > 0 && [clock_root [[lindex $flops 0] findITerm CLK]] eq "clk"} {
    lappend clk_chains $index
  }
}

set new_registers {}
foreach edit $clock_edits {
  lappend new_registers [inst_named [lindex $edit 0]]
}

foreach register $new_registers {
  set shortest {}
  foreach index $clk_chains {
    if {$shortest eq {} || [llength [dict get $chain_flops $index]] < [llength [dict get $chain_flops $shortest]]} {
      set shortest $index
    }
  }
  set next [nearest $register [dict get $chain_flops $shortest]]
  dict lappend chain_flops $shortest $register
  set chain_net [[$next findITerm SCD] getNet]
  touch $chain_net
  attach [$register findITerm SCD] $chain_net
  set q_net [[$register findITerm Q] getNet]
  attach [$next findITerm SCD] $q_net
  touch $q_net
  lappend scan_flops $register

  # The scan enable of the nearest flop whose enable net has room. The patch
  # takes the scan enable for its logic too, and where no net has room the
  # driver of the nearest is copied.
  set enable_net {}
  set candidates $scan_flops
  while {$enable_net eq {} && [llength $candidates] > 0} {
    set flop [nearest $register $candidates]
    if {$flop eq {}} {
      break
    }
    set net [[$flop findITerm SCE] getNet]
    if {$net ne "NULL" && [load_count $net] < $scan_enable_fanout} {
      set enable_net $net
    }
    set candidates [lsearch -all -inline -not -exact $candidates $flop]
  }
  if {$enable_net eq {}} {
    set flop [nearest $register [lrange $scan_flops 0 end-1]]
    set enable_net [tree_feed [[$flop findITerm SCE] getNet] scan_enable]
  }
  attach [$register findITerm SCE] $enable_net
  touch $enable_net
}

set lengths {}
foreach index $clk_chains {
  lappend lengths [llength [dict get $chain_flops $index]]
}
puts "eco: clk chain lengths after stitching: $lengths"
set enable_copies [dict get $tree_copies scan_enable]
puts "eco: [llength $enable_copies] scan enable buffer copies added"
if {[llength $enable_copies] > 0} {
  place_in_rows $enable_copies
}
legalize_new
check_start_places $start_insts 0

save_stage eco_1_patch

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The repair keeps setup slack in hand for the wires and the metal fill to
# come
set setup_margin $eco_setup_margin

# The start's nets keep the sign-off's parasitics; the new and changed ones
# are estimated from the placement
estimate_parasitics -placement
read_signoff_parasitics $touched_nets

unset_case_analysis [get_ports $scan_enable_port]

# ---------------------------------------------------------------------------
# Balance of the clock copies
# ---------------------------------------------------------------------------

# A copy drives one to four loads where its original drives up to eight,
# so with the original's drive strength its registers came up to 0.26 ns
# ahead of the original's at the slow corner (trial T15), which broke the
# clock skew, and its input loaded the tree above with a large buffer's
# pin. Each buffer copy, from the root down, takes the buffer size whose
# registers' mean clock arrival lies nearest to that of its original's
# registers, with every load's slew within copy_slew_limit at the slow
# corner. Clock gate copies keep their only size. A copy whose registers
# stay more than copy_early_limit ahead gets a buffer in front of it,
# sized in the same way, unless a copy above it already got one. The
# arrivals are those of the placement's wire estimate, which with slews
# up to 0.18 ns chose one-fold buffers on wires of up to 530 um and put
# the registers 0.10 to 0.13 ns later on the routed wires than estimated
# (trial T16); with sharp slews the estimate holds better.
set copy_slew_limit  0.12
set copy_early_limit 0.06
set copy_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc output_net_of {inst} {
  return [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]]
}

# Clock pins of registers and macros below a net of the tree
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $current -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|inv)_} $master] || $master eq $::clock_gate_cell} {
        if {$master eq $::clock_gate_cell && [get_property $pin lib_pin_name] ne "CLK"} {
          continue
        }
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e10} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [expr {$sum / $count}]
}

# Cells under balance, each with the original whose registers set its
# target: the copies, and the buffers put in front of them
set balance_original [dict create]
foreach copy [dict get $tree_copies clock] {
  dict set balance_original $copy [dict get $copy_original $copy]
}

# The cells under balance above a cell, nearest first
proc balance_ancestors {inst} {
  set above {}
  while {1} {
    set driver [net_driver [[clock_pin $inst {CLK A}] getNet]]
    if {$driver eq {} || ![dict exists $::balance_original [$driver getInst]]} {
      return $above
    }
    set inst [$driver getInst]
    lappend above $inst
  }
}

proc balance_order {} {
  set ordered {}
  dict for {inst original} $::balance_original {
    lappend ordered [list [llength [balance_ancestors $inst]] $inst]
  }
  set insts {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend insts [lindex $item 1]
  }
  return $insts
}

# Registers' mean arrival below a cell less that below its original
proc balance_error {inst} {
  set target [mean_arrival [tree_sinks [output_net_of [dict get $::balance_original $inst]]]]
  set arrival [mean_arrival [tree_sinks [output_net_of $inst]]]
  if {$target eq {} || $arrival eq {}} {
    return {}
  }
  return [expr {$arrival - $target}]
}

set balance_grown {}

proc size_for_balance {inst round} {
  set start_master [[$inst getMaster] getName]
  if {$start_master ni $::copy_sizes} {
    return
  }
  set output [output_net_of $inst]
  set best {}
  set best_cost {}
  set best_error {}
  foreach size $::copy_sizes {
    replace_cell [$inst getName] $size
    set error [balance_error $inst]
    if {$error eq {} || [worst_load_slew $output] > $::copy_slew_limit} {
      continue
    }
    if {$best eq {} || abs($error) < $best_cost - 0.002} {
      set best $size
      set best_cost [expr {abs($error)}]
      set best_error $error
    }
  }
  if {$best eq {}} {
    set best $start_master
  }
  replace_cell [$inst getName] $best
  if {[[$inst getMaster] getWidth] > [[$::db findMaster $start_master] getWidth]} {
    lappend ::balance_grown $inst
  }
  puts [format "eco: balance %d %s (for %s) %s to %s, registers' mean clock %s ns from the original's" \
    $round [$inst getName] [[dict get $::balance_original $inst] getName] $start_master $best \
    [expr {$best_error eq {} ? "-" : [format %+.3f $best_error]}]]
}

foreach inst [balance_order] {
  size_for_balance $inst 1
}

# A buffer in front of the topmost copy of each branch that stays early
set delays {}
foreach inst [balance_order] {
  set error [balance_error $inst]
  if {$error eq {} || $error >= -$copy_early_limit} {
    continue
  }
  set delayed_above 0
  foreach above [balance_ancestors $inst] {
    if {$above in $delays} {
      set delayed_above 1
    }
  }
  if {$delayed_above} {
    continue
  }
  set name [format "eco1_clock_delay_%d" [expr {[llength $delays] + 1}]]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] $name]
  lappend new_insts $buffer
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set input [clock_pin $inst {CLK A}]
  set feed [$input getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  attach [$buffer findITerm A] $feed
  attach [$buffer findITerm X] $net
  attach $input $net
  touch $feed
  touch $net
  dict set balance_original $buffer [dict get $balance_original $inst]
  lappend delays $buffer
  puts [format "eco: %s put in front of %s, whose registers' mean clock is %+.3f ns from the original's" \
    $name [$inst getName] $error]
}
puts "eco: [llength $delays] clock delay buffers added"
if {[llength $delays] > 0} {
  place_in_rows $delays
  legalize_new
  estimate_parasitics -placement
  read_signoff_parasitics $touched_nets
}

foreach round {2 3} {
  foreach inst [balance_order] {
    size_for_balance $inst $round
  }
}
set balance_grown [lsort -unique $balance_grown]
if {[llength $balance_grown] > 0} {
  place_in_rows $balance_grown
}
legalize_new
check_start_places $start_insts 0
dict for {inst original} $balance_original {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
estimate_parasitics -placement
read_signoff_parasitics $touched_nets

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The repair sizes and buffers only the new cells and nets' loads: every
# start cell is held as it is, and locked in its place, so that none moves
proc hold_start {} {
  set ::held {}
  set ::locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend ::held $inst
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::locked $inst
      }
    }
  }
}

proc release_start {} {
  foreach inst $::held {
    $inst setDoNotTouch 0
  }
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
}

hold_start

repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_placement_hold_margin -setup_margin $setup_margin -max_buffer_percent 5

release_start

set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend repaired $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
}
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts "eco: repair added or resized [llength $repaired] cells"
check_start_places $start_insts 0

place_in_rows $repaired
legalize_new
check_start_places $start_insts 0

# The cells that the repair added moved into the rows, so the repair runs
# once more on their places
hold_start
estimate_parasitics -placement
read_signoff_parasitics $touched_nets
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_placement_hold_margin -setup_margin $setup_margin -max_buffer_percent 5
release_start
set again {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend again $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
puts "eco: second repair added or resized [llength $again] cells"
place_in_rows $again
legalize_new
check_start_places $start_insts 0
refill_rows

# ---------------------------------------------------------------------------
# Start clock nets of small slew margin
# ---------------------------------------------------------------------------

# The ECO's wires run beside start clock nets where its cells crowd, and
# their coupling raised the wire capacitance of the net from u_lead2's
# compare gate to its seven registers from 13.1 to 18.2 fF, whose slew
# then broke the clock slew limit (160.6 ps at the typical corner, trial
# T16). Each start clock net whose load slew at the slow corner is above
# clock_ndr_slew on the sign-off's parasitics of the start takes the clock
# tree's non-default rule, with its wider spacing, and is routed again.
set clock_ndr_slew 0.20
set tree_rule {}
foreach rule [$block getNonDefaultRules] {
  set tree_rule $rule
}
if {$tree_rule eq {}} {
  error "eco: the start has no non-default rule of the clock tree"
}
set ruled {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq {} || ![dict exists $start_insts [[$driver getInst] getName]]} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] == 0} {
    continue
  }
  set slew [worst_load_slew $sta_net]
  if {$slew > $clock_ndr_slew} {
    $net setNonDefaultRule $tree_rule
    touch $net
    lappend ruled [format "%s (%.3f ns)" [$net getName] $slew]
  }
}
puts "eco: [llength $ruled] start clock nets take the rule [$tree_rule getName]: [join $ruled {, }]"

# ---------------------------------------------------------------------------
# Incremental global route
# ---------------------------------------------------------------------------

# Every net whose pins changed or moved loses its wires and is routed again
set rerouted 0
dict for {name -} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"

global_route -end_incremental -congestion_report_file $pnr_dir/eco_2_congestion.rpt

check_start_places $start_insts 1
report_stage_timing $pnr_dir/eco_2_repair.rpt

set touched_file [open $pnr_dir/eco_2_nets.txt w]
puts $touched_file [join [dict keys $touched_nets] \n]
close $touched_file

save_stage eco_2_repair
