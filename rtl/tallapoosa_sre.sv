// ===========================================================================
// tallapoosa_sre.sv  Top level of the staggered-array restoration block
// ===========================================================================

module tallapoosa_sre #(
  parameter int COEFF_SETS = 4
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic        pix_trail_valid,
  input  logic        pix_trail_sol,
  input  logic [2:0]  pix_trail_gain,
  input  logic [13:0] pix_trail_data,
  input  logic        pix_lead_valid,
  input  logic        pix_lead_sol,
  input  logic [2:0]  pix_lead_gain,
  input  logic [13:0] pix_lead_data,

  output logic        out_valid,
  output logic        out_sol,
  output logic [27:0] out_data,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  // Chains are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic core_sync_reset_n;
  logic axi_reset_n;
  logic axi_sync_reset_n;

  sre_reset_sync u_core_reset (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .test_mode    (test_mode),
    .reset_n      (core_reset_n),
    .sync_reset_n (core_sync_reset_n)
  );

  sre_reset_sync u_axi_reset (
    .clk          (axi_clk),
    .reset_in_n   (axi_rst_n),
    .test_mode    (test_mode),
    .reset_n      (axi_reset_n),
    .sync_reset_n (axi_sync_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic                     core_in_reset;
  logic                     ctrl_enable;
  logic [1:0]               cfg_delay;
  logic [2:0]               cfg_shift_trail;
  logic [2:0]               cfg_shift_lead;
  logic [COEFF_SETS*90-1:0] shadow_coeffs;
  logic                     commit_toggle;
  logic                     commit_ack_toggle;
  logic [8:0]               status_errors;
  logic [2:0]               history_count;
  logic [8:0]               status_clear;
  logic                     mbist_start;
  logic                     mbist_busy;
  logic                     mbist_done;
  logic [4:0]               mbist_fail;
  logic                     mbist_first_valid;
  logic [2:0]               mbist_first_macro;
  logic [5:0]               mbist_first_bit;
  logic [9:0]               mbist_first_address;

  sre_axi_regs #(.COEFF_SETS(COEFF_SETS)) u_axi_regs (
    .axi_clk             (axi_clk),
    .reset_n             (axi_reset_n),
    .sync_reset_n        (axi_sync_reset_n),
    .core_in_reset       (core_in_reset),
    .scan_en             (scan_en),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .irq                 (irq),
    .ctrl_enable         (ctrl_enable),
    .cfg_delay           (cfg_delay),
    .cfg_shift_trail     (cfg_shift_trail),
    .cfg_shift_lead      (cfg_shift_lead),
    .shadow_coeffs       (shadow_coeffs),
    .commit_toggle       (commit_toggle),
    .commit_ack_toggle   (commit_ack_toggle),
    .status_errors       (status_errors),
    .history_count       (history_count),
    .status_clear        (status_clear),
    .mbist_start         (mbist_start),
    .mbist_busy          (mbist_busy),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .mbist_first_valid   (mbist_first_valid),
    .mbist_first_macro   (mbist_first_macro),
    .mbist_first_bit     (mbist_first_bit),
    .mbist_first_address (mbist_first_address)
  );

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic        trail_check;
  logic        lead_check;
  logic [3:0]  trail_tap;
  logic [3:0]  lead_tap;
  logic        trail_sol;
  logic        lead_sol;
  logic [13:0] trail_data;
  logic [13:0] lead_data;
  logic [2:0]  trail_gain;
  logic [2:0]  lead_gain;
  logic [13:0] live_trail_sample;
  logic [13:0] live_trail_first;
  logic [13:0] live_lead_sample;
  logic [13:0] live_lead_first;
  logic [3:0]  trail_errors;
  logic [3:0]  lead_errors;
  logic        trail_line_end;
  logic        lead_line_end;
  logic        input_error;

  sre_input u_input (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .pix_trail_valid (pix_trail_valid),
    .pix_trail_sol   (pix_trail_sol),
    .pix_trail_gain  (pix_trail_gain),
    .pix_trail_data  (pix_trail_data),
    .pix_lead_valid  (pix_lead_valid),
    .pix_lead_sol    (pix_lead_sol),
    .pix_lead_gain   (pix_lead_gain),
    .pix_lead_data   (pix_lead_data),
    .trail_check     (trail_check),
    .lead_check      (lead_check),
    .trail_tap       (trail_tap),
    .lead_tap        (lead_tap),
    .trail_sol       (trail_sol),
    .lead_sol        (lead_sol),
    .trail_data      (trail_data),
    .lead_data       (lead_data),
    .trail_gain      (trail_gain),
    .lead_gain       (lead_gain),
    .trail_sample    (live_trail_sample),
    .trail_first     (live_trail_first),
    .lead_sample     (live_lead_sample),
    .lead_first      (live_lead_first),
    .trail_errors    (trail_errors),
    .lead_errors     (lead_errors),
    .trail_line_end  (trail_line_end),
    .lead_line_end   (lead_line_end),
    .error_detected  (input_error)
  );

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic       schedule_begin;
  logic       parity;
  logic [1:0] pair_delay;
  logic       trail_advance;
  logic       lead_advance;
  logic       preset;
  logic       window_start;
  logic       window_shift;
  logic       window_end;
  logic       trail_use_first;
  logic       lead_use_first;
  logic [1:0] window_delay;
  logic       line_start;
  logic       core_enabled;
  logic       lane_load;
  logic [2:0] lane0_gain;
  logic [2:0] lane1_gain;
  logic       lane_clock_enable;
  logic       valid_s4;
  logic       sol_s4;
  logic       drop;

  sre_control u_control (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .sync_reset_n      (core_sync_reset_n),
    .ctrl_enable       (ctrl_enable),
    .test_hold         (mbist_busy),
    .cfg_delay         (cfg_delay),
    .cfg_shift_trail   (cfg_shift_trail),
    .cfg_shift_lead    (cfg_shift_lead),
    .status_clear      (status_clear),
    .status_errors     (status_errors),
    .history_count     (history_count),
    .core_in_reset     (core_in_reset),
    .trail_sol         (trail_sol),
    .lead_sol          (lead_sol),
    .trail_gain        (trail_gain),
    .lead_gain         (lead_gain),
    .trail_errors      (trail_errors),
    .lead_errors       (lead_errors),
    .trail_line_end    (trail_line_end),
    .lead_line_end     (lead_line_end),
    .input_error       (input_error),
    .trail_check       (trail_check),
    .lead_check        (lead_check),
    .trail_tap         (trail_tap),
    .lead_tap          (lead_tap),
    .schedule_begin    (schedule_begin),
    .parity            (parity),
    .pair_delay        (pair_delay),
    .trail_advance     (trail_advance),
    .lead_advance      (lead_advance),
    .preset            (preset),
    .window_start      (window_start),
    .window_shift      (window_shift),
    .window_end        (window_end),
    .trail_use_first   (trail_use_first),
    .lead_use_first    (lead_use_first),
    .window_delay      (window_delay),
    .line_start        (line_start),
    .core_enabled      (core_enabled),
    .lane_load         (lane_load),
    .lane0_gain        (lane0_gain),
    .lane1_gain        (lane1_gain),
    .lane_clock_enable (lane_clock_enable),
    .valid_s4          (valid_s4),
    .sol_s4            (sol_s4),
    .drop              (drop)
  );

  // ---------------------------------------------------------------------------
  // Line store
  // ---------------------------------------------------------------------------

  logic [55:0] trail_samples;
  logic [55:0] trail_firsts;
  logic [83:0] lead_samples;
  logic [83:0] lead_firsts;
  logic        test_select;
  logic        test_enable;
  logic        test_write;
  logic [9:0]  test_address;
  logic        data_even;
  logic        data_odd;
  logic        check;
  logic        expect_even;
  logic        expect_odd;
  logic [4:0]  compare_fail;
  logic [29:0] compare_bit;

  sre_line_store u_line_store (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .schedule_begin (schedule_begin),
    .parity         (parity),
    .delay          (pair_delay),
    .trail_advance  (trail_advance),
    .lead_advance   (lead_advance),
    .preset         (preset),
    .trail_sol      (trail_sol),
    .trail_data     (trail_data),
    .lead_sol       (lead_sol),
    .lead_data      (lead_data),
    .trail_samples  (trail_samples),
    .trail_firsts   (trail_firsts),
    .lead_samples   (lead_samples),
    .lead_firsts    (lead_firsts),
    .test_select    (test_select),
    .test_enable    (test_enable),
    .test_write     (test_write),
    .test_address   (test_address),
    .data_even      (data_even),
    .data_odd       (data_odd),
    .check          (check),
    .expect_even    (expect_even),
    .expect_odd     (expect_odd),
    .compare_fail   (compare_fail),
    .compare_bit    (compare_bit)
  );

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------

  sre_mbist u_mbist (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .sync_reset_n  (core_sync_reset_n),
    .scan_en       (scan_en),
    .start_request (mbist_start),
    .test_select   (test_select),
    .test_enable   (test_enable),
    .test_write    (test_write),
    .test_address  (test_address),
    .data_even     (data_even),
    .data_odd      (data_odd),
    .check         (check),
    .expect_even   (expect_even),
    .expect_odd    (expect_odd),
    .compare_fail  (compare_fail),
    .compare_bit   (compare_bit),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .first_valid   (mbist_first_valid),
    .first_macro   (mbist_first_macro),
    .first_bit     (mbist_first_bit),
    .first_address (mbist_first_address)
  );

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  logic [349:0] window_lane0;
  logic [349:0] window_lane1;

  sre_align u_align (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .window_start      (window_start),
    .window_shift      (window_shift),
    .window_end        (window_end),
    .trail_use_first   (trail_use_first),
    .lead_use_first    (lead_use_first),
    .delay             (window_delay),
    .live_trail_sample (live_trail_sample),
    .live_trail_first  (live_trail_first),
    .live_lead_sample  (live_lead_sample),
    .live_lead_first   (live_lead_first),
    .trail_samples     (trail_samples),
    .trail_firsts      (trail_firsts),
    .lead_samples      (lead_samples),
    .lead_firsts       (lead_firsts),
    .window_lane0      (window_lane0),
    .window_lane1      (window_lane1)
  );

  // ---------------------------------------------------------------------------
  // Coefficients
  // ---------------------------------------------------------------------------

  logic [89:0] coeffs_lane0;
  logic [89:0] coeffs_lane1;

  sre_coeff_bank #(.COEFF_SETS(COEFF_SETS)) u_coeff_bank (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .sync_reset_n      (core_sync_reset_n),
    .scan_en           (scan_en),
    .shadow_coeffs     (shadow_coeffs),
    .commit_toggle     (commit_toggle),
    .commit_ack_toggle (commit_ack_toggle),
    .line_start        (line_start),
    .core_enabled      (core_enabled),
    .lane_load         (lane_load),
    .gain_lane0        (lane0_gain),
    .gain_lane1        (lane1_gain),
    .coeffs_lane0      (coeffs_lane0),
    .coeffs_lane1      (coeffs_lane1)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic        lane_clock;
  logic [13:0] result_lane0;
  logic [13:0] result_lane1;

  sre_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  sre_mac_lane u_lane0 (
    .clk     (lane_clock),
    .reset_n (core_reset_n),
    .window  (window_lane0),
    .coeffs  (coeffs_lane0),
    .result  (result_lane0)
  );

  sre_mac_lane u_lane1 (
    .clk     (lane_clock),
    .reset_n (core_reset_n),
    .window  (window_lane1),
    .coeffs  (coeffs_lane1),
    .result  (result_lane1)
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  sre_output u_output (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .valid_s4     (valid_s4),
    .sol_s4       (sol_s4),
    .drop         (drop),
    .result_lane0 (result_lane0),
    .result_lane1 (result_lane1),
    .out_valid    (out_valid),
    .out_sol      (out_sol),
    .out_data     (out_data)
  );

endmodule
