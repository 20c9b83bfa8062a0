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
# Clock gates that synthesis added
# ---------------------------------------------------------------------------

# Synthesis ties their test enable low. In shift every gate must be open,
# so the test enable goes to the scan enable as on the gates of the RTL.
set opened 0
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
  if {$source eq {} || ![string match *ITerm* $source] ||
      [[[$source getInst] getMaster] getName] ni $tie_cells} {
    error "scan swap: the test enable of clock gate [$inst getName] is driven by logic"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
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
