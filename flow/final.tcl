# ===========================================================================
# final.tcl  Final database, DEF, netlist and extracted timing
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 5_5_metal_fill built placement

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
save_stage 6_final
write_def $pnr_dir/6_final.def
write_verilog -remove_cells $fill_cells $pnr_dir/6_final.v

# ---------------------------------------------------------------------------
# Parasitics by corner
# ---------------------------------------------------------------------------

# The rules are nominal, so each corner's SPEF gets the capacitance unit of
# that corner's spread
proc write_corner_spefs {suffix} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::pnr_dir/6_final_nominal.spef

  set source [open $::pnr_dir/6_final_nominal.spef]
  set nominal [read $source]
  close $source
  if {[string first "*C_UNIT 1 PF" $nominal] < 0} {
    error "final: the extracted SPEF has no *C_UNIT 1 PF line to scale"
  }
  dict for {corner scale} $::corner_cap {
    set spef [open $::pnr_dir/6_final_$corner$suffix.spef w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $spef
  }
  file delete $::pnr_dir/6_final_nominal.spef
}

# The extraction takes the metal fill as floating metal. Sign-off's own
# extraction leaves it out, so the same layout is also extracted without
# it, with the fill taken out of this session only.
set block [ord::get_db_block]
if {[llength [$block getFills]] == 0} {
  error "final: the database holds no metal fill"
}
write_corner_spefs ""
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
write_corner_spefs _nofill

dict for {corner scale} $corner_cap {
  read_spef -corner $corner $pnr_dir/6_final_${corner}_nofill.spef
}
reread_constraints
unset_case_analysis [get_ports $scan_enable_port]
report_stage_timing $pnr_dir/6_final_timing_nofill.rpt

dict for {corner scale} $corner_cap {
  read_spef -corner $corner $pnr_dir/6_final_$corner.spef
}

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

# The SDC is read again, because the mean clock arrival of the port
# budgets moves with the extracted clock wires
reread_constraints
unset_case_analysis [get_ports $scan_enable_port]

set report $pnr_dir/6_final_timing.rpt
report_stage_timing $report

set record [open $report a]

# Router markers left at the end of detailed routing
set markers 0
set drc [open $pnr_dir/5_3_route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc
puts $record "router_violations $markers"

# Clock arrival, and the balance of the trees on the paths between them
foreach corner [dict keys $corner_libs] {
  puts $record [format "%-8s mean arrival clk %.3f ns, axi_clk %.3f ns, clk less axi_clk on crossings %.3f ns" \
    $corner [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner] [crossing_offset $corner]]
}
with_output_to_variable skew {report_clock_skew -digits 3}
puts $record $skew
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $record "Limits\n$limits"
close $record
