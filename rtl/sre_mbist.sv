// ===========================================================================
// sre_mbist.sv  March C- memory test controller
// ===========================================================================

module sre_mbist (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        sync_reset_n,
  input  logic        scan_en,

  input  logic        start_request,

  output logic        test_select,
  output logic        test_enable,
  output logic        test_write,
  output logic [9:0]  test_address,
  output logic        data_even,
  output logic        data_odd,
  output logic        check,
  output logic        expect_even,
  output logic        expect_odd,

  input  logic [4:0]  compare_fail,
  input  logic [29:0] compare_bit,

  output logic        busy,
  output logic        done,
  output logic [4:0]  fail,
  output logic        first_valid,
  output logic [2:0]  first_macro,
  output logic [5:0]  first_bit,
  output logic [9:0]  first_address
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  // The request lasts one axi_clk cycle, two clk cycles; only its first
  // cycle counts, so a request that meets the end of a test starts none.
  logic start_seen;
  logic start_now;
  logic finish;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_request;
    end
  end

  assign start_now = start_request & ~start_seen & ~busy;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // Read by the register file, so it takes the synchronous reset and runs
  // on the free clock
  logic       recording;
  logic [9:0] address_record;
  logic [2:0] lowest_macro;
  logic [5:0] lowest_bit;

  assign recording = busy & (|compare_fail) & ~first_valid;

  always_comb begin
    lowest_macro = '0;
    lowest_bit   = '0;
    for (int m = 4; m >= 0; m--) begin
      if (compare_fail[m]) begin
        lowest_macro = 3'(m);
        lowest_bit   = compare_bit[m*6 +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start_now) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (finish) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_reset_n) begin
      fail <= '0;
    end else if (start_now) begin
      fail <= '0;
    end else if (busy) begin
      fail <= fail | compare_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_reset_n) begin
      first_valid   <= 1'b0;
      first_macro   <= '0;
      first_bit     <= '0;
      first_address <= '0;
    end else if (start_now) begin
      first_valid   <= 1'b0;
      first_macro   <= '0;
      first_bit     <= '0;
      first_address <= '0;
    end else if (recording) begin
      first_valid   <= 1'b1;
      first_macro   <= lowest_macro;
      first_bit     <= lowest_bit;
      first_address <= address_record;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer clock
  // ---------------------------------------------------------------------------

  logic test_clock;

  sre_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | start_now),
    .test_enable (scan_en),
    .gated_clk   (test_clock)
  );

  // ---------------------------------------------------------------------------
  // March sequence
  // ---------------------------------------------------------------------------

  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0), up(r0), first on the solid background, then on the
  // alternating one.
  logic       starting;
  logic       running;
  logic       background;
  logic [2:0] element;
  logic       second;
  logic [9:0] address;
  logic [1:0] drain;

  logic two_ops;
  logic descending;
  logic last_address;
  logic last_element;
  logic step_address;
  logic keep_address;

  assign two_ops      = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign last_address = descending ? (address == 10'd0) : (address == 10'd1023);
  assign last_element = element == LAST_ELEMENT;
  assign step_address = ~two_ops | second;

  // Elements 3 and 5 begin where elements 2 and 4 ended
  assign keep_address = (element == 3'd2) | (element == 3'd4);

  always_ff @(posedge test_clock or negedge reset_n) begin
    if (!reset_n) begin
      starting   <= 1'b0;
      running    <= 1'b0;
      background <= 1'b0;
      element    <= '0;
      second     <= 1'b0;
      address    <= '0;
      drain      <= '0;
    end else if (start_now) begin
      starting   <= 1'b1;
      running    <= 1'b0;
      background <= 1'b0;
      element    <= '0;
      second     <= 1'b0;
      address    <= '0;
      drain      <= '0;
    end else if (starting) begin
      starting <= 1'b0;
      running  <= 1'b1;
    end else if (running) begin
      if (!step_address) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 10'd1 : address + 10'd1;
        end else begin
          if (!keep_address) address <= descending ? address - 10'd1 : address + 10'd1;
          if (!last_element) begin
            element <= element + 3'd1;
          end else begin
            element    <= '0;
            background <= 1'b1;
            if (background) begin
              running <= 1'b0;
              drain   <= 2'd3;
            end
          end
        end
      end
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
    end
  end

  assign finish = drain == 2'd1;

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------

  logic write_value;
  logic read_value;

  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign read_value  = (element == 3'd2) | (element == 3'd4);

  assign test_select  = busy;
  assign test_enable  = running;
  assign test_write   = running & ((element == 3'd0) | second);
  assign test_address = address;
  assign data_even    = write_value;
  assign data_odd     = write_value ^ background;

  // ---------------------------------------------------------------------------
  // Compare pipeline
  // ---------------------------------------------------------------------------

  // The macro samples the access at the end of its cycle, the strip captures
  // the word one edge later, and the compare unit registers its result on
  // the edge after that.
  logic       check_issued;
  logic       expect_even_issued;
  logic       expect_odd_issued;
  logic [9:0] address_issued;
  logic [9:0] address_compared;

  always_ff @(posedge test_clock or negedge reset_n) begin
    if (!reset_n) begin
      check_issued       <= 1'b0;
      expect_even_issued <= 1'b0;
      expect_odd_issued  <= 1'b0;
      address_issued     <= '0;
      check              <= 1'b0;
      expect_even        <= 1'b0;
      expect_odd         <= 1'b0;
      address_compared   <= '0;
      address_record     <= '0;
    end else begin
      check_issued       <= running & ~test_write;
      expect_even_issued <= read_value;
      expect_odd_issued  <= read_value ^ background;
      address_issued     <= address;
      check              <= check_issued;
      expect_even        <= expect_even_issued;
      expect_odd         <= expect_odd_issued;
      address_compared   <= address_issued;
      address_record     <= address_compared;
    end
  end

endmodule
