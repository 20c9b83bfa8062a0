// ===========================================================================
// clock_gate_pass.sv  Clock gate stand-in for the mutant proofs
// ===========================================================================

// The registers behind the one gate of the proved modules, the shadow sets
// of the register file, keep their own load condition, so a clock that
// passes every edge gives them the same values as the gated one.
module sre_clock_gate (
  input  logic clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic enable,
  input  logic test_enable,
  // verilator lint_on UNUSEDSIGNAL
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
