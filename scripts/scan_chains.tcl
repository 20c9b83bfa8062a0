# ===========================================================================
# scan_chains.tcl  Scan chain description of a layout, for pattern generation
# ===========================================================================

# The router writes no scan description, and the chains are stitched by the
# flow's own database script. The format is given in the integration notes,
# section 5.2.

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout $::env(SCAN_LAYOUT)
set output $::env(SCAN_CHAINS_FILE)

if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $layout
}

set block [ord::get_db_block]
set twin_masters [lsort -unique [dict values $scan_twins]]

# ---------------------------------------------------------------------------
# Names and nets
# ---------------------------------------------------------------------------

# Name of an instance as the Verilog netlist writes it
proc verilog_name {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain]} {
    return $plain
  }
  return "\\$plain"
}

# Output pin of the cell that drives a net, or {}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return {}
}

# Clock port and edge of a flop's clock pin, through buffers, inverters and
# clock gates (whose CLK pin passes the edge unchanged)
proc clock_of {iterm} {
  set net [$iterm getNet]
  set parity 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set port [input_port $net]
    if {$port ne {}} {
      return [list $port [expr {$parity ? "falling" : "rising"}]]
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set clock_in [$inst findITerm CLK]
    if {$clock_in ne "NULL"} {
      set net [$clock_in getNet]
      continue
    }
    if {[regexp {^sg13g2_inv_} $master]} {
      set parity [expr {1 - $parity}]
    } elseif {![regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# ---------------------------------------------------------------------------
# Chains, from each output back to its input
# ---------------------------------------------------------------------------

set chains {}
set faults {}
set on_chains 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set in_port  "$scan_in_port\[$index\]"
  set out_port "$scan_out_port\[$index\]"
  set bterm [$block findBTerm $out_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "chain $index: no net on $out_port"
    continue
  }
  set net [$bterm getNet]
  # Cells from the output back, each with the inversion after its Q
  set cells {}
  set parity 0
  set fault {}
  set seen [dict create]
  while {[input_port $net] ne $in_port} {
    if {[dict exists $seen [$net getName]]} {
      set fault "loop at [$net getName]"
      break
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq {}} {
      set fault "[$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $twin_masters} {
      lappend cells [list $inst $parity]
      set parity 0
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} $master]} {
      if {[string match sg13g2_inv_* $master]} {
        set parity [expr {1 - $parity}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      set fault "[$net getName] comes from $master [$inst getName]"
      break
    }
    if {$net eq "NULL"} {
      set fault "SCD or input of [$inst getName] is unconnected"
      break
    }
  }
  if {$fault eq {} && [llength $cells] == 0} {
    set fault "$in_port reaches $out_port through no flop"
  }
  if {$fault ne {}} {
    lappend faults "chain $index broken after [llength $cells] flops from the output: $fault"
    continue
  }

  # From the input on: the inversion ahead of each cell is the one after
  # the cell before it, and the last one counted lies ahead of the first
  set ordered [lreverse $cells]
  set out_inversion [lindex $cells 0 1]
  set before $parity
  set records {}
  set total $parity
  set clock {}
  foreach item $ordered {
    lassign $item inst after
    set cell_clock [clock_of [$inst findITerm CLK]]
    if {$cell_clock eq {}} {
      lappend faults "chain $index: no clock port reaches [$inst getName]"
    } elseif {$clock eq {}} {
      set clock $cell_clock
    } elseif {$cell_clock ne $clock} {
      lappend faults "chain $index: [$inst getName] is clocked by $cell_clock, the chain by $clock"
    }
    lappend records [list $before [verilog_name [$inst getName]] [[$inst getMaster] getName]]
    set before $after
    set total [expr {$total ^ $after}]
  }
  incr on_chains [llength $records]
  lappend chains [list $index $in_port $out_port $clock $total $records $out_inversion]
}

# Every scan flop lies on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twin_masters} {
    incr scan_flops
  }
}
if {[llength $faults] == 0 && $scan_flops != $on_chains} {
  lappend faults "[expr {$scan_flops - $on_chains}] of $scan_flops scan flops lie on no chain"
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "scan_chains: FAIL $fault"
  }
  exit 1
}

# ---------------------------------------------------------------------------
# File
# ---------------------------------------------------------------------------

set file [open $output.tmp w]
puts $file "# $top_name scan chains, traced from [file tail $layout] by scripts/scan_chains.tcl"
puts $file "# Format: scripts/scan_chains.tcl; POSITION 1 is nearest scan_in, names as in the final netlist"
puts $file "design    $top_name"
puts $file "chains    $scan_chains"
puts $file "scan_cell $twin_masters"
puts $file "mode      shift   $test_mode_port 1 $scan_enable_port 1"
puts $file "mode      capture $test_mode_port 1 $scan_enable_port 0"
foreach chain $chains {
  lassign $chain index in_port out_port clock total records out_inversion
  puts $file ""
  puts $file "chain     $index"
  puts $file "  scan_in   $in_port"
  puts $file "  scan_out  $out_port"
  puts $file "  clock     $clock"
  puts $file "  length    [llength $records]"
  puts $file "  inverted  $total"
  puts $file "  # cell POSITION INVERSION INSTANCE MASTER"
  set position 0
  foreach record $records {
    incr position
    lassign $record inversion name master
    puts $file "  cell $position $inversion $name $master"
  }
  puts $file "  out       $out_inversion"
  puts $file "end"
}
close $file
file rename -force $output.tmp $output

foreach chain $chains {
  lassign $chain index in_port out_port clock total records
  puts [format "scan_chains: chain %d %-11s -> %-12s %-7s %-7s %4d flops, inverted %d" \
    $index $in_port $out_port {*}$clock [llength $records] $total]
}
puts "scan_chains: $on_chains scan flops on [llength $chains] chains, written to [file tail $output]"
