// ===========================================================================
// sre_reset_sync.sv  Reset synchronizer with test bypass
// ===========================================================================

module sre_reset_sync (
  input  logic clk,
  // The raw reset feeds both synchronizers on purpose
  // verilator lint_off SYNCASYNCNET
  input  logic reset_in_n,
  // verilator lint_on SYNCASYNCNET
  input  logic test_mode,
  output logic reset_n,
  output logic sync_reset_n
);

  logic [1:0] release_stages;
  logic [1:0] sync_stages;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // Fully synchronous reset for registers read by the other domain.
  // These flops have no clear, so assertion also waits two edges and the
  // reset value appears on a clock edge that timing covers.
  always_ff @(posedge clk) begin
    sync_stages <= {sync_stages[0], reset_in_n};
  end

  // Scan bypass
  assign reset_n      = test_mode ? reset_in_n : release_stages[1];
  assign sync_reset_n = test_mode ? reset_in_n : sync_stages[1];

endmodule
