# ===========================================================================
# check_clocks.tcl  Clock skew, insertion delay and alignment at a corner
# ===========================================================================

set corner  $::env(CLOCK_CORNER)
set layout  $::env(CHECK_LAYOUT)
set spef    $::env(CLOCK_SPEF)
set clocks  {clk axi_clk}

# Sign-off holds the registers on port paths within 3% of the period of
# the mean arrival, in a block with macros. A spread of at most 3% of the
# clk period keeps every register of either clock inside that window, and
# the difference of the two clocks' means is held to the same figure.
set skew_limit 0.29

# A net with more register clock pins than the kit's fanout limit has no
# tree above it
set fanout_limit 8

# ---------------------------------------------------------------------------
# Design at one corner
# ---------------------------------------------------------------------------

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $layout
}
read_sdc $::env(FLOW_SDC)

# ---------------------------------------------------------------------------
# Tree present
# ---------------------------------------------------------------------------

set missing {}
foreach clock $clocks {
  set loads [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict incr loads [get_full_name [get_property $pin net]]
  }
  dict for {net count} $loads {
    if {$count > $fanout_limit} {
      lappend missing [list $net $count]
    }
  }
}
if {[llength $missing] > 0} {
  set largest {}
  foreach item [lrange [lsort -integer -decreasing -index 1 $missing] 0 2] {
    lappend largest "[lindex $item 0] ([lindex $item 1])"
  }
  puts "FAIL $corner: the clock tree is not built: [llength $missing] nets drive over\
    $fanout_limit register clock pins, such as [join $largest {, }]"
  exit 1
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set wires "from [file tail $spef]"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Arrivals at the register clock pins
# ---------------------------------------------------------------------------

set failures {}
puts "corner $corner, wires $wires, limit $skew_limit ns"
puts [format "%-8s %6s %10s %8s %8s %8s" clock sinks insertion earliest latest skew]
foreach clock $clocks {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest   [tcl::mathfunc::max {*}$arrivals]
  set skew     [expr {$latest - $earliest}]
  set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%-8s %6d %10.3f %8.3f %8.3f %8.3f" $clock [llength $arrivals] \
    $mean($clock) $earliest $latest $skew]
  if {$skew > $skew_limit} {
    lappend failures "$clock skew [format %.3f $skew] ns over $skew_limit ns"
  }
}

set alignment [expr {$mean(axi_clk) - $mean(clk)}]
puts [format "alignment %.3f ns (axi_clk mean minus clk mean)" $alignment]
if {abs($alignment) > $skew_limit} {
  lappend failures "the two clocks' leaves lie [format %.3f [expr {abs($alignment)}]] ns apart"
}

foreach failure $failures {
  puts "FAIL $corner: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS $corner"
