// ===========================================================================
// shift_power_tb.sv  Shift of random data through every chain, for its power
// ===========================================================================

`timescale 1ns / 1ps

`ifndef SHIFT_FILLS
`define SHIFT_FILLS 4
`endif

module shift_power_tb;

  // Chain lengths and inversions, traced from the netlist
  `include "chains.svh"

  localparam real PERIOD = 40.0;
  localparam int  FILLS  = `SHIFT_FILLS;
  localparam int  EDGES  = FILLS * LONGEST;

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
  logic [EDGES-1:0] pattern [CHAINS];
  int               errors [CHAINS];
  int               checked;

  initial begin
    int bit_index;
    logic expected;

    foreach (pattern[chain, position]) begin
      pattern[chain][position] = $urandom_range(1);
    end
    errors = '{default: 0};
    checked = 0;

    for (int edges = 0; edges < EDGES; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = edges - LENGTH[chain];
        if (bit_index >= 0) begin
          expected = pattern[chain][bit_index] ^ INVERTED[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: bit %0d after %0d edges reads %b, expected %b",
                       chain, bit_index, edges, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edges];
      end
      @(posedge clk);
      #(PERIOD / 4);
    end

    // Summary
    $display("shift_power: %0d edges of %0.1f ns, %0d fills of the longest chain (%0d flops)",
             EDGES, PERIOD, FILLS, LONGEST);
    $display("chain  length  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %7d %7d", chain, LENGTH[chain], errors[chain]);
    end
    if (errors.sum() with (item) == 0 && checked > 0) begin
      $display("PASS random shift through %0d chains, %0d bits checked at scan_out", CHAINS, checked);
    end else begin
      $error("FAIL random shift: %0d bits wrong", errors.sum() with (item));
    end
    $finish;
  end

endmodule

// ---------------------------------------------------------------------------
// Accesses of each SRAM
// ---------------------------------------------------------------------------

// Counts, at each rising edge of a macro's clock from the start of the
// activity window (+window_from_ns), the accesses: A_MEN high with A_WEN or
// A_REN high, as the macro's Liberty counts an access
module shift_sram_monitor (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN
);

  int  edges = 0;
  int  accesses = 0;
  int  writes = 0;
  int  reads = 0;
  int  unknown = 0;
  real from;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from)) begin
      from = 0.0;
    end
  end

  always @(posedge A_CLK) begin
    if ($realtime >= from) begin
      edges++;
      if ($isunknown({A_MEN, A_WEN, A_REN})) begin
        unknown++;
      end
      if (A_MEN === 1'b1 && (A_WEN === 1'b1 || A_REN === 1'b1)) begin
        accesses++;
      end
      if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
        writes++;
      end
      if (A_MEN === 1'b1 && A_REN === 1'b1 && A_WEN !== 1'b1) begin
        reads++;
      end
    end
  end

  final begin
    $display("shift_power: macro %m edges %0d accesses %0d writes %0d reads %0d unknown %0d",
             edges, accesses, writes, reads, unknown);
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist shift_sram_monitor monitor (.*);
