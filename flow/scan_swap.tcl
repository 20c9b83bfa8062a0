# ===========================================================================
# scan_swap.tcl  Replacement of every flop by its scan twin
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 2_3_pins

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Synchronizer first stages
# ---------------------------------------------------------------------------

# The driver of a net, looked for behind buffers: an ITerm, a BTerm or {}
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      foreach bterm [$net getBTerms] {
        return $bterm
      }
      return {}
    }
    set inst [$driver getInst]
    set lib_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$lib_cell eq {} || ![get_property $lib_cell is_buffer]} {
      return $driver
    }
    set net [[$inst getFirstInput] getNet]
  }
  return {}
}

# A flop is the first stage of a synchronizer where its data or reset pin
# comes straight from a reset port and its data from no other flop. It
# stays out of the chains, so no chain ends on it.
set reset_ports {}
foreach port $sync_reset_ports {
  lappend reset_ports [$block findBTerm $port]
}

proc is_first_stage {inst} {
  set from_port 0
  set from_flop 0
  foreach pin {D RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [source_of [$iterm getNet]]
    if {$source in $::reset_ports} {
      set from_port 1
    } elseif {$pin eq "D" && $source ne {} && [string match *ITerm* $source]} {
      if {[[$source getInst] findITerm CLK] ne "NULL"} {
        set from_flop 1
      }
    }
  }
  return [expr {$from_port && !$from_flop}]
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

set scan_enable [[$block findBTerm $scan_enable_port] getNet]

set swapped 0
set first_stages {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  if {[is_first_stage $inst]} {
    lappend first_stages [$inst getName]
    continue
  }

  # The twins differ in pins, so the cell is made anew under its name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# ---------------------------------------------------------------------------
# Clock gate test enables
# ---------------------------------------------------------------------------

# The port behind a net through buffers and inverters, with the number of
# inversions on the way, or {} where logic or a tie drives it
proc port_behind {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      foreach bterm [$net getBTerms] {
        return [list $bterm $inversions]
      }
      return {}
    }
    set lib_cell [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]]
    if {$lib_cell eq {}} {
      return {}
    }
    if {[get_property $lib_cell is_inverter]} {
      incr inversions
    } elseif {![get_property $lib_cell is_buffer]} {
      return {}
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return {}
}

# Synthesis ties the test enable of the gates that it adds low, and may
# drive that of the RTL's gates through a pair of inverters. Every gate's
# test enable goes straight to the scan enable net, which the repair then
# buffers with the flops' own, so that every gate is open in shift.
set opened 0
set dropped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set source [source_of $net]
  set behind [port_behind $net]
  set from_enable [expr {[llength $behind] == 2 && [lindex $behind 1] % 2 == 0 &&
                         [lindex $behind 0] eq [$block findBTerm $scan_enable_port]}]
  set from_tie [expr {$source ne {} && [string match *ITerm* $source] &&
                      [[[$source getInst] getMaster] getName] in $tie_cells}]
  if {!$from_enable && !$from_tie} {
    error "scan swap: the test enable of clock gate [$inst getName] is neither the scan enable nor tied"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
  lappend dropped $net
}

# Inverters and ties left without a load go
foreach net [lsort -unique $dropped] {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} {
      break
    }
    set inst [$driver getInst]
    set input [$inst getFirstInput]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set record [open $pnr_dir/scan_swap.rpt w]
puts $record "swapped $swapped"
puts $record "gates_opened $opened"
puts $record "left_out [llength $first_stages]"
foreach name $first_stages {
  puts $record "  $name"
}
close $record

puts "scan swap: $swapped flops, [llength $first_stages] synchronizer first stages left out, $opened clock gates opened by the scan enable"

save_stage 2_4_scan_swap
