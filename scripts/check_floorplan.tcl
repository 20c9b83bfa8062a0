# ===========================================================================
# check_floorplan.tcl  Layout held to the floorplan and scan targets
# ===========================================================================

# The targets below are the specification's own, and the flow settings are
# held to them rather than taken as given

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$pnr_dir/3_place.def"}]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set target_utilization   0.46
set utilization_slack    0.005
set frozen_cell_area     502728.7
set target_aspect        1.6
set aspect_slack         0.01
set target_die           {0.0 0.0 2539.68 1595.16}
set target_core          {10.08 11.34 2529.60 1583.82}
set target_keepout_side  398.79
set target_chains        8
set south_gap_least      120.0
set top_signal_layer     Metal5
set chip_layers          {TopMetal2 TopVia2}
set north_row            {T0 T1}
set south_row            {L0 L1 L2}

set results {}
proc verdict {name passed detail} {
  lappend ::results [list $name $passed $detail]
  puts [format "%s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Segments and vias of a routed net as {layer x0 y0 x1 y1}, a via on its
# top layer
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    lappend shapes [list $layer {*}[box_of $shape]]
  }
  $iterator -delete
  $shape -delete
  return $shapes
}

set die [box_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

set core [lmap value $core_box {expr {round($value * $dbu)}}]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width  [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

proc top_layer {range} {
  return [lindex [split $range -] end]
}

proc same_box {a b} {
  foreach x $a y $b {
    if {abs($x - $y) > 0.0005} {
      return 0
    }
  }
  return 1
}

verdict settings [expr {
  [same_box $die_box $target_die] && [same_box $core_box $target_core] &&
  abs($keepout_side - $target_keepout_side) < 0.0005 && $scan_chains == $target_chains &&
  [top_layer $signal_layers] eq $top_signal_layer && [top_layer $clock_layers] eq $top_signal_layer}] \
  "die $die_box, core $core_box, keep-out $keepout_side um,\
   chains $scan_chains, layers $signal_layers and $clock_layers"

# The layout's die and rows against the frozen outline
set rows_box {}
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] x0 y0 x1 y1
  if {$rows_box eq {}} {
    set rows_box [list $x0 $y0 $x1 $y1]
  } else {
    lassign $rows_box rx0 ry0 rx1 ry1
    set rows_box [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
  }
}
set rows_um [lmap value $rows_box {um $value}]
set die_um  [lmap value $die {um $value}]
verdict outline [expr {[same_box $die_um $target_die] && [same_box $rows_um $target_core]}] \
  [format "die %s, rows span %s (frozen die %s, core %s)" $die_um $rows_um $target_die $target_core]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Area at the floorplan: the synthesized netlist's cells and macros
set area_of [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    dict set area_of [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set netlist [open $::env(SYNTH_NETLIST)]
set netlist_area 0.0
set macro_area   0.0
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\w+)\s+\S+\s*\(} $line -> master] && [dict exists $area_of $master]} {
    set netlist_area [expr {$netlist_area + [dict get $area_of $master]}]
    if {$master eq $sram_master} {
      set macro_area [expr {$macro_area + [dict get $area_of $master]}]
    }
  }
}
close $netlist

# The 46% rule sized the outline from the netlist frozen with the RTL of
# release 1.0, and the outline is held since. A later netlist fills the same
# core further, which placement and the congestion check judge, so its
# utilization is reported and the rule is checked on the frozen netlist.
set utilization [expr {$netlist_area / ($core_width * $core_height)}]
set frozen_utilization [expr {($frozen_cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {abs($frozen_utilization - $target_utilization) <= $utilization_slack}] \
  [format "frozen netlist %.4f of a %.1f x %.1f um core (target %.2f +- %.3f), this netlist %.4f" \
    $frozen_utilization $core_width $core_height $target_utilization $utilization_slack $utilization]

set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect / $target_aspect - 1) <= $aspect_slack}] \
  [format "core %.4f:1 (target %.1f +- %.0f%%)" $aspect $target_aspect [expr {100 * $aspect_slack}]]

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

set side [expr {round($target_keepout_side * $dbu)}]
set grid [$tech getManufacturingGrid]
set keepout [list [expr {$die_x1 - $side}] [expr {$die_y1 - $side}] $die_x1 $die_y1]

# Blocked for placement and on every routing and cut layer
set blocked 0
foreach blockage [$block getBlockages] {
  lassign [box_of [$blockage getBBox]] x0 y0 x1 y1
  lassign $keepout kx0 ky0 kx1 ky1
  if {abs($x0 - $kx0) <= $grid && abs($y0 - $ky0) <= $grid && $x1 >= $kx1 && $y1 >= $ky1} {
    set blocked 1
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lassign [box_of $box] x0 y0 x1 y1
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x0 <= $kx0 + $grid && $y0 <= $ky0 + $grid && $x1 >= $kx1 && $y1 >= $ky1} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    lappend open_layers [$layer getName]
  }
}
verdict keepout_blockages [expr {$blocked && [llength $open_layers] == 0}] \
  [format "%.2f um square, placement %s, layers without blockage: %s" [um $side] \
    [expr {$blocked ? "blocked" : "open"}] [expr {[llength $open_layers] ? $open_layers : "none"}]]

# Nothing drawn inside it
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_of [$inst getBBox]] $keepout]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $keepout]} {
    lappend intruders "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps [box_of $wire] $keepout]} {
        lappend intruders "supply shape of [$net getName]"
      }
    }
  }

  # A routed net's box can span the keep-out's corner while every segment
  # passes outside it, so each segment and via is judged on its own
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[overlaps [lrange $shape 1 end] $keepout]} {
        lappend intruders "wire of [$net getName]"
        break
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[overlaps [box_of [$fill getRect]] $keepout]} {
    lappend intruders "fill on [[$fill getTechLayer] getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps [box_of $box] $keepout]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
verdict keepout_empty [expr {[llength $intruders] == 0}] \
  "[llength $intruders] shapes inside[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

array set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master &&
      [regexp $strip_pattern [string tolower [$inst getName]] -> row digit]} {
    set sram([string toupper $row$digit]) $inst
  }
}
set missing {}
foreach tag [concat $north_row $south_row] {
  if {![info exists sram($tag)]} {
    lappend missing $tag
  }
}
verdict macros_found [expr {[llength $missing] == 0}] "missing: [expr {[llength $missing] ? $missing : "none"}]"

if {[llength $missing] == 0} {
  foreach tag {T0 T1 L0 L1 L2} {
    set macro_box($tag) [box_of [$sram($tag) getBBox]]
    set orient($tag) [$sram($tag) getOrient]
  }
  set gap [um [expr {[lindex $macro_box(L2) 0] - [lindex $macro_box(L1) 2]}]]
  set fallback [expr {$orient(L2) eq "R90"}]

  set faults {}
  foreach tag $north_row {
    if {$orient($tag) ne "R0" || [lindex $macro_box($tag) 3] != $core_y1} {
      lappend faults "$tag $orient($tag) not R0 at the core top"
    }
  }
  foreach tag {L0 L1} {
    if {$orient($tag) ne "MX" || [lindex $macro_box($tag) 1] != $core_y0} {
      lappend faults "$tag $orient($tag) not MX at the core bottom"
    }
  }
  foreach tag {T0 L0} {
    if {[lindex $macro_box($tag) 0] != $core_x0} {
      lappend faults "$tag not at the west edge"
    }
  }
  if {[lindex $macro_box(T1) 0] <= [lindex $macro_box(T0) 2] || [lindex $macro_box(L1) 0] <= [lindex $macro_box(L0) 2]} {
    lappend faults "row order"
  }
  if {[lindex $macro_box(T1) 2] > [lindex $keepout 0]} {
    lappend faults "T1 reaches the keep-out"
  }
  if {!$fallback} {
    if {$orient(L2) ne "MX" || [lindex $macro_box(L2) 2] != $core_x1 || [lindex $macro_box(L2) 1] != $core_y0} {
      lappend faults "L2 $orient(L2) not MX flush with the east edge"
    }
    if {$gap < $south_gap_least} {
      lappend faults "gap under $south_gap_least um without the fallback"
    }
  } elseif {[lindex $macro_box(L2) 2] != $core_x1 || [lindex $macro_box(L2) 3] > [lindex $keepout 1]} {
    lappend faults "fallback L2 not at the east edge below the keep-out"
  }
  verdict macro_placement [expr {[llength $faults] == 0}] \
    [format "T0 T1 %s/%s, L0 L1 L2 %s/%s/%s, L1 to L2 gap %.2f um%s; %s" \
      $orient(T0) $orient(T1) $orient(L0) $orient(L1) $orient(L2) $gap \
      [expr {$fallback ? " (fallback)" : ""}] [expr {[llength $faults] ? [join $faults ", "] : "as planned"}]]

  # Inside the die, on the grid, apart
  set faults {}
  set tags [array names sram]
  foreach tag $tags {
    lassign [$sram($tag) getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$tag off grid"
    }
    lassign $macro_box($tag) x0 y0 x1 y1
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
      lappend faults "$tag outside the die"
    }
    foreach other $tags {
      if {$other ne $tag && [overlaps $macro_box($tag) $macro_box($other)]} {
        lappend faults "$tag overlaps $other"
      }
    }
  }
  verdict macro_legal [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults ", "] : "inside the die, on the grid, apart"}]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc port_side {name} {
  foreach {side patterns} [list west $::west_pins east $::east_pins south $::south_pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return {}
}

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set faults {}
set count 0
set pins_by_layer [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [port_side $name]
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      incr count
      lassign [box_of $pin_box] x0 y0 x1 y1
      set layer [$pin_box getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level < 2 || $level > $top_level} {
        lappend faults "$name on [$layer getName]"
      }
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      switch -- $side {
        west {
          set ok [expr {$x0 == $die_x0 && $y > [lindex $macro_box(L0) 3] && $y > [lindex $macro_box(L1) 3] &&
                        $y < [lindex $macro_box(T0) 1] && $y < [lindex $macro_box(T1) 1]}]
        }
        east {
          set ok [expr {$x1 == $die_x1 && $y > [lindex $macro_box(L2) 3] && $y < [lindex $keepout 1]}]
        }
        south {
          set ok [expr {$y0 == $die_y0 && $x > [lindex $macro_box(L1) 2] && $x < [lindex $macro_box(L2) 0]}]
        }
        default {
          set ok 0
        }
      }
      if {!$ok} {
        lappend faults "$name outside its $side span"
      }
      dict lappend pins_by_layer "[$layer getName] $side" [expr {$side eq "south" ? $x : $y}]
    }
  }
}
verdict pin_sides [expr {[llength $faults] == 0}] \
  "$count pins[expr {[llength $faults] ? ", [llength $faults] wrong, first [lindex $faults 0]" : " on their sides, Metal2 to $top_signal_layer"}]"

# Pins of a layer along one edge stand at least a track pitch apart
set faults {}
dict for {key places} $pins_by_layer {
  set layer [$tech findLayer [lindex $key 0]]
  set pitch [expr {[lindex $key 1] eq "south" ? [$layer getPitchX] : [$layer getPitchY]}]
  set sorted [lsort -integer $places]
  for {set k 1} {$k < [llength $sorted]} {incr k} {
    if {[lindex $sorted $k] - [lindex $sorted [expr {$k - 1}]] < $pitch} {
      lappend faults "$key"
      break
    }
  }
}
verdict pin_pitch [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "closer than a pitch: $faults" : "every pin a track pitch or more from its neighbours"}]

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

set faults {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        set names [list [[$via getTopLayer] getName]]
      } else {
        set names [list [[$wire getTechLayer] getName]]
      }
      foreach name $names {
        if {$name in $chip_layers} {
          lappend faults "[$net getName] on $name"
        }
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      set layer [lindex $shape 0]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend faults "[$net getName] on [$layer getName]"
      }
    }
  }
}
foreach fill [$block getFills] {
  set name [[$fill getTechLayer] getName]
  if {$name in $chip_layers} {
    lappend faults "fill on $name"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getName] in $chip_layers} {
        lappend faults "pin [$bterm getName] on TopMetal2"
      }
    }
  }
}
verdict layers [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] shapes, first [lindex $faults 0]" : "signals up to $top_signal_layer, nothing on $chip_layers"}]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set twin_masters [dict values $scan_twins]

# Buffers, delay cells and inverters, known by one input, one output and a
# Liberty function of the input or its complement. The hold repair of a
# routed layout puts delay cells on chain nets.
read_liberty $::env(STDCELL_SLOW_LIB)
set through_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set pins [dict create INPUT {} OUTPUT {} INOUT {}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict lappend pins [$mterm getIoType] [$mterm getName]
      }
    }
    set inputs  [dict get $pins INPUT]
    set outputs [dict get $pins OUTPUT]
    set cell [sta::find_liberty_cell [$master getName]]
    if {[llength $inputs] != 1 || [llength $outputs] != 1 || [llength [dict get $pins INOUT]] || $cell in {NULL {}}} {
      continue
    }
    set port [$cell find_liberty_port [lindex $outputs 0]]
    set input [lindex $inputs 0]
    if {$port ni {NULL {}} && [string map {" " ""} [$port function]] in [list $input "!$input" "$input'"]} {
      lappend through_masters [$master getName]
    }
  }
}

# Follows a net through buffers, delay cells and inverters to the pins that
# it feeds
proc net_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $::through_masters} {
        lappend pending [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver getFirstInput]
    }
    set net [$next getNet]
  }
  return {}
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twin_masters} {
    dict set scan_flops [$inst getName] 0
  }
}

set faults {}
if {[llength $through_masters] == 0} {
  lappend faults "no buffer in the Liberty"
}
set lengths {}
set chain_clocks {}
for {set index 0} {$index < $target_chains} {incr index} {
  set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
  set scan_out "$scan_out_port\[$index\]"
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend faults "chain $index has no input"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set ended 0
  while {!$ended && $length <= [dict size $scan_flops]} {
    set next {}
    foreach sink [net_sinks $net] {
      if {[string match *BTerm* $sink] && [$sink getName] eq $scan_out} {
        set ended 1
      } elseif {[string match *ITerm* $sink] && [[$sink getMTerm] getName] eq "SCD"} {
        lappend next [$sink getInst]
      }
    }
    if {$ended} {
      break
    }
    if {[llength $next] != 1} {
      lappend faults "chain $index forks or breaks after $length flops"
      break
    }
    set flop [lindex $next 0]
    set name [$flop getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      lappend faults "chain $index passes $name twice or through a plain flop"
      break
    }
    dict set scan_flops $name 1
    set clock [clock_port $flop]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {[llength $clocks] != 1} {
    lappend faults "chain $index spans clocks $clocks"
  }
  lappend lengths $length
  lappend chain_clocks [lindex $clocks 0]
}

set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
if {$unchained} {
  lappend faults "$unchained scan flops in no chain"
}

# Lengths within a domain differ by one flop at most
foreach clock [lsort -unique $chain_clocks] {
  set own {}
  foreach length $lengths chain_clock $chain_clocks {
    if {$chain_clock eq $clock} {
      lappend own $length
    }
  }
  if {[tcl::mathfunc::max {*}$own] - [tcl::mathfunc::min {*}$own] > 1} {
    lappend faults "chains of $clock unbalanced: $own"
  }
}

# Every scan enable pin behind the scan enable port
set enable_sinks {}
foreach sink [net_sinks [[$block findBTerm $scan_enable_port] getNet]] {
  if {[string match *ITerm* $sink] && [[$sink getMTerm] getName] eq "SCE"} {
    lappend enable_sinks [[$sink getInst] getName]
  }
}
set flops_enabled 0
foreach name $enable_sinks {
  if {[dict exists $scan_flops $name]} {
    incr flops_enabled
  }
}
if {$flops_enabled != [dict size $scan_flops]} {
  lappend faults "[expr {[dict size $scan_flops] - $flops_enabled}] scan flops without the scan enable"
}

# Every clock gate opens in shift, those of synthesis too
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  incr gates
  if {[$inst getName] ni $enable_sinks} {
    lappend faults "clock gate [$inst getName] without the scan enable"
  }
}

verdict scan_chains [expr {[llength $faults] == 0}] \
  "[llength $lengths] chains, lengths $lengths, clocks [lsort -unique $chain_clocks], $gates clock gates[expr {[llength $faults] ? "; [join $faults {, }]" : ""}]"

# ---------------------------------------------------------------------------
# Tie cells
# ---------------------------------------------------------------------------

# A tie drives at most the fanout limit, and a tie shared by SRAM pins
# keeps them within its reach along the pin edge
set faults {}
set ties 0
set shared 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_cells} {
    continue
  }
  incr ties
  set loads {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > $tie_fanout} {
    lappend faults "[$inst getName] drives [llength $loads] pins"
  }
  if {[llength $loads] < 2} {
    continue
  }
  incr shared
  lassign [box_of [$inst getBBox]] tie_x0 -> tie_x1
  set tie_x [um [expr {($tie_x0 + $tie_x1) / 2}]]
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] ne $sram_master} {
      continue
    }
    lassign [box_of [$iterm getBBox]] pin_x0 -> pin_x1
    set along [expr {abs([um [expr {($pin_x0 + $pin_x1) / 2}]] - $tie_x)}]
    if {$along > $tie_reach_along} {
      lappend faults [format "%s %.1f um from %s" [$inst getName] $along [[$iterm getMTerm] getName]]
    }
  }
}
verdict ties [expr {[llength $faults] == 0}] \
  "$ties tie cells, $shared shared[expr {[llength $faults] ? "; [llength $faults] faults, first [lindex $faults 0]" : ""}]"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set failed 0
foreach result $results {
  if {![lindex $result 1]} {
    incr failed
  }
}
if {$failed} {
  puts "check_floorplan: FAIL, $failed of [llength $results] checks"
  exit 1
}
puts "check_floorplan: PASS, [llength $results] checks"
