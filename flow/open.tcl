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

# From the netlist for the first stage, else from the last database. Once
# the clock tree stands, a stage loads both corners, estimates the wires
# first and then reads the SDC with the tree built, because the port
# budgets refer to the mean clock arrival that the parasitics set.
proc open_stage {input {tree ideal} {parasitics placement}} {
  if {$tree eq "built"} {
    define_corners {*}[dict keys $::corner_libs]
    dict for {corner libs} $::corner_libs {
      foreach lib $libs {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $::slow_libs {
      read_liberty $lib
    }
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

  if {$tree eq "built"} {
    source $::rc_script
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    estimate_parasitics -$parasitics
    set ::clock_tree_built 1
    read_constraints $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    return
  }

  read_constraints $::env(FLOW_SDC)
  source $::rc_script

  # A new floorplan has no tracks yet, so it sets the layers itself
  if {$input ne "netlist"} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
  }
}

# Reads the SDC again once the tree is built, so that the port budgets
# count from its mean arrival
proc reread_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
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
# Balance of the two clocks
# ---------------------------------------------------------------------------

# Mean of clk latency less axi_clk latency over the hold paths between the
# registers of the two clocks, each direction weighted alike. Derates add
# to the skew of each path in opposite senses in the two directions, so
# they cancel. Port paths are left out, since their launch counts from a
# reference register.
proc crossing_offset {{scene {}}} {
  set means {}
  foreach {from to sign} {axi_clk clk -1 clk axi_clk 1} {
    set scenes [expr {$scene eq {} ? {} : [list -scenes $scene]}]
    set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] \
                 -to [all_registers -clock $to -data_pins] -path_delay min \
                 -group_path_count 100000 -endpoint_path_count 1 {*}$scenes]
    if {[llength $paths] == 0} {
      continue
    }
    set sum 0.0
    foreach path $paths {
      set sum [expr {$sum + $sign * [$path clk_skew]}]
    }
    lappend means [expr {$sum / [llength $paths]}]
  }
  if {[llength $means] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$means] / [llength $means] * 1e9}]
}

# ---------------------------------------------------------------------------
# Timing record
# ---------------------------------------------------------------------------

# Worst setup and hold slack and their sums at each corner, the worst end
# of each path group, and the cell area
proc report_stage_timing {file} {
  set record [open $file w]
  puts $record [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner [dict keys $::corner_libs] {
    puts $record [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  with_output_to_variable area {report_design_area}
  puts $record $area
  foreach corner [dict keys $::corner_libs] {
    foreach delay {max min} {
      with_output_to_variable ends \
        {report_checks -scenes $corner -path_delay $delay -format end -group_path_count 1 -digits 3}
      puts $record "$corner $delay\n$ends"
    }
  }
  close $record
}

# ---------------------------------------------------------------------------
# Hooks
# ---------------------------------------------------------------------------

# Steps that use commands of the router's own are kept with the tool
# commands and run where the stage names them, if the router has them
proc run_hook {name} {
  if {![info exists ::env(ROUTER_HOOKS)]} {
    return
  }
  set file [file join $::env(ROUTER_HOOKS) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# ---------------------------------------------------------------------------
# Save a stage
# ---------------------------------------------------------------------------

# Area of a master in square microns
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Row area not taken by a cell other than plain filler
proc free_row_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [expr {$free + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getName] ni $::fill_cells} {
      set free [expr {$free - [master_area $master]}]
    }
  }
  return $free
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
}
