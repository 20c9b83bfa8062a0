// ===========================================================================
// sre_axi_regs.sv  AXI4-Lite slave, register file and shadow sets
// ===========================================================================

module sre_axi_regs #(
  parameter int COEFF_SETS = 8
) (
  input  logic                      axi_clk,
  input  logic                      reset_n,
  input  logic                      sync_reset_n,
  input  logic                      core_in_reset,
  input  logic                      scan_en,
  // Address bits [1:0], data above bit 10 and strobes [3:2] are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  output logic [1:0]                s_axi_bresp,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]               s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic                      irq,
  output logic                      ctrl_enable,
  output logic [1:0]                cfg_delay,
  output logic [2:0]                cfg_shift_trail,
  output logic [2:0]                cfg_shift_lead,
  output logic [COEFF_SETS*90-1:0]  shadow_coeffs,
  output logic                      commit_toggle,
  input  logic                      commit_ack_toggle,
  input  logic [8:0]                status_errors,
  input  logic [2:0]                history_count,
  output logic [8:0]                status_clear,
  output logic                      mbist_start,
  input  logic                      mbist_busy,
  input  logic                      mbist_done,
  input  logic [4:0]                mbist_fail,
  input  logic                      mbist_first_valid,
  input  logic [2:0]                mbist_first_macro,
  input  logic [5:0]                mbist_first_bit,
  input  logic [9:0]                mbist_first_address
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE    = 32'h5352_4501;
  localparam logic [9:0]  WORD_ID     = 10'h000;
  localparam logic [9:0]  WORD_CTRL   = 10'h001;
  localparam logic [9:0]  WORD_CONFIG = 10'h002;
  localparam logic [9:0]  WORD_COMMIT = 10'h003;
  localparam logic [9:0]  WORD_STATUS = 10'h004;
  localparam logic [9:0]  WORD_PARAM  = 10'h005;
  localparam logic [9:0]  WORD_MBIST  = 10'h006;
  localparam logic [9:0]  WORD_MFAIL  = 10'h007;
  localparam logic [5:0]  COEFF_BASE  = 6'h04;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic        aw_valid_q;
  logic [11:2] aw_addr_q;
  logic        w_valid_q;
  logic [10:0] w_data_q;
  logic [1:0]  w_strb_q;
  logic        ar_valid_q;
  logic [11:2] ar_addr_q;

  // No reset here, so that a request held through reset is seen on the
  // release edge and the first access is taken within four cycles.
  always_ff @(posedge axi_clk) begin
    aw_valid_q <= s_axi_awvalid;
    aw_addr_q  <= s_axi_awaddr[11:2];
    w_valid_q  <= s_axi_wvalid;
    w_data_q   <= s_axi_wdata[10:0];
    w_strb_q   <= s_axi_wstrb[1:0];
    ar_valid_q <= s_axi_arvalid;
    ar_addr_q  <= s_axi_araddr[11:2];
  end

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  // A ready is raised only for a valid seen one edge earlier. The master
  // must hold valid until the handshake, so a raised ready always ends in a
  // transfer on the next edge.
  logic        ready_allowed;
  logic        write_ready;
  logic        write_transfer;
  logic        write_request;
  logic        write_busy;
  logic        write_accept;
  logic        write_error;
  logic [11:2] request_address;
  logic [10:0] request_data;
  logic [1:0]  request_strobe;

  assign ready_allowed = sync_reset_n & ~core_in_reset;
  assign write_busy    = write_ready | write_transfer | write_request | s_axi_bvalid;
  assign write_accept  = aw_valid_q & w_valid_q & ~write_busy & ready_allowed;

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_ready     <= 1'b0;
      write_transfer  <= 1'b0;
      write_request   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      request_strobe  <= '0;
      s_axi_bvalid    <= 1'b0;
      s_axi_bresp     <= RESP_OKAY;
    end else begin
      write_ready    <= write_accept;
      write_transfer <= write_ready;
      write_request  <= write_transfer;

      if (write_transfer) begin
        request_address <= aw_addr_q;
        request_data    <= w_data_q;
        request_strobe  <= w_strb_q;
      end

      s_axi_bvalid <= write_request | (s_axi_bvalid & ~s_axi_bready);

      if (write_request) begin
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic       pending;
  logic [9:0] write_word;
  logic       write_coeff;
  logic [2:0] write_set;
  logic [3:0] write_index;

  assign pending     = commit_toggle != commit_ack_toggle;
  assign write_word  = request_address[11:2];
  assign write_set   = 3'(request_address[11:6] - COEFF_BASE);
  assign write_index = request_address[5:2];
  assign write_coeff = request_address[11:6] >= COEFF_BASE
                     && request_address[11:6] < COEFF_BASE + 6'(COEFF_SETS)
                     && write_index <= 4'd8;

  // CONFIG is checked after the byte lanes are merged
  logic [1:0] merged_delay;
  logic [2:0] merged_shift_trail;
  logic [2:0] merged_shift_lead;
  logic       config_invalid;

  assign merged_delay       = request_strobe[0] ? request_data[1:0]  : cfg_delay;
  assign merged_shift_trail = request_strobe[0] ? request_data[6:4]  : cfg_shift_trail;
  assign merged_shift_lead  = request_strobe[1] ? request_data[10:8] : cfg_shift_lead;
  assign config_invalid     = merged_delay > 2'd2 || merged_shift_trail > 3'd4 || merged_shift_lead > 3'd4;

  logic write_mapped;
  logic write_ctrl;
  logic write_config;
  logic write_commit;
  logic write_status;
  logic write_shadow;
  logic write_mbist;

  always_comb begin
    write_mapped = write_coeff;
    case (write_word)
      WORD_ID, WORD_CTRL, WORD_CONFIG, WORD_COMMIT, WORD_STATUS, WORD_PARAM,
      WORD_MBIST, WORD_MFAIL: write_mapped = 1'b1;
      default: ;
    endcase

    write_error = !write_mapped
               || (write_word == WORD_CONFIG && config_invalid)
               || (write_coeff && pending);

    write_ctrl   = write_request && !write_error && write_word == WORD_CTRL;
    write_config = write_request && !write_error && write_word == WORD_CONFIG;
    write_commit = write_request && !write_error && write_word == WORD_COMMIT;
    write_status = write_request && !write_error && write_word == WORD_STATUS;
    write_shadow = write_request && !write_error && write_coeff;
    write_mbist  = write_request && !write_error && write_word == WORD_MBIST;
  end

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  // Register-file fields, synchronous reset
  logic ctrl_irq_enable;

  always_ff @(posedge axi_clk) begin
    if (!sync_reset_n) begin
      ctrl_enable     <= 1'b0;
      ctrl_irq_enable <= 1'b0;
    end else if (write_ctrl && request_strobe[0]) begin
      ctrl_enable     <= request_data[0];
      ctrl_irq_enable <= request_data[1];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!sync_reset_n) begin
      cfg_delay       <= '0;
      cfg_shift_trail <= '0;
      cfg_shift_lead  <= '0;
    end else if (write_config) begin
      cfg_delay       <= merged_delay;
      cfg_shift_trail <= merged_shift_trail;
      cfg_shift_lead  <= merged_shift_lead;
    end
  end

  // Reset loads the acknowledge so that no commit is pending afterwards.
  // While the core is in reset too, the acknowledge loads this toggle, so
  // a constant breaks the loop and both settle at zero.
  // A COMMIT write while one is pending makes no second copy.
  always_ff @(posedge axi_clk) begin
    if (!sync_reset_n) begin
      commit_toggle <= commit_ack_toggle & ~core_in_reset;
    end else if (write_commit && request_strobe[0] && request_data[0] && !pending) begin
      commit_toggle <= ~commit_toggle;
    end
  end

  // Clear mask, high for one axi_clk cycle after the write
  always_ff @(posedge axi_clk) begin
    if (!sync_reset_n) begin
      status_clear <= '0;
    end else if (write_status) begin
      status_clear[7:0] <= request_strobe[0] ? request_data[7:0] : 8'h00;
      status_clear[8]   <= request_strobe[1] & request_data[8];
    end else begin
      status_clear <= '0;
    end
  end

  // Memory test start, high for one axi_clk cycle after the write
  always_ff @(posedge axi_clk) begin
    if (!sync_reset_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_mbist & request_strobe[0] & request_data[0];
    end
  end

  // Shadow sets, identity kernel after reset
  logic shadow_clock;

  sre_clock_gate u_shadow_gate (
    .clk         (axi_clk),
    .enable      (~sync_reset_n | write_shadow),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    if (!sync_reset_n) begin
      for (int s = 0; s < COEFF_SETS; s++) begin
        for (int i = 0; i < 9; i++) begin
          shadow_coeffs[(s*9 + i)*10 +: 10] <= (i == 0) ? 10'd256 : 10'd0;
        end
      end
    end else if (write_shadow) begin
      for (int s = 0; s < COEFF_SETS; s++) begin
        for (int i = 0; i < 9; i++) begin
          if (write_set == 3'(s) && write_index == 4'(i)) begin
            if (request_strobe[0]) shadow_coeffs[(s*9 + i)*10 +: 8]     <= request_data[7:0];
            if (request_strobe[1]) shadow_coeffs[(s*9 + i)*10 + 8 +: 2] <= request_data[9:8];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= ctrl_irq_enable & (|status_errors);
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic        read_transfer;
  logic        read_request;
  logic        read_busy;
  logic        read_accept;
  logic [11:2] read_address;

  assign read_busy   = s_axi_arready | read_transfer | read_request | s_axi_rvalid;
  assign read_accept = ar_valid_q & ~read_busy & ready_allowed;

  // ---------------------------------------------------------------------------
  // Read decode
  // ---------------------------------------------------------------------------

  logic [9:0]  read_word;
  logic        read_coeff;
  logic [2:0]  read_set;
  logic [3:0]  read_index;
  logic        read_error;
  logic [31:0] read_value;

  assign read_word  = read_address[11:2];
  assign read_set   = 3'(read_address[11:6] - COEFF_BASE);
  assign read_index = read_address[5:2];
  assign read_coeff = read_address[11:6] >= COEFF_BASE
                    && read_address[11:6] < COEFF_BASE + 6'(COEFF_SETS)
                    && read_index <= 4'd8;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_word)
      WORD_ID:     read_value = ID_VALUE;
      WORD_CTRL:   read_value = {30'd0, ctrl_irq_enable, ctrl_enable};
      WORD_CONFIG: read_value = {21'd0, cfg_shift_lead, 1'b0, cfg_shift_trail, 2'd0, cfg_delay};
      WORD_COMMIT: read_value = {31'd0, pending};
      WORD_STATUS: read_value = {13'd0, history_count, 7'd0, status_errors};
      WORD_PARAM:  read_value = 32'(COEFF_SETS);
      WORD_MBIST:  read_value = {19'd0, mbist_fail, 6'd0, mbist_done, mbist_busy};
      WORD_MFAIL:  read_value = {mbist_first_valid, 4'd0, mbist_first_macro, 2'd0, mbist_first_bit,
                                 6'd0, mbist_first_address};
      default: begin
        read_error = !read_coeff;
        for (int s = 0; s < COEFF_SETS; s++) begin
          for (int i = 0; i < 9; i++) begin
            if (read_coeff && read_set == 3'(s) && read_index == 4'(i)) begin
              read_value = {22'd0, shadow_coeffs[(s*9 + i)*10 +: 10]};
            end
          end
        end
      end
    endcase
  end

  // Read data is sampled on the edge that raises rvalid
  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_arready <= 1'b0;
      read_transfer <= 1'b0;
      read_request  <= 1'b0;
      read_address  <= '0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
      s_axi_rdata   <= '0;
    end else begin
      s_axi_arready <= read_accept;
      read_transfer <= s_axi_arready;
      read_request  <= read_transfer;

      if (read_transfer) begin
        read_address <= ar_addr_q;
      end

      s_axi_rvalid <= read_request | (s_axi_rvalid & ~s_axi_rready);

      if (read_request) begin
        s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
        s_axi_rdata <= read_error ? 32'd0 : read_value;
      end
    end
  end

endmodule
