# ===========================================================================
# shift_power.tcl  Power and static drop of the scan shift
# ===========================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set_thread_count $threads

set out $::env(SHIFT_OUT)
set supply 1.2

foreach lib [list $::env(STDCELL_TYP_LIB) $::env(SRAM_TYP_LIB)] {
  read_liberty $lib
}
read_db $pnr_dir/6_final.odb

# Decap of the final rows, for the decap rule
set decap 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $decap_cells $master]} {
    set decap [expr {$decap + [dict get $decap_cells $master]}]
  }
}
set record [open $out/decap.txt w]
puts $record [format "capacitance      %.3f nF" [expr {$decap / 1000.0}]]
close $record

read_spef $::env(SHIFT_SPEF)

# The shift constraints, read as scripts/scan_enable.tcl reads them
set clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts [format "shift_power: clock %s period %.1f ns" [get_name $clock] [get_property $clock period]]
}

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

set start [clock seconds]
read_saif -scope $::env(SHIFT_SCOPE) $::env(SHIFT_SAIF)
report_activity_annotation

# The simulator's activity holds no port of the SRAM models, which are
# library cells to it. Each SRAM pin takes the activity that the run gave
# another pin of its net, a cell pin that drives or reads it, so that the
# macros' clock, enables and data are as simulated, not propagated.
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
set given {}
foreach inst $srams {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" ||
        [lindex [get_property $pin activity] 2] eq "saif"} {
      continue
    }
    foreach other [get_pins -quiet -of_objects [$pin net]] {
      if {[lindex [get_property $other activity] 2] eq "saif"} {
        lappend given $pin [lrange [get_property $other activity] 0 1]
        break
      }
    }
  }
}
# Set all at once, since every setting renews the propagated activity
foreach {pin activity} $given {
  lassign $activity per_second duty
  set_power_activity -pins $pin -density [expr {$per_second * 1e-9}] -duty $duty
}
set from_nets 0
foreach {pin activity} $given {
  set per_second [lindex $activity 0]
  set found [lindex [get_property $pin activity] 0]
  if {abs($found - $per_second) > 1e-6 * max(1.0, $per_second)} {
    error "shift_power: $found transitions a second set on [get_full_name $pin], not $per_second"
  }
  incr from_nets
}
puts "shift_power: $from_nets SRAM pins take the activity of their nets"

set table [open $out/sram_pins.tsv w]
puts $table "pin\tper_second\tduty\torigin"
foreach inst $srams {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    puts $table [join [concat [list [get_full_name $pin]] [get_property $pin activity]] \t]
  }
}
close $table

# Every signal pin of a cell with a Liberty view, by the source of the
# activity that the power is computed with: 'saif' read for the pin itself,
# 'user' set from its net above, anything else neither
set origins [dict create]
set left [open $out/unannotated.txt w]
set pins 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {saif user}} {
      puts $left "[get_full_name $pin] $origin"
    }
  }
}
close $left
set table [open $out/annotation.tsv w]
puts $table "origin\tpins"
dict for {origin count} $origins {
  puts $table "$origin\t$count"
}
close $table
puts "shift_power: $pins pins, by origin of their activity: $origins\
  ([expr {[clock seconds] - $start}] s)"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

report_power -digits 6 > $out/power.rpt
report_power -digits 6 -format json > $out/power.json

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "shift_power: power written ([expr {[clock seconds] - $start}] s)"

# ---------------------------------------------------------------------------
# Static drop
# ---------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  puts "shift_power: IR $net"
  analyze_power_grid -net $net -fed_at_ports -voltage_file $out/$net.voltage.csv
}

# ---------------------------------------------------------------------------
# SRAMs held idle
# ---------------------------------------------------------------------------

# Estimate, after the drop: each SRAM's power with its enables held low
# through the shift and its other pins as simulated
foreach inst $srams {
  foreach name {A_MEN A_WEN A_REN} {
    set_power_activity -pins [get_pins [get_full_name $inst]/$name] -density 0 -duty 0
  }
}
set table [open $out/srams_idle.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $srams {
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "shift_power: done ([expr {[clock seconds] - $start}] s)"
