// ===========================================================================
// sre_output.sv  Output registers of the filtered pair
// ===========================================================================

module sre_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        valid_s4,
  input  logic        sol_s4,
  input  logic        drop,
  input  logic [13:0] result_lane0,
  input  logic [13:0] result_lane1,
  output logic        out_valid,
  output logic        out_sol,
  output logic [27:0] out_data
);

  logic keep;

  assign keep = valid_s4 & ~drop;

  // Sideband and data are zero outside a valid pair
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_sol   <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= keep;
      out_sol   <= keep & sol_s4;
      out_data  <= keep ? {result_lane1, result_lane0} : '0;
    end
  end

endmodule
