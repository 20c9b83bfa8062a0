// ===========================================================================
// pair_age.sv  Miter of the pair age count
// ===========================================================================

module miter (
  `include "ports.svh"
);

  `include "copies.svh"

  // Pair age
  always_comb begin
    if (started) begin
      assert (mutant.pair_age == original.pair_age
              || (original.pair_age == 3'd0 && mutant.pair_age >= 3'd6));
    end
  end

  // Edit in effect
  always_comb begin
    cover (started && mutant.pair_age == 3'd7);
  end

endmodule
