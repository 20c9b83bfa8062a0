// ===========================================================================
// scan_shift_tb.sv  Shift of a pattern through every scan chain
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain lengths and inversions, traced from the netlist
  `include "chains.svh"

  localparam real PERIOD  = 40.0;
  localparam int  PATTERN = 128;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic       clk = 1'b0;
  logic       axi_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  tallapoosa_sre dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (1'b1),
    .axi_rst_n       (1'b1),
    .pix_trail_valid (1'b0),
    .pix_trail_sol   (1'b0),
    .pix_trail_gain  (3'd0),
    .pix_trail_data  (14'd0),
    .pix_lead_valid  (1'b0),
    .pix_lead_sol    (1'b0),
    .pix_lead_gain   (3'd0),
    .pix_lead_data   (14'd0),
    .out_valid       (),
    .out_sol         (),
    .out_data        (),
    .s_axi_awaddr    (12'd0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (),
    .s_axi_bresp     (),
    .s_axi_bvalid    (),
    .s_axi_bready    (1'b0),
    .s_axi_araddr    (12'd0),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (),
    .s_axi_rdata     (),
    .s_axi_rresp     (),
    .s_axi_rvalid    (),
    .s_axi_rready    (1'b0),
    .irq             (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Both clocks at 25 MHz with aligned rising edges, as the tester drives them
  always begin
    #(PERIOD / 2);
    clk = 1'b1;
    axi_clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
    axi_clk = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Bit t of a chain enters at rising edge t + 1 and must leave at
  // scan_out after the chain's own number of edges
  logic [PATTERN-1:0] pattern [CHAINS];
  int                 errors [CHAINS];

  initial begin
    int edges;
    int bit_index;
    logic expected;

    foreach (pattern[chain, position]) begin
      pattern[chain][position] = $urandom_range(1);
    end
    errors = '{default: 0};

    for (edges = 0; edges < LONGEST + PATTERN; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = edges - LENGTH[chain];
        if (bit_index >= 0 && bit_index < PATTERN) begin
          expected = pattern[chain][bit_index] ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: bit %0d after %0d edges reads %b, expected %b",
                       chain, bit_index, edges, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = edges < PATTERN ? pattern[chain][edges] : 1'b0;
      end
      @(posedge clk);
      #(PERIOD / 4);
    end

    // Summary
    $display("chain  length  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %7d %7d", chain, LENGTH[chain], errors[chain]);
    end
    if (errors.sum() with (item) == 0) begin
      $display("PASS scan shift through %0d chains", CHAINS);
    end else begin
      $error("FAIL scan shift: %0d bits wrong", errors.sum() with (item));
    end
    $finish;
  end

endmodule
