// ===========================================================================
// sre_input.sv  Input registers, framing checks and live-row delay lines
// ===========================================================================

module sre_input (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        pix_trail_valid,
  input  logic        pix_trail_sol,
  input  logic [2:0]  pix_trail_gain,
  input  logic [13:0] pix_trail_data,
  input  logic        pix_lead_valid,
  input  logic        pix_lead_sol,
  input  logic [2:0]  pix_lead_gain,
  input  logic [13:0] pix_lead_data,

  input  logic        trail_check,
  input  logic        lead_check,
  input  logic [3:0]  trail_tap,
  input  logic [3:0]  lead_tap,

  output logic        trail_sol,
  output logic        lead_sol,
  output logic [13:0] trail_data,
  output logic [13:0] lead_data,
  output logic [2:0]  trail_gain,
  output logic [2:0]  lead_gain,
  output logic [13:0] trail_sample,
  output logic [13:0] trail_first,
  output logic [13:0] lead_sample,
  output logic [13:0] lead_first,
  output logic [3:0]  trail_errors,
  output logic [3:0]  lead_errors,
  output logic        trail_line_end,
  output logic        lead_line_end,
  output logic        error_detected
);

  localparam int          CHAIN_LENGTH = 8;
  localparam logic [10:0] LAST_SAMPLE  = 11'd2047;
  localparam logic [11:0] SOL_SPACING  = 12'd2144;

  // Index 0 is the trailing array, index 1 the leading array
  logic        port_valid [2];
  logic        port_sol   [2];
  logic [2:0]  port_gain  [2];
  logic [13:0] port_data  [2];
  logic        check      [2];
  logic [3:0]  tap        [2];

  assign port_valid[0] = pix_trail_valid;
  assign port_sol[0]   = pix_trail_sol;
  assign port_gain[0]  = pix_trail_gain;
  assign port_data[0]  = pix_trail_data;
  assign port_valid[1] = pix_lead_valid;
  assign port_sol[1]   = pix_lead_sol;
  assign port_gain[1]  = pix_lead_gain;
  assign port_data[1]  = pix_lead_data;
  assign check[0]      = trail_check;
  assign check[1]      = lead_check;
  assign tap[0]        = trail_tap;
  assign tap[1]        = lead_tap;

  for (genvar a = 0; a < 2; a++) begin : g_array

    logic [2:0]  gain_held;
    logic [13:0] live_sample;
    logic [13:0] live_first;
    logic [3:0]  errors;
    logic [3:0]  errors_now;
    logic        line_end;

    // -------------------------------------------------------------------------
    // S0 input register
    // -------------------------------------------------------------------------

    logic        s0_valid;
    logic        s0_sol;
    logic [2:0]  s0_gain;
    logic [13:0] s0_data;
    logic        sol_event;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        s0_valid   <= 1'b0;
        s0_sol     <= 1'b0;
        s0_gain    <= '0;
        s0_data    <= '0;
      end else begin
        s0_valid   <= port_valid[a];
        s0_sol     <= port_sol[a];
        s0_gain    <= port_gain[a];
        s0_data    <= port_data[a];
      end
    end

    assign sol_event = s0_valid & s0_sol;

    // -------------------------------------------------------------------------
    // Gain capture
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        gain_held <= '0;
      end else if (sol_event) begin
        gain_held <= s0_gain;
      end
    end

    // -------------------------------------------------------------------------
    // Live-row delay line and tap
    // -------------------------------------------------------------------------

    logic [13:0] delay_line [1:CHAIN_LENGTH];
    logic [13:0] first_sample;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        for (int i = 1; i <= CHAIN_LENGTH; i++) delay_line[i] <= '0;
      end else begin
        delay_line[1] <= s0_data;
        for (int i = 2; i <= CHAIN_LENGTH; i++) delay_line[i] <= delay_line[i - 1];
      end
    end

    // Tap 0 is the input register itself
    always_comb begin
      live_sample = s0_data;
      for (int i = 1; i <= CHAIN_LENGTH; i++) begin
        if (tap[a] == 4'(i)) live_sample = delay_line[i];
      end
    end

    // Sample 0 of the line, taken straight from S0 in its own cycle
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        first_sample <= '0;
      end else if (sol_event) begin
        first_sample <= s0_data;
      end
    end

    assign live_first = sol_event ? s0_data : first_sample;

    // -------------------------------------------------------------------------
    // Framing checks
    // -------------------------------------------------------------------------

    logic [10:0] remaining;
    logic        after_line;
    logic [11:0] since_sol;
    logic        line_open;

    assign line_open = remaining != 11'd0;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        remaining  <= '0;
        after_line <= 1'b0;
        since_sol  <= SOL_SPACING;
      end else begin
        if (sol_event) begin
          remaining <= LAST_SAMPLE;
        end else if (line_open) begin
          remaining <= remaining - 11'd1;
        end

        after_line <= (remaining == 11'd1) & ~sol_event;

        if (sol_event) begin
          since_sol <= 12'd1;
        end else if (since_sol != SOL_SPACING) begin
          since_sol <= since_sol + 12'd1;
        end
      end
    end

    logic short_now;
    logic long_now;
    logic stray_now;
    logic early_now;

    assign short_now = check[a] & ~s0_valid & line_open;
    assign long_now  = check[a] & s0_valid & ~s0_sol & ~line_open & after_line;
    assign stray_now = check[a] & s0_valid & ~s0_sol & ~line_open & ~after_line;
    assign early_now = check[a] & sol_event & (since_sol < SOL_SPACING);

    assign errors_now = {early_now, stray_now, long_now, short_now};

    // Detection register, one cycle after S0
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        errors <= '0;
      end else begin
        errors <= errors_now;
      end
    end

    assign line_end = check[a] & s0_valid & ~s0_sol & (remaining == 11'd1);

  end

  // A second detection register holds the sum of both arrays, because the
  // control's sol path starts from it and has no time for an OR of eight.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      error_detected <= 1'b0;
    end else begin
      error_detected <= (|g_array[0].errors_now) | (|g_array[1].errors_now);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign trail_sol      = g_array[0].sol_event;
  assign lead_sol       = g_array[1].sol_event;
  assign trail_data     = g_array[0].s0_data;
  assign lead_data      = g_array[1].s0_data;
  assign trail_gain     = g_array[0].gain_held;
  assign lead_gain      = g_array[1].gain_held;
  assign trail_sample   = g_array[0].live_sample;
  assign trail_first    = g_array[0].live_first;
  assign lead_sample    = g_array[1].live_sample;
  assign lead_first     = g_array[1].live_first;
  assign trail_errors   = g_array[0].errors;
  assign lead_errors    = g_array[1].errors;
  assign trail_line_end = g_array[0].line_end;
  assign lead_line_end  = g_array[1].line_end;

endmodule
