// ===========================================================================
// read_address.sv  Miter of the read address load condition
// ===========================================================================

module miter (
  `include "ports.svh"
);

  `include "copies.svh"

  `include "axi_master.svh"

  // Read address
  always_comb begin
    if (started && original.read_request) begin
      assert (mutant.read_address == original.read_address);
    end
  end

  // Edit in effect
  always_comb begin
    cover (started && original.read_transfer && mutant.read_address != original.read_address);
  end

endmodule
