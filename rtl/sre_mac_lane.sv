// ===========================================================================
// sre_mac_lane.sv  Pre-adders, multipliers and rounding of one lane
// ===========================================================================

module sre_mac_lane (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [349:0] window,
  input  logic [89:0]  coeffs,
  output logic [13:0]  result
);

  // ---------------------------------------------------------------------------
  // Window samples
  // ---------------------------------------------------------------------------

  logic [13:0] sample [5][5];

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 5; c++) begin
        sample[r][c] = window[(r*5 + c)*14 +: 14];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S2 pre-add sums
  // ---------------------------------------------------------------------------

  // Row pairs at equal |dy| and column pairs at equal |dx|
  logic [14:0] row_pair [3][5];
  logic [15:0] class_sum [9];

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      row_pair[0][c] = {1'b0, sample[2][c]};
      row_pair[1][c] = {1'b0, sample[1][c]} + {1'b0, sample[3][c]};
      row_pair[2][c] = {1'b0, sample[0][c]} + {1'b0, sample[4][c]};
    end

    for (int dy = 0; dy < 3; dy++) begin
      class_sum[3*dy]     = {1'b0, row_pair[dy][2]};
      class_sum[3*dy + 1] = {1'b0, row_pair[dy][1]} + {1'b0, row_pair[dy][3]};
      class_sum[3*dy + 2] = {1'b0, row_pair[dy][0]} + {1'b0, row_pair[dy][4]};
    end
  end

  logic [15:0] sum_s2 [9];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 9; i++) sum_s2[i] <= '0;
    end else begin
      for (int i = 0; i < 9; i++) sum_s2[i] <= class_sum[i];
    end
  end

  // ---------------------------------------------------------------------------
  // S3 products
  // ---------------------------------------------------------------------------

  // The sums are unsigned, so they enter the multiplier zero-extended to
  // 17 bits. A diagonal sum of 32768 or more would otherwise turn negative.
  logic signed [26:0] product [9];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      product[i] = $signed({1'b0, sum_s2[i]}) * $signed(coeffs[i*10 +: 10]);
    end
  end

  logic signed [26:0] product_s3 [9];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 9; i++) product_s3[i] <= '0;
    end else begin
      for (int i = 0; i < 9; i++) product_s3[i] <= product[i];
    end
  end

  // ---------------------------------------------------------------------------
  // S4 partial sums
  // ---------------------------------------------------------------------------

  // The exact sum stays below 25 * 16383 * 512 in magnitude, which fits in
  // 29 bits signed, so no partial or final sum can overflow.
  logic signed [28:0] partial [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      partial[k] = 29'(product_s3[3*k]) + 29'(product_s3[3*k + 1]) + 29'(product_s3[3*k + 2]);
    end
  end

  logic signed [28:0] partial_s4 [3];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < 3; k++) partial_s4[k] <= '0;
    end else begin
      for (int k = 0; k < 3; k++) partial_s4[k] <= partial[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Final add, round, saturate
  // ---------------------------------------------------------------------------

  logic signed [28:0] total;
  logic signed [20:0] rounded;

  assign total   = partial_s4[0] + partial_s4[1] + partial_s4[2] + 29'sd128;
  assign rounded = 21'(total >>> 8);

  always_comb begin
    if (rounded < 0) begin
      result = '0;
    end else if (rounded > 21'sd16383) begin
      result = 14'h3fff;
    end else begin
      result = rounded[13:0];
    end
  end

endmodule
