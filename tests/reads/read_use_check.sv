// ===========================================================================
// read_use_check.sv  Line-store reads against the lines in use
// ===========================================================================

// Taps inside sre_line_store: reset_n, scan_en, test_select, delay (the
// pair's sampled delay), read_a, read_b, swap, half_b and word of the
// schedule, and A_MEN, A_WEN and A_ADDR of u_sram.u_macro in each of the
// five strips. A read with address bit 9 equal to ~half_b is of the newer
// line of its strip.

`timescale 1ns / 1ps

module read_use_check (
  input logic       clk,
  input logic       reset_n,
  input logic       scan_en,
  input logic       test_select,
  input logic [1:0] delay,
  input logic       read_a,
  input logic       read_b,
  input logic       swap,
  input logic       half_b,
  input logic [8:0] word,
  input logic [4:0] macro_enable,
  input logic [4:0] macro_write,
  input logic [4:0] macro_half
);

  localparam int    STRIPS = 5;
  localparam int    SHOWN  = 4;
  localparam string NAME [STRIPS] = '{"T0", "T1", "L0", "L1", "L2"};

  // Age of the newer line of each strip, in pairs before the current one
  localparam int NEWER_AGE [STRIPS] = '{1, 3, 1, 3, 5};

  // ---------------------------------------------------------------------------
  // Lines in use
  // ---------------------------------------------------------------------------

  // Trailing rows are lines n-4 to n, leading rows n-d-4 to n-d. The older
  // line of T0, L0 and L1 is also written into the next strip.
  function automatic bit line_used(int strip, bit older, int d);
    int  age;
    bit  leading;
    bit  row;
    bit  cascade;
    age     = NEWER_AGE[strip] + (older ? 1 : 0);
    leading = strip >= 2;
    row     = leading ? (age >= d && age <= d + 4) : (age <= 4);
    cascade = older && strip != 1 && strip != 4;
    return row || cascade;
  endfunction

  // ---------------------------------------------------------------------------
  // Read tally
  // ---------------------------------------------------------------------------

  int reads     [STRIPS];
  int expected  [STRIPS];
  int unused    [STRIPS];
  int missed    [STRIPS];
  int slots     [3];
  int flagged = 0;

  string need_delays = "";

  initial begin
    void'($value$plusargs("read_use_delays=%s", need_delays));
    foreach (reads[s]) begin
      reads[s]    = 0;
      expected[s] = 0;
      unused[s]   = 0;
      missed[s]   = 0;
    end
    foreach (slots[d]) slots[d] = 0;
  end

  function automatic void report(string message);
    flagged++;
    if (flagged <= SHOWN)
      $display("read_use: %0.2f ns: %s", $realtime, message);
  endfunction

  always @(posedge clk) begin
    if (reset_n === 1'b1 && scan_en === 1'b0 && test_select === 1'b0) begin
      if (read_a === 1'b1 && !swap && delay <= 2'd2)
        slots[delay]++;

      for (int s = 0; s < STRIPS; s++) begin
        bit read;
        bit older;
        bit slot;
        bit used;

        read  = macro_enable[s] === 1'b1 && macro_write[s] === 1'b0;
        slot  = read_a === 1'b1 || read_b === 1'b1;
        older = macro_half[s] === half_b;
        if (!read && slot)
          older = read_b === 1'b1;

        // The gap reads fetch words 0 and 1 for the next pair, whose delay
        // is not known yet, so every one of them is needed.
        used = swap === 1'b1 || line_used(s, older, int'(delay));

        if (read)
          reads[s]++;
        if (slot && used)
          expected[s]++;

        if (read && !used) begin
          unused[s]++;
          report($sformatf("%s reads line %s (n-%0d) at d = %0d, word %0d, which no row or cascade uses",
                           NAME[s], older ? "b" : "a", NEWER_AGE[s] + older, delay, word));
        end else if (read && !slot) begin
          unused[s]++;
          report($sformatf("%s reads outside the read slots", NAME[s]));
        end else if (!read && slot && used) begin
          missed[s]++;
          report($sformatf("%s skips the read of line %s (n-%0d) at d = %0d",
                           NAME[s], older ? "b" : "a", NEWER_AGE[s] + older, delay));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  final begin
    int total;
    int uncovered;

    total     = 0;
    uncovered = 0;
    for (int s = 0; s < STRIPS; s++) begin
      $display("read_use: %s  reads %7d  expected %7d  unused %5d  missed %5d",
               NAME[s], reads[s], expected[s], unused[s], missed[s]);
      total += reads[s];
    end
    $display("read_use: schedule words at d = 0, 1, 2: %0d %0d %0d", slots[0], slots[1], slots[2]);

    // Each delay that the run must exercise, as digits, such as 012
    for (int i = 0; i < need_delays.len(); i++) begin
      int d;
      d = need_delays[i] - "0";
      if (d < 0 || d > 2) begin
        $display("read_use: bad delay '%s' in +read_use_delays", need_delays.substr(i, i));
        uncovered++;
      end else if (slots[d] == 0) begin
        $display("read_use: no reads at d = %0d", d);
        uncovered++;
      end
    end

    if (total == 0)
      $display("read_use: FAIL no functional reads");
    else if (flagged != 0)
      $display("read_use: FAIL %0d flagged reads", flagged);
    else if (uncovered != 0)
      $display("read_use: FAIL %0d delays not exercised", uncovered);
    else
      $display("read_use: PASS %0d reads, none flagged", total);
  end

endmodule

bind sre_line_store read_use_check u_read_use_check (
  .clk            (clk),
  .reset_n        (reset_n),
  .scan_en        (scan_en),
  .test_select    (test_select),
  .delay          (delay),
  .read_a         (read_a),
  .read_b         (read_b),
  .swap           (swap),
  .half_b         (half_b),
  .word           (word),
  .macro_enable   ({u_lead2.u_sram.u_macro.A_MEN, u_lead1.u_sram.u_macro.A_MEN,
                    u_lead0.u_sram.u_macro.A_MEN, u_trail1.u_sram.u_macro.A_MEN,
                    u_trail0.u_sram.u_macro.A_MEN}),
  .macro_write    ({u_lead2.u_sram.u_macro.A_WEN, u_lead1.u_sram.u_macro.A_WEN,
                    u_lead0.u_sram.u_macro.A_WEN, u_trail1.u_sram.u_macro.A_WEN,
                    u_trail0.u_sram.u_macro.A_WEN}),
  .macro_half     ({u_lead2.u_sram.u_macro.A_ADDR[9], u_lead1.u_sram.u_macro.A_ADDR[9],
                    u_lead0.u_sram.u_macro.A_ADDR[9], u_trail1.u_sram.u_macro.A_ADDR[9],
                    u_trail0.u_sram.u_macro.A_ADDR[9]})
);
