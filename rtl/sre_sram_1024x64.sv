// ===========================================================================
// sre_sram_1024x64.sv  Wrapper of the 1024x64 single-port SRAM macro
// ===========================================================================

module sre_sram_1024x64 (
  input  logic        clk,
  // The hand-over assertion is disabled in reset
  // verilator lint_off SYNCASYNCNET
  input  logic        reset_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  output logic        read_valid,

  input  logic        test_select,
  input  logic        test_enable,
  input  logic        test_write,
  input  logic [9:0]  test_address,
  input  logic [63:0] test_data
);

  // ---------------------------------------------------------------------------
  // Memory test multiplexer
  // ---------------------------------------------------------------------------

  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [9:0]  macro_address;
  logic [63:0] macro_data;

  // The macro stays idle while scan shifts, because its inputs then come
  // from shifting flops. The observation registers take the gated nets, so
  // a scan capture, with scan_en low, also tests the gate.
  assign macro_enable  = ~scan_en & (test_select ? test_enable : enable);
  assign macro_write   = ~scan_en & (test_select ? test_write : write);
  assign macro_address = test_select ? test_address : address;
  assign macro_data    = test_select ? test_data : write_data;
  assign macro_read    = macro_enable & ~macro_write;

  // The multiplexer switches only between cycles without a test access, so
  // that the macro never sees a test access next to a switch.
  assert property (@(posedge clk) disable iff (!reset_n)
                   $changed(test_select) |-> !test_enable && !$past(test_enable))
    else $error("memory test multiplexer switched next to a test access");

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  // Full-word writes, BIST port unused
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (macro_address),
    .A_DIN       (macro_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // ---------------------------------------------------------------------------
  // Read flag
  // ---------------------------------------------------------------------------

  // High in the cycle after a read. A_REN stays low in a write, so the macro
  // output changes only after a read and holds its word in every other cycle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= macro_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan observation of the macro inputs
  // ---------------------------------------------------------------------------

  // Scan sees nothing behind the macro, so in test mode these registers
  // capture parities of every macro input that carries logic. They run on
  // the free clock and load zeros outside test mode, so that both modes
  // time the scan path through them.
  logic [3:0] parity;

  // Loaded only by the scan chains
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic [3:0] observe;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    parity[0] = ^macro_address[4:0];
    parity[1] = ^macro_address[9:5];
    parity[2] = macro_enable ^ macro_write ^ macro_read;
    parity[3] = 1'b0;
    for (int i = 0; i < 56; i++) begin
      parity[i % 4] = parity[i % 4] ^ macro_data[i];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      observe <= '0;
    end else begin
      observe <= parity & {4{test_mode}};
    end
  end

endmodule
