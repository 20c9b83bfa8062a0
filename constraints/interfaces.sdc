# ===========================================================================
# interfaces.sdc  Margins, drivers, loads and port budgets of both modes
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock uncertainty
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The clock ports may be up to 100 ps apart in either direction, so paths
# between the two clocks carry that skew on top of the margin above
set_clock_uncertainty -setup 0.39 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.39 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  0.15 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -hold  0.15 -from [get_clocks axi_clk] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Ports by interface
# ---------------------------------------------------------------------------

set pixel_inputs  [get_ports pix_*]
set pixel_outputs [get_ports out_*]

set axi_inputs  [get_ports {s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid
                            s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid
                            s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid irq}]

set test_inputs  [get_ports {scan_en test_mode scan_in}]
set test_outputs [get_ports scan_out]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk axi_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

set_load 0.040 $pixel_outputs
set_load 0.020 $axi_outputs
set_load 0.020 $test_outputs

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. Until
# clock_tree_built is set at_mean_arrival returns the bare clock, so the flow
# must read the mode's SDC again with it set once the tree is built.
source /opt/signoff/sdc.tcl
set clk_arrival     [at_mean_arrival clk]
set axi_clk_arrival [at_mean_arrival axi_clk]

# Pixel inputs, west edge
set_input_delay {*}$clk_arrival -max 3.9 $pixel_inputs
set_input_delay {*}$clk_arrival -min 0.0 $pixel_inputs

# Filtered output, east edge
set_output_delay {*}$clk_arrival -max 4.9 $pixel_outputs
set_output_delay {*}$clk_arrival -min 0.0 $pixel_outputs

# AXI4-Lite slave and interrupt, south edge
set_input_delay  {*}$axi_clk_arrival -max 9.7 $axi_inputs
set_input_delay  {*}$axi_clk_arrival -min 0.0 $axi_inputs
set_output_delay {*}$axi_clk_arrival -max 9.7 $axi_outputs
set_output_delay {*}$axi_clk_arrival -min 0.0 $axi_outputs

# Resets, south edge, each on its own clock
set_input_delay {*}$clk_arrival     -max 4.9 [get_ports rst_n]
set_input_delay {*}$clk_arrival     -min 0.0 [get_ports rst_n]
set_input_delay {*}$axi_clk_arrival -max 4.9 [get_ports axi_rst_n]
set_input_delay {*}$axi_clk_arrival -min 0.0 [get_ports axi_rst_n]

# Scan and test, south edge. They are timed on clk, whose rising edges
# axi_clk shares, so a chain on either clock meets the same budget.
set_input_delay  {*}$clk_arrival -max 4.9 $test_inputs
set_input_delay  {*}$clk_arrival -min 0.0 $test_inputs
set_output_delay {*}$clk_arrival -max 4.9 $test_outputs
set_output_delay {*}$clk_arrival -min 0.0 $test_outputs
