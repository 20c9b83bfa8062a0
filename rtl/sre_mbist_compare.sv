// ===========================================================================
// sre_mbist_compare.sv  Memory test compare beside one SRAM
// ===========================================================================

module sre_mbist_compare (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        test_select,
  input  logic        check,
  input  logic        expect_even,
  input  logic        expect_odd,
  input  logic [55:0] capture,

  output logic        fail,
  output logic [5:0]  fail_bit
);

  // Compare against the expected word
  logic [55:0] mismatch;
  logic [5:0]  lowest;

  for (genvar i = 0; i < 56; i++) begin : g_bit
    assign mismatch[i] = capture[i] ^ ((i % 2 == 0) ? expect_even : expect_odd);
  end

  always_comb begin
    lowest = '0;
    for (int i = 55; i >= 0; i--) begin
      if (mismatch[i]) lowest = 6'(i);
    end
  end

  // Result register
  logic compare_clock;

  sre_clock_gate u_gate (
    .clk         (clk),
    .enable      (test_select),
    .test_enable (scan_en),
    .gated_clk   (compare_clock)
  );

  always_ff @(posedge compare_clock or negedge reset_n) begin
    if (!reset_n) begin
      fail     <= 1'b0;
      fail_bit <= '0;
    end else begin
      fail     <= check & (|mismatch);
      fail_bit <= lowest;
    end
  end

endmodule
