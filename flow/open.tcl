# ===========================================================================
# open.tcl  Loading and saving of one layout stage
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Reads the SDC and keeps in ::sdc_misses each query that matched nothing,
# since such a constraint only warns
set sdc_misses {}

proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::plain_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::plain_$query ::$query
  }
  if {$status} {
    error $message
  }
}

# ---------------------------------------------------------------------------
# Open a stage
# ---------------------------------------------------------------------------

# From the netlist for the first stage, else from the last database
proc open_stage {input} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  if {$input eq "netlist"} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
      read_lef $lef
    }
    read_verilog $::env(SYNTH_NETLIST)
    link_design $::top_name
  } else {
    read_db $::pnr_dir/$input.odb
  }
  read_constraints $::env(FLOW_SDC)
  source $::rc_script

  # A new floorplan has no tracks yet, so it sets the layers itself
  if {$input ne "netlist"} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
  }
}

# ---------------------------------------------------------------------------
# Line-store SRAMs
# ---------------------------------------------------------------------------

# Each SRAM is named by the strip above it in its instance path, as the
# settings' pattern reads it. Returns strip to instance.
proc strip_srams {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set path [string tolower [$inst getName]]
    if {![regexp $::strip_pattern $path -> row digit]} {
      error "no strip name in the path of SRAM [$inst getName]"
    }
    set tag [string toupper $row$digit]
    if {[dict exists $found $tag]} {
      error "two SRAMs for strip $tag"
    }
    dict set found $tag $inst
  }
  foreach tag {T0 T1 L0 L1 L2} {
    if {![dict exists $found $tag]} {
      error "no SRAM for strip $tag"
    }
  }
  return $found
}

# Box of an instance or the core in microns: x0 y0 x1 y1
proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ---------------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------------

# The clock port that reaches a clock pin, through buffers, inverters and
# clock gates, so that a gated clock belongs to its root; {} for none
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set clock_in [$inst findITerm CLK]
    if {$clock_in ne "NULL"} {
      set net [$clock_in getNet]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# ---------------------------------------------------------------------------
# Save a stage
# ---------------------------------------------------------------------------

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
}
