# ===========================================================================
# settings.tcl  Layout settings of Tallapoosa-SRE by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------------------

set top_name      tallapoosa_sre
set threads       $::env(THREADS)
set pnr_dir       $::env(PNR_DIR)

set tech_lef      $::env(TECH_LEF)
set cell_lefs     [list $::env(STDCELL_LEF) $::env(SRAM_LEF)]
set slow_libs     [list $::env(STDCELL_SLOW_LIB) $::env(SRAM_SLOW_LIB)]
set fast_libs     [list $::env(STDCELL_FAST_LIB) $::env(SRAM_FAST_LIB)]
set rc_script     $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rc_rules      $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# The rules are nominal. Sign-off scales their capacitance by the spread of
# the PDK's other rule sets, and the SPEF files of the final stage do the same.
set corner_libs   [dict create slow $slow_libs fast $fast_libs]
set corner_cap    [dict create slow 1.12 fast 0.88]

set site_name     CoreSite
set sram_master   RM_IHPSG13_1P_1024x64_c2_bm_bist

# Strip of an SRAM by its instance path, such as u_line_store.u_trail0 for
# T0 or u_lead2 for L2: the first letter and the digit name the strip
set strip_pattern {(?:^|[./])(?:u_)?(?:strip_?)?(t|l)(?:rail|ead)?_?([0-2])(?:[./]|$)}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline frozen with the RTL: 46% utilization of the frozen netlist at
# 1.6:1, the keep-out counted in the core. The derivation is in the
# specification's floorplan section; a later netlist keeps these figures.
set die_box           {0.0 0.0 2539.68 1595.16}
set core_box          {10.08 11.34 2529.60 1583.82}

# North-east keep-out, a quarter of the die height
set keepout_side      398.79

# Routing tracks of the signal layers: the cells' site and row pitches
set track_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x     0.48
set track_pitch_y     0.42

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set macro_halo        10.0
set macro_spacing     4.8

# Below this gap between L1 and L2 the south pins lose their room, and L2
# moves under the keep-out
set south_gap_min     120.0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pin_layers_h      {Metal3}
set pin_layers_v      {Metal2 Metal4}
set pin_edge_clear    5.0

set west_pins         {pix_*}
set east_pins         {out_*}
set south_pins        {s_axi_* irq clk axi_clk rst_n axi_rst_n scan_* test_mode}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width        0.44
set m5_strap_width    1.8
set m5_strap_pitch    30.24

# Metal5 straps run along the middle of a row, clear of the rails' via
# stacks, which would short a strap of the other net lying over a rail
set m5_strap_offset   5.67
set tm1_strap_width   4.0
set tm1_strap_pitch   75.6

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains       8
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set test_mode_port    test_mode

# Scan enable tree: fanout, and buffers that drive buffers or pins
set scan_enable_fanout   8
set scan_enable_trunk    sg13g2_buf_8
set scan_enable_leaf     sg13g2_buf_4
set scan_enable_inverter sg13g2_inv_4

# Height of the bands along which the chains snake
set scan_band         40.0

# Resets whose synchronizers keep their first stage out of the chains
set sync_reset_ports  {rst_n axi_rst_n}

# Clock gate whose test enable opens it in shift
set clock_gate_cell   sg13g2_slgcp_1

# Plain flop and its scan twin
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ---------------------------------------------------------------------------
# Placement and repair
# ---------------------------------------------------------------------------

set signal_layers     Metal2-Metal5
set clock_layers      Metal2-Metal5
set place_density     0.62
set setup_margin      0.0
set repair_buffer_max 20

# Tied SRAM pins of one kind share a tie cell: at most eight, and within
# 39.4 um of it along the pin edge, half the span of eight bit slices at
# their 11.24 um pitch. Legalizing moved shared ties by up to 12 um, which
# the groups leave free. The test and delay controls keep their own.
set tie_cells         {sg13g2_tielo sg13g2_tiehi}
set tie_fanout        8
set tie_reach_along   39.4
set tie_legalize_move 12.0
set tie_own_pins      {^A_(BIST_(EN|CLK|MEN|WEN|REN)|DLY)$}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds clock nets too
set clock_fanout          8
# The builder sizes each buffer to its load. With sg13g2_buf_8 as the
# smallest cell, the 780 leaves drew 4.6 mW of the workload's 51.5 mW.
set clock_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer     sg13g2_buf_16
set clock_max_slew        0.25
set clock_max_skew        0.15

# Root buffers stand this far north of their ports, in microns
set clock_root_clearance  10.0

# Chain that delays the axi_clk tree to the latency of clk, stepping north
# from its root, in microns
set clock_chain_buffer    sg13g2_buf_4
set clock_chain_max       16
set clock_chain_step      4.0

# Hold margin of every repair. On one routed database the flow's view after
# detailed routing (nominal extraction, both corners) read up to 0.048 ns
# more hold slack than sign-off's at the ends near the limit, SRAM inputs
# the worst; 0.02 ns is added as a guard for the rebuilt layout.
set hold_margin           0.07

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to detailed
# routing
set route_adjustments     {Metal2 0.30 Metal3 0.30 Metal4 0.30 Metal5 0.30}

# Detailed routing starts only above this setup slack at global route
set route_setup_floor     -0.10

set diode_cell            sg13g2_antennanp
set antenna_margin        10

# ---------------------------------------------------------------------------
# Decoupling and fill
# ---------------------------------------------------------------------------

# Capacitance of each decap cell in pF, from the kit's transistor models at
# 1.2 V. The target is derived in the specification's power section.
set decap_cells           {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_target          4700.0
set decap_supply          1.08

# Plain filler after routing, where the rows are still free
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
