// ===========================================================================
// reset_state_tb.sv  Control outputs after minimum resets from unknown state
// ===========================================================================

`timescale 1ns / 1ps

module reset_state_tb;

  localparam real CLK_PERIOD = 9.71;
  localparam int  CHECKED    = 64;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  wire        out_valid;
  wire        out_sol;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;
  wire        irq;

  tallapoosa_sre dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .pix_trail_valid (1'b0),
    .pix_trail_sol   (1'b0),
    .pix_trail_gain  (3'd0),
    .pix_trail_data  (14'd0),
    .pix_lead_valid  (1'b0),
    .pix_lead_sol    (1'b0),
    .pix_lead_gain   (3'd0),
    .pix_lead_data   (14'd0),
    .out_valid       (out_valid),
    .out_sol         (out_sol),
    .out_data        (),
    .s_axi_awaddr    (12'd0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b0),
    .s_axi_araddr    (12'd0),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b0),
    .irq             (irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  // axi_clk rises with every second rising edge of clk
  always begin
    #(CLK_PERIOD / 2);
    clk = 1'b1;
    axi_clk = !axi_clk;
    #(CLK_PERIOD / 2);
    clk = 1'b0;
  end

  wire [11:0] controls = {out_valid, out_sol, s_axi_awready, s_axi_wready, s_axi_arready,
                          s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp, irq};

  // Unknown registers, listed from the netlist
  `include "registers.svh"

  // ---------------------------------------------------------------------------
  // Reset and check
  // ---------------------------------------------------------------------------

  initial begin
    int unknown_cycles = 0;

    // A few cycles from the unknown state, then both resets from a falling
    // edge of clk in the low half of axi_clk
    repeat (3) @(negedge axi_clk);
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    // Minimum lengths: 4 clk and 4 axi_clk cycles
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    axi_rst_n = 1'b1;

    repeat (CHECKED) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        if (unknown_cycles < 4) begin
          $display("%0.2f ns: unknown control outputs: out_valid %b out_sol %b awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b irq %b",
                   $realtime, out_valid, out_sol, s_axi_awready, s_axi_wready, s_axi_arready,
                   s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp, irq);
        end
        unknown_cycles++;
      end
    end

    report_unknown_registers();
    if (unknown_cycles == 0) begin
      $display("PASS every control output known for %0d cycles after reset", CHECKED);
    end else begin
      $error("FAIL control outputs unknown in %0d of %0d cycles after reset", unknown_cycles, CHECKED);
    end
    $finish;
  end

endmodule
