// ===========================================================================
// request_data.sv  Miter of the write request load condition
// ===========================================================================

module miter (
  `include "ports.svh"
);

  `include "copies.svh"

  `include "axi_master.svh"

  // Write request
  always_comb begin
    if (started && original.write_request) begin
      assert (mutant.request_address == original.request_address);
      assert (mutant.request_data == original.request_data);
      assert (mutant.request_strobe == original.request_strobe);
    end
  end

  // Edit in effect
  always_comb begin
    cover (started && original.write_transfer && mutant.request_data != original.request_data);
  end

endmodule
