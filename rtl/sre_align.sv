// ===========================================================================
// sre_align.sv  Row select, interleave and the window register
// ===========================================================================

module sre_align (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         window_start,
  input  logic         window_shift,
  input  logic         window_end,
  input  logic         trail_use_first,
  input  logic         lead_use_first,
  input  logic [1:0]   delay,

  input  logic [13:0]  live_trail_sample,
  input  logic [13:0]  live_trail_first,
  input  logic [13:0]  live_lead_sample,
  input  logic [13:0]  live_lead_first,
  input  logic [55:0]  trail_samples,
  input  logic [55:0]  trail_firsts,
  input  logic [83:0]  lead_samples,
  input  logic [83:0]  lead_firsts,

  output logic [349:0] window_lane0,
  output logic [349:0] window_lane1
);

  // ---------------------------------------------------------------------------
  // Row sources
  // ---------------------------------------------------------------------------

  // Row r holds dy = r - 2. Trailing row r is line n - 4 + r, and leading
  // source k is line n - k, of which row r takes k = d + 4 - r.
  logic [13:0] trail_row_sample [5];
  logic [13:0] trail_row_first  [5];
  logic [13:0] lead_source_sample [7];
  logic [13:0] lead_source_first  [7];
  logic [13:0] lead_row_sample  [5];
  logic [13:0] lead_row_first   [5];

  always_comb begin
    trail_row_sample[4] = live_trail_sample;
    trail_row_first[4]  = live_trail_first;
    for (int r = 0; r < 4; r++) begin
      trail_row_sample[r] = trail_samples[(3 - r)*14 +: 14];
      trail_row_first[r]  = trail_firsts[(3 - r)*14 +: 14];
    end

    lead_source_sample[0] = live_lead_sample;
    lead_source_first[0]  = live_lead_first;
    for (int k = 1; k < 7; k++) begin
      lead_source_sample[k] = lead_samples[(k - 1)*14 +: 14];
      lead_source_first[k]  = lead_firsts[(k - 1)*14 +: 14];
    end

    for (int r = 0; r < 5; r++) begin
      case (delay)
        2'd1: begin
          lead_row_sample[r] = lead_source_sample[5 - r];
          lead_row_first[r]  = lead_source_first[5 - r];
        end
        2'd2: begin
          lead_row_sample[r] = lead_source_sample[6 - r];
          lead_row_first[r]  = lead_source_first[6 - r];
        end
        default: begin
          lead_row_sample[r] = lead_source_sample[4 - r];
          lead_row_first[r]  = lead_source_first[4 - r];
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // New column
  // ---------------------------------------------------------------------------

  // Columns left of the shift repeat sample 0 of the row
  logic [13:0] new_trail [5];
  logic [13:0] new_lead  [5];

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      new_trail[r] = trail_use_first ? trail_row_first[r] : trail_row_sample[r];
      new_lead[r]  = lead_use_first ? lead_row_first[r] : lead_row_sample[r];
    end
  end

  // ---------------------------------------------------------------------------
  // Window register (S1)
  // ---------------------------------------------------------------------------

  logic window_clock;

  sre_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_start | window_shift | window_end),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  // Positions 0 to 5 of row r are I[2j - 2] to I[2j + 3]
  logic [13:0] position [5][6];

  // The first load fills the left edge: positions -2 and -1 repeat the
  // trailing sample 0. The last load repeats the leading sample 2047.
  always_ff @(posedge window_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int r = 0; r < 5; r++) begin
        for (int p = 0; p < 6; p++) position[r][p] <= '0;
      end
    end else begin
      for (int r = 0; r < 5; r++) begin
        if (window_start) begin
          position[r][0] <= trail_row_first[r];
          position[r][1] <= trail_row_first[r];
          position[r][2] <= trail_row_first[r];
          position[r][3] <= lead_row_first[r];
          position[r][4] <= new_trail[r];
          position[r][5] <= new_lead[r];
        end else begin
          position[r][0] <= position[r][2];
          position[r][1] <= position[r][3];
          position[r][2] <= position[r][4];
          position[r][3] <= position[r][5];
          position[r][4] <= window_end ? position[r][5] : new_trail[r];
          position[r][5] <= window_end ? position[r][5] : new_lead[r];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane windows
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 5; c++) begin
        window_lane0[(r*5 + c)*14 +: 14] = position[r][c];
        window_lane1[(r*5 + c)*14 +: 14] = position[r][c + 1];
      end
    end
  end

endmodule
