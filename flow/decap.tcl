# ===========================================================================
# decap.tcl  Decoupling capacitors in the free row space
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 5_1_global_route built global_routing

# ---------------------------------------------------------------------------
# Grid analysis
# ---------------------------------------------------------------------------

# The block is fed at its TopMetal1 pins, so the drop map that guides the
# insertion is solved from those
set_pdnsim_net_voltage -net VDD -voltage $decap_supply
analyze_power_grid -net VDD -corner slow -fed_at_ports

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------

# Placed before detailed routing, so that the router keeps its Metal1 and
# vias clear of the cells' own Metal1 (rule M1.b)
set free_before [free_row_area]
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD

# Plain filler in what remains. The repair after routing takes the spacer
# cells out for its buffers and lays them again, which needs the narrow
# fillers at hand for gaps of one site.
filler_placement $fill_cells
global_connect
check_placement

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

set count 0
set capacitance 0.0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $decap_cells $master]} {
    incr count
    set capacitance [expr {$capacitance + [dict get $decap_cells $master]}]
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
}
set free_after [free_row_area]
set record [open $pnr_dir/5_2_decap.rpt w]
puts $record [format "decap cells      %d" $count]
puts $record [format "capacitance      %.3f nF" [expr {$capacitance / 1000.0}]]
puts $record [format "area             %.0f um2" $area]
puts $record [format "free row area    %.0f um2 before, %.0f um2 after (%.1f%% taken)" \
  $free_before $free_after [expr {100.0 * ($free_before - $free_after) / $free_before}]]
close $record

save_stage 5_2_decap
