// ===========================================================================
// sre_line_store.sv  Five line strips, cascades and access schedule
// ===========================================================================

module sre_line_store (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        schedule_begin,
  input  logic        parity,
  input  logic [1:0]  delay,
  input  logic        trail_advance,
  input  logic        lead_advance,
  input  logic        preset,

  input  logic        trail_sol,
  input  logic [13:0] trail_data,
  input  logic        lead_sol,
  input  logic [13:0] lead_data,

  output logic [55:0] trail_samples,
  output logic [55:0] trail_firsts,
  output logic [83:0] lead_samples,
  output logic [83:0] lead_firsts,

  input  logic        test_select,
  input  logic        test_enable,
  input  logic        test_write,
  input  logic [9:0]  test_address,
  input  logic        data_even,
  input  logic        data_odd,
  input  logic        check,
  input  logic        expect_even,
  input  logic        expect_odd,
  output logic [4:0]  compare_fail,
  output logic [29:0] compare_bit
);

  // Groups of idle schedule between the last word and the gap reads
  localparam logic [2:0] WAIT_GROUPS = 3'd4;

  // ---------------------------------------------------------------------------
  // Access schedule
  // ---------------------------------------------------------------------------

  // Group g reads word g + 2 of both lines at c0 and c1, loads the rings at
  // c2 and c3, and writes the cascaded word at c3. After word 511 and a
  // pause that covers the last live write, words 0 and 1 of the next pair's
  // lines are read with the halves swapped.
  logic       active;
  logic [1:0] phase;
  logic       reading;
  logic       swap;
  logic [8:0] word;
  logic [2:0] wait_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active     <= 1'b0;
      phase      <= '0;
      reading    <= 1'b0;
      swap       <= 1'b0;
      word       <= '0;
      wait_count <= '0;
    end else if (schedule_begin) begin
      active     <= 1'b1;
      phase      <= '0;
      reading    <= 1'b1;
      swap       <= 1'b0;
      word       <= 9'd2;
      wait_count <= '0;
    end else if (active) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        if (reading && !swap) begin
          word <= word + 9'd1;
          if (word == 9'd511) begin
            reading    <= 1'b0;
            wait_count <= WAIT_GROUPS - 3'd1;
          end
        end else if (!reading) begin
          if (wait_count == 3'd0) begin
            reading <= 1'b1;
            swap    <= 1'b1;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end else begin
          word <= word + 9'd1;
          if (word == 9'd1) begin
            active  <= 1'b0;
            reading <= 1'b0;
            swap    <= 1'b0;
          end
        end
      end
    end
  end

  logic read_a;
  logic read_b;
  logic load_a;
  logic load_b;
  logic half_b;

  assign read_a = active & reading & (phase == 2'd0);
  assign read_b = active & reading & (phase == 2'd1);
  assign load_a = active & reading & (phase == 2'd2);
  assign load_b = active & reading & (phase == 2'd3);
  assign half_b = parity ^ swap;

  // ---------------------------------------------------------------------------
  // Lines in use
  // ---------------------------------------------------------------------------

  // Within a line, L0 skips the read of line n-1 at d = 2, and L2 reads line
  // n-5 only at d >= 1 and line n-6 only at d = 2. The gap reads fetch words
  // 0 and 1 for the next pair, whose delay is not sampled until it opens, so
  // they always run.
  logic lead0_use_a;
  logic lead2_use_a;
  logic lead2_use_b;

  assign lead0_use_a = swap | (delay != 2'd2);
  assign lead2_use_a = swap | (delay != 2'd0);
  assign lead2_use_b = swap | (delay == 2'd2);

  // ---------------------------------------------------------------------------
  // Strips
  // ---------------------------------------------------------------------------

  logic [55:0] capture_trail0;
  logic [55:0] capture_lead0;
  logic [55:0] capture_lead1;

  // The last strip of each cascade has no downstream neighbour
  // verilator lint_off UNUSEDSIGNAL
  logic [55:0] capture_trail1;
  logic [55:0] capture_lead2;
  // verilator lint_on UNUSEDSIGNAL

  sre_line_strip #(.LIVE_INPUT(1'b1)) u_trail0 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_a        (read_a),
    .read_b        (read_b),
    .load_a        (load_a),
    .load_b        (load_b),
    .word          (word),
    .half_b        (half_b),
    .use_a         (1'b1),
    .use_b         (1'b1),
    .write_slot    (load_b),
    .live_half     (parity),
    .live_sol      (trail_sol),
    .live_data     (trail_data),
    .cascade_data  (56'd0),
    .capture       (capture_trail0),
    .advance       (trail_advance),
    .preset        (preset),
    .sample_a      (trail_samples[0*14 +: 14]),
    .sample_b      (trail_samples[1*14 +: 14]),
    .first_a       (trail_firsts[0*14 +: 14]),
    .first_b       (trail_firsts[1*14 +: 14]),
    .test_select   (test_select),
    .test_enable   (test_enable),
    .test_write    (test_write),
    .test_address  (test_address),
    .data_even     (data_even),
    .data_odd      (data_odd),
    .check         (check),
    .expect_even   (expect_even),
    .expect_odd    (expect_odd),
    .test_fail     (compare_fail[0]),
    .test_fail_bit (compare_bit[0*6 +: 6])
  );

  sre_line_strip #(.LIVE_INPUT(1'b0)) u_trail1 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_a        (read_a),
    .read_b        (read_b),
    .load_a        (load_a),
    .load_b        (load_b),
    .word          (word),
    .half_b        (half_b),
    .use_a         (1'b1),
    .use_b         (1'b1),
    .write_slot    (load_b),
    .live_half     (parity),
    .live_sol      (1'b0),
    .live_data     (14'd0),
    .cascade_data  (capture_trail0),
    .capture       (capture_trail1),
    .advance       (trail_advance),
    .preset        (preset),
    .sample_a      (trail_samples[2*14 +: 14]),
    .sample_b      (trail_samples[3*14 +: 14]),
    .first_a       (trail_firsts[2*14 +: 14]),
    .first_b       (trail_firsts[3*14 +: 14]),
    .test_select   (test_select),
    .test_enable   (test_enable),
    .test_write    (test_write),
    .test_address  (test_address),
    .data_even     (data_even),
    .data_odd      (data_odd),
    .check         (check),
    .expect_even   (expect_even),
    .expect_odd    (expect_odd),
    .test_fail     (compare_fail[1]),
    .test_fail_bit (compare_bit[1*6 +: 6])
  );

  sre_line_strip #(.LIVE_INPUT(1'b1)) u_lead0 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_a        (read_a),
    .read_b        (read_b),
    .load_a        (load_a),
    .load_b        (load_b),
    .word          (word),
    .half_b        (half_b),
    .use_a         (lead0_use_a),
    .use_b         (1'b1),
    .write_slot    (load_b),
    .live_half     (parity),
    .live_sol      (lead_sol),
    .live_data     (lead_data),
    .cascade_data  (56'd0),
    .capture       (capture_lead0),
    .advance       (lead_advance),
    .preset        (preset),
    .sample_a      (lead_samples[0*14 +: 14]),
    .sample_b      (lead_samples[1*14 +: 14]),
    .first_a       (lead_firsts[0*14 +: 14]),
    .first_b       (lead_firsts[1*14 +: 14]),
    .test_select   (test_select),
    .test_enable   (test_enable),
    .test_write    (test_write),
    .test_address  (test_address),
    .data_even     (data_even),
    .data_odd      (data_odd),
    .check         (check),
    .expect_even   (expect_even),
    .expect_odd    (expect_odd),
    .test_fail     (compare_fail[2]),
    .test_fail_bit (compare_bit[2*6 +: 6])
  );

  sre_line_strip #(.LIVE_INPUT(1'b0)) u_lead1 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_a        (read_a),
    .read_b        (read_b),
    .load_a        (load_a),
    .load_b        (load_b),
    .word          (word),
    .half_b        (half_b),
    .use_a         (1'b1),
    .use_b         (1'b1),
    .write_slot    (load_b),
    .live_half     (parity),
    .live_sol      (1'b0),
    .live_data     (14'd0),
    .cascade_data  (capture_lead0),
    .capture       (capture_lead1),
    .advance       (lead_advance),
    .preset        (preset),
    .sample_a      (lead_samples[2*14 +: 14]),
    .sample_b      (lead_samples[3*14 +: 14]),
    .first_a       (lead_firsts[2*14 +: 14]),
    .first_b       (lead_firsts[3*14 +: 14]),
    .test_select   (test_select),
    .test_enable   (test_enable),
    .test_write    (test_write),
    .test_address  (test_address),
    .data_even     (data_even),
    .data_odd      (data_odd),
    .check         (check),
    .expect_even   (expect_even),
    .expect_odd    (expect_odd),
    .test_fail     (compare_fail[3]),
    .test_fail_bit (compare_bit[3*6 +: 6])
  );

  sre_line_strip #(.LIVE_INPUT(1'b0)) u_lead2 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_a        (read_a),
    .read_b        (read_b),
    .load_a        (load_a),
    .load_b        (load_b),
    .word          (word),
    .half_b        (half_b),
    .use_a         (lead2_use_a),
    .use_b         (lead2_use_b),
    .write_slot    (load_b),
    .live_half     (parity),
    .live_sol      (1'b0),
    .live_data     (14'd0),
    .cascade_data  (capture_lead1),
    .capture       (capture_lead2),
    .advance       (lead_advance),
    .preset        (preset),
    .sample_a      (lead_samples[4*14 +: 14]),
    .sample_b      (lead_samples[5*14 +: 14]),
    .first_a       (lead_firsts[4*14 +: 14]),
    .first_b       (lead_firsts[5*14 +: 14]),
    .test_select   (test_select),
    .test_enable   (test_enable),
    .test_write    (test_write),
    .test_address  (test_address),
    .data_even     (data_even),
    .data_odd      (data_odd),
    .check         (check),
    .expect_even   (expect_even),
    .expect_odd    (expect_odd),
    .test_fail     (compare_fail[4]),
    .test_fail_bit (compare_bit[4*6 +: 6])
  );

endmodule
