// ===========================================================================
// sre_line_strip.sv  One line-store SRAM with packing and row selection
// ===========================================================================

module sre_line_strip #(
  parameter bit LIVE_INPUT = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        read_a,
  input  logic        read_b,
  input  logic        load_a,
  input  logic        load_b,
  input  logic [8:0]  word,
  input  logic        half_b,
  input  logic        use_a,
  input  logic        use_b,

  // A strip takes either the live stream or its upstream neighbour
  // verilator lint_off UNUSEDSIGNAL
  input  logic        write_slot,
  input  logic        live_half,
  input  logic        live_sol,
  input  logic [13:0] live_data,
  input  logic [55:0] cascade_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [55:0] capture,

  input  logic        advance,
  input  logic        preset,
  output logic [13:0] sample_a,
  output logic [13:0] sample_b,
  output logic [13:0] first_a,
  output logic [13:0] first_b,

  // Memory test
  input  logic        test_select,
  input  logic        test_enable,
  input  logic        test_write,
  input  logic [9:0]  test_address,
  input  logic        data_even,
  input  logic        data_odd,
  input  logic        check,
  input  logic        expect_even,
  input  logic        expect_odd,
  output logic        test_fail,
  output logic [5:0]  test_fail_bit
);

  // ---------------------------------------------------------------------------
  // Write source
  // ---------------------------------------------------------------------------

  logic        write;
  logic [9:0]  write_address;
  logic [55:0] write_word;

  if (LIVE_INPUT) begin : g_live

    logic [41:0] staging;
    logic [55:0] pending;
    logic [8:0]  pending_word;
    logic        pending_valid;
    logic [10:0] position;
    logic        packing;
    logic        word_complete;

    assign word_complete = packing & ~live_sol & (position[1:0] == 2'd3);

    // Four samples to a word, unshifted
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        staging  <= '0;
        position <= '0;
        packing  <= 1'b0;
      end else if (live_sol) begin
        staging[13:0] <= live_data;
        position      <= 11'd1;
        packing       <= 1'b1;
      end else if (packing) begin
        if (position[1:0] == 2'd0) staging[13:0]  <= live_data;
        if (position[1:0] == 2'd1) staging[27:14] <= live_data;
        if (position[1:0] == 2'd2) staging[41:28] <= live_data;
        if (position == 11'd2047) packing <= 1'b0;
        position <= position + 11'd1;
      end
    end

    // A complete word waits for the first cycle without a scheduled read,
    // which comes within two cycles, well before the next word completes.
    assign write = pending_valid & ~read_a & ~read_b;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        pending       <= '0;
        pending_word  <= '0;
        pending_valid <= 1'b0;
      end else begin
        if (word_complete) begin
          pending      <= {live_data, staging};
          pending_word <= position[10:2];
        end
        pending_valid <= word_complete | (pending_valid & ~write);
      end
    end

    assign write_address = {live_half, pending_word};
    assign write_word    = pending;

  end else begin : g_cascade

    // In the write slot the upstream capture register holds the word of its
    // older line, two cycles after this strip read the same address.
    assign write         = write_slot;
    assign write_address = {half_b, word};
    assign write_word    = cascade_data;

  end

  // ---------------------------------------------------------------------------
  // Macro and read capture
  // ---------------------------------------------------------------------------

  logic        fetch_a;
  logic        fetch_b;
  logic        enable;
  logic        read_valid;
  logic [9:0]  address;
  // Bits [63:56] are written as zero and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_data;
  // verilator lint_on UNUSEDSIGNAL

  // A read of a line that no row or cascade uses is not issued. Its slot
  // stays free of writes, so the write timing does not depend on the delay.
  assign fetch_a = read_a & use_a;
  assign fetch_b = read_b & use_b;
  assign enable  = fetch_a | fetch_b | write;

  always_comb begin
    if (read_a) begin
      address = {~half_b, word};
    end else if (read_b) begin
      address = {half_b, word};
    end else begin
      address = write_address;
    end
  end

  // The test writes the even bits of a word with one value and the odd
  // bits with another, and leaves bits [63:56] at zero as the pixel path does
  logic [55:0] test_word;

  for (genvar i = 0; i < 56; i++) begin : g_test_word
    assign test_word[i] = (i % 2 == 0) ? data_even : data_odd;
  end

  sre_sram_1024x64 u_sram (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .enable       (enable),
    .write        (write),
    .address      (address),
    .write_data   ({8'd0, write_word}),
    .read_data    (read_data),
    .read_valid   (read_valid),
    .test_select  (test_select),
    .test_enable  (test_enable),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    ({8'd0, test_word})
  );

  // Read data arrives late in the cycle, so it goes straight into a
  // register. The register loads only in the cycle after a read, functional
  // or memory test, because the macro output holds its word in between. In
  // test mode it holds at scan capture, so that it never loads the unknown
  // macro output. The gate's enable also takes scan_en, which the cell ORs
  // in anyway, so that the shift mode's timing sees the clock here.
  logic capture_clock;

  sre_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((read_valid & ~test_mode) | scan_en),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge reset_n) begin
    if (!reset_n) begin
      capture <= '0;
    end else begin
      capture <= read_data[55:0];
    end
  end

  sre_mbist_compare u_compare (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .test_select (test_select),
    .check       (check),
    .expect_even (expect_even),
    .expect_odd  (expect_odd),
    .capture     (capture),
    .fail        (test_fail),
    .fail_bit    (test_fail_bit)
  );

  // ---------------------------------------------------------------------------
  // Word rings
  // ---------------------------------------------------------------------------

  logic [16*14-1:0] ring_a;
  logic [16*14-1:0] ring_b;

  for (genvar i = 0; i < 4; i++) begin : g_slot

    logic        clock_a;
    logic        clock_b;
    logic [55:0] word_a;
    logic [55:0] word_b;

    sre_clock_gate u_gate_a (
      .clk         (clk),
      .enable      (load_a & (word[1:0] == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (clock_a)
    );

    sre_clock_gate u_gate_b (
      .clk         (clk),
      .enable      (load_b & (word[1:0] == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (clock_b)
    );

    always_ff @(posedge clock_a or negedge reset_n) begin
      if (!reset_n) begin
        word_a <= '0;
      end else begin
        word_a <= capture;
      end
    end

    always_ff @(posedge clock_b or negedge reset_n) begin
      if (!reset_n) begin
        word_b <= '0;
      end else begin
        word_b <= capture;
      end
    end

    assign ring_a[i*56 +: 56] = word_a;
    assign ring_b[i*56 +: 56] = word_b;

  end

  // ---------------------------------------------------------------------------
  // Row samples
  // ---------------------------------------------------------------------------

  // Between lines the sample registers hold sample 1 and the index points
  // at sample 2. Sample 0 stays readable in slot 0 until word 4 replaces it.
  logic [3:0] index;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_a <= '0;
      sample_b <= '0;
      index    <= '0;
    end else if (advance) begin
      sample_a <= ring_a[index*14 +: 14];
      sample_b <= ring_b[index*14 +: 14];
      index    <= index + 4'd1;
    end else if (preset) begin
      sample_a <= ring_a[27:14];
      sample_b <= ring_b[27:14];
      index    <= 4'd2;
    end
  end

  assign first_a = ring_a[13:0];
  assign first_b = ring_b[13:0];

endmodule
