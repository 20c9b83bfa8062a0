# ===========================================================================
# clock_tree.tcl  Clock trees of clk and axi_clk, balanced together
# ===========================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 3_4_detail_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Roots
# ---------------------------------------------------------------------------

# Each clock port gets its root buffer right beside it, in the south gap
# between L1 and L2, and the trees are built from there. Left to itself
# the builder would put the root at the centre of the sinks and have the
# port drive a wire of some 700 um.
set roots [dict create]
foreach port {clk axi_clk} {
  set location [[$block findBTerm $port] getFirstPinLocation]
  set root [insert_buffer -net $port -buffer_cell $clock_root_buffer \
              -location [list [expr {double([lindex $location 1]) / $dbu}] \
                              [expr {double([lindex $location 2]) / $dbu + $clock_root_clearance}]] \
              -buffer_name ${port}_root -net_name ${port}_root]
  set_dont_touch $root
  dict set roots $port $root
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The SRAM clock pins stay sinks of the clk tree, so they are balanced
# against the flops that capture their read data. Skew is bounded, because
# the builder would otherwise spend it on data paths and move the port
# registers away from the mean arrival that the port budgets count from.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_fanout \
  -max_slew $clock_max_slew \
  -max_skew $clock_max_skew

# The builder also puts a buffer of its own between each port and the root
# buffer, which adds only delay, so the root is put back on the port net
unset_dont_touch [dict values $roots]
foreach port {clk axi_clk} {
  set root_input [[dict get $roots $port] getFirstInput]
  set root_net [$root_input getNet]
  if {[llength [$root_net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set extra [$iterm getInst]
    }
  }
  set port_net [[$extra getFirstInput] getNet]
  $root_input disconnect
  $root_input connect $port_net
  odb::dbInst_destroy $extra
  odb::dbNet_destroy $root_net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Balance between the trees
# ---------------------------------------------------------------------------

# The axi_clk tree is far shallower than that of clk, so buffers are put in
# behind its root until its leaves meet those of clk. The first buffer
# measures the delay of one stage, and the chain stops within half a stage
# of balance.
set axi_root [dict get $roots axi_clk]
lassign [box_um [$axi_root getBBox]] chain_x chain_y

set offsets [list [crossing_offset]]
set chain {}
set stage_delay {}
while {[llength $chain] < $clock_chain_max} {
  set offset [lindex $offsets end]
  if {$offset <= 0.0 || ($stage_delay ne {} && $offset < $stage_delay / 2)} {
    break
  }
  set root_net [[$axi_root getFirstOutput] getNet]
  lappend chain [insert_buffer -net [$root_net getName] -buffer_cell $clock_chain_buffer \
                   -location [list $chain_x [expr {$chain_y + ([llength $chain] + 1) * $clock_chain_step}]] \
                   -buffer_name axi_clk_delay -net_name axi_clk_delay]
  estimate_parasitics -placement
  lappend offsets [crossing_offset]
  if {$stage_delay eq {}} {
    set stage_delay [expr {[lindex $offsets 0] - [lindex $offsets 1]}]
  }
}
set_dont_touch [concat [dict values $roots] $chain]

detailed_placement
check_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

set report_file $pnr_dir/4_1_clock_tree.rpt
report_cts -out_file $report_file
set report [open $report_file a]

puts $report "\nBalance chain ahead of the axi_clk root: [llength $chain] x $clock_chain_buffer"
puts $report [format "%-28s %s" "clk less axi_clk (ns)" [lmap value $offsets {format %.3f $value}]]

# Roots and chain in the south gap
puts $report "\nRoots and chain"
foreach inst [concat [dict values $roots] $chain] {
  lassign [box_um [$inst getBBox]] x0 y0
  puts $report [format "  %-28s %-16s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] $x0 $y0]
}

# Every clock net within the fanout limit
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts $report "\nLargest clock net fanout: $widest"

# SRAM clock pins against the mean register arrival of clk
set ::clock_tree_built 1
set register_mean [mean_clock_arrival clk]
puts $report [format "\nMean register arrival: clk %.3f ns, axi_clk %.3f ns" $register_mean \
  [mean_clock_arrival axi_clk]]
foreach inst [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  set pin [get_pins [get_full_name $inst]/A_CLK]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  puts $report [format "  %-48s %7.3f ns, %+7.3f from the mean" [get_full_name $pin] $arrival \
    [expr {$arrival - $register_mean}]]
}

with_output_to_variable latency {report_clock_latency -digits 3}
puts $report $latency
close $report

if {$widest > $clock_fanout} {
  error "clock tree: a clock net drives $widest pins, over the limit of $clock_fanout"
}

save_stage 4_1_clock_tree
