// ===========================================================================
// sre_coeff_bank.sv  Active coefficient sets and lane set select
// ===========================================================================

module sre_coeff_bank #(
  parameter int COEFF_SETS = 8
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       sync_reset_n,
  input  logic                       scan_en,
  input  logic [COEFF_SETS*90-1:0]   shadow_coeffs,
  input  logic                       commit_toggle,
  output logic                       commit_ack_toggle,
  input  logic                       line_start,
  input  logic                       core_enabled,
  input  logic                       lane_load,
  input  logic [2:0]                 gain_lane0,
  input  logic [2:0]                 gain_lane1,
  output logic [89:0]                coeffs_lane0,
  output logic [89:0]                coeffs_lane1
);

  // ---------------------------------------------------------------------------
  // Commit handshake
  // ---------------------------------------------------------------------------

  logic pending;
  logic reset_pending;
  logic copy;

  assign pending = commit_toggle != commit_ack_toggle;
  assign copy    = (pending & (line_start | ~core_enabled)) | (reset_pending & line_start);

  // Read by the register file, so it takes the synchronous reset. Loading
  // the request toggle in reset cancels a commit that the core reset
  // already covers with its own reload.
  always_ff @(posedge clk) begin
    if (!sync_reset_n) begin
      commit_ack_toggle <= commit_toggle;
    end else if (copy) begin
      commit_ack_toggle <= commit_toggle;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset_pending <= 1'b1;
    end else if (copy) begin
      reset_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Active sets
  // ---------------------------------------------------------------------------

  logic copy_clk;

  sre_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  logic [COEFF_SETS*90-1:0] active_coeffs;

  always_ff @(posedge copy_clk or negedge reset_n) begin
    if (!reset_n) begin
      active_coeffs <= '0;
    end else begin
      active_coeffs <= shadow_coeffs;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane set select
  // ---------------------------------------------------------------------------

  logic [2:0] set_lane0;
  logic [2:0] set_lane1;

  assign set_lane0 = 3'((6'(gain_lane0) * 6'(COEFF_SETS)) >> 3);
  assign set_lane1 = 3'((6'(gain_lane1) * 6'(COEFF_SETS)) >> 3);

  logic [89:0] selected_lane0;
  logic [89:0] selected_lane1;

  always_comb begin
    selected_lane0 = '0;
    selected_lane1 = '0;
    for (int s = 0; s < COEFF_SETS; s++) begin
      if (set_lane0 == 3'(s)) selected_lane0 = active_coeffs[s*90 +: 90];
      if (set_lane1 == 3'(s)) selected_lane1 = active_coeffs[s*90 +: 90];
    end
  end

  // ---------------------------------------------------------------------------
  // Lane coefficient registers
  // ---------------------------------------------------------------------------

  logic load_clk;

  sre_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge reset_n) begin
    if (!reset_n) begin
      coeffs_lane0 <= '0;
      coeffs_lane1 <= '0;
    end else begin
      coeffs_lane0 <= selected_lane0;
      coeffs_lane1 <= selected_lane1;
    end
  end

endmodule
