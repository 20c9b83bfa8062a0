# Tallapoosa-SRE: the specification's limits for the level tallapoosa_sre_eco1, the same as those of tallapoosa_sre

kind = "block"
kit = "ihp-sg13g2"

# About 32,000 placed cells are planned; the ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: scan shift runs every clock at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 19.42
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.71
uncertainty_ns = [0.05, 0.29]

# Pixel inputs, west edge, from the adjacent readout sequencer
[[timing.port]]
name = ["pix_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"

# Filtered output, east edge, to the compressor across the die
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 4.9]
load_ff = 40

# AXI4-Lite and its interrupt, south edge, on axi_clk
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func", "shift"]
input_ns = [0.0, 9.7]
output_ns = [0.0, 9.7]
driver = "sg13g2_buf_4"
load_ff = 20

# Resets and scan, south edge
[[timing.port]]
name = ["rst_n", "axi_rst_n", "scan_*", "test_mode"]
modes = ["func", "shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 20

# Clock ports
[[timing.port]]
name = ["clk", "axi_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# Sustained line rate: one output line every 2,144 cycles at most
[[goal]]
figure = "bench_line_cycles"
max = 2144

# Newest window sample at its input register to the result at the output register
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# Frozen outline: 1.6:1 at 46% starting utilization of the frozen netlist,
# die 2,539.68 x 1,595.16 um
[[goal]]
figure = "die_area_um2"
max = 4051200
