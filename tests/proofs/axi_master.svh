// ===========================================================================
// axi_master.svh  AXI4-Lite master held to the handshake rules
// ===========================================================================

  // A valid seen at an edge without its ready stays up with the same
  // payload. The master may drop it only while the bus reset is asserted.
  logic        aw_offered;
  logic        w_offered;
  logic        ar_offered;
  logic [11:0] aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic [11:0] ar_address;

  always_ff @(posedge axi_clk) begin
    aw_offered <= s_axi_awvalid & ~original_s_axi_awready;
    w_offered  <= s_axi_wvalid & ~original_s_axi_wready;
    ar_offered <= s_axi_arvalid & ~original_s_axi_arready;
    aw_address <= s_axi_awaddr;
    w_data     <= s_axi_wdata;
    w_strobe   <= s_axi_wstrb;
    ar_address <= s_axi_araddr;
  end

  always_comb begin
    if (started && reset_n) begin
      if (aw_offered) assume (s_axi_awvalid && s_axi_awaddr == aw_address);
      if (w_offered)  assume (s_axi_wvalid && s_axi_wdata == w_data && s_axi_wstrb == w_strobe);
      if (ar_offered) assume (s_axi_arvalid && s_axi_araddr == ar_address);
    end
  end
