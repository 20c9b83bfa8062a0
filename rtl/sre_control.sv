// ===========================================================================
// sre_control.sv  Line pairing, time base, history and status
// ===========================================================================

module sre_control (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       sync_reset_n,

  input  logic       ctrl_enable,
  input  logic       test_hold,
  input  logic [1:0] cfg_delay,
  input  logic [2:0] cfg_shift_trail,
  input  logic [2:0] cfg_shift_lead,
  input  logic [8:0] status_clear,
  output logic [8:0] status_errors,
  output logic [2:0] history_count,
  output logic       core_in_reset,

  input  logic       trail_sol,
  input  logic       lead_sol,
  input  logic [2:0] trail_gain,
  input  logic [2:0] lead_gain,
  input  logic [3:0] trail_errors,
  input  logic [3:0] lead_errors,
  input  logic       trail_line_end,
  input  logic       lead_line_end,
  input  logic       input_error,
  output logic       trail_check,
  output logic       lead_check,
  output logic [3:0] trail_tap,
  output logic [3:0] lead_tap,

  output logic       schedule_begin,
  output logic       parity,
  output logic [1:0] pair_delay,
  output logic       trail_advance,
  output logic       lead_advance,
  output logic       preset,

  output logic       window_start,
  output logic       window_shift,
  output logic       window_end,
  output logic       trail_use_first,
  output logic       lead_use_first,
  output logic [1:0] window_delay,

  output logic       line_start,
  output logic       core_enabled,
  output logic       lane_load,
  output logic [2:0] lane0_gain,
  output logic [2:0] lane1_gain,

  output logic       lane_clock_enable,
  output logic       valid_s4,
  output logic       sol_s4,
  output logic       drop
);

  localparam logic [10:0] LAST_PAIR   = 11'd2047;
  localparam logic [2:0]  JOIN_CYCLES = 3'd4;
  localparam logic [2:0]  HISTORY_MAX = 3'd6;

  // ---------------------------------------------------------------------------
  // Error detection
  // ---------------------------------------------------------------------------

  logic skew_detected;
  logic error_detected;
  logic error_previous;
  logic blocked;

  // A memory test holds the pixel path as a detection does, without a
  // status bit
  assign error_detected = input_error | skew_detected | test_hold;

  // A sol re-arms only when it reached the port after the detection cycle,
  // so the input register contents of that cycle and the next are ignored.
  assign blocked = error_detected | error_previous;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      error_previous <= 1'b0;
    end else begin
      error_previous <= error_detected;
    end
  end

  // ---------------------------------------------------------------------------
  // Pair opening and joining
  // ---------------------------------------------------------------------------

  logic       trail_sol_taken;
  logic       lead_sol_taken;
  logic [2:0] pair_age;
  logic       pair_open;
  logic       opening;
  logic       ignored_opening;

  assign trail_sol_taken = trail_sol & ~blocked;
  assign lead_sol_taken  = lead_sol & ~blocked;

  // Ages 1 to 4 form the join window, age 5 is the skew check
  assign pair_open       = (pair_age != 3'd0) & (pair_age <= JOIN_CYCLES);
  assign opening         = (trail_sol_taken | lead_sol_taken) & ~pair_open;
  assign ignored_opening = opening & ~ctrl_enable;
  assign line_start      = opening;

  logic       pair_accepted;
  logic [1:0] delay;
  logic [2:0] shift_trail;
  logic [2:0] shift_lead;
  logic       produce;
  logic       start_pending;
  logic       window_busy;
  logic       holding;

  // While a pair waits for its start or loads its window, its sampled
  // settings apply. Otherwise the register file does, and those are the
  // values that a pair opening in this cycle samples. Selecting on state
  // rather than on the sol keeps the input register out of these paths.
  logic [1:0] delay_now;
  logic [2:0] shift_trail_now;
  logic [2:0] shift_lead_now;
  logic       delay_wide;
  logic       trail_shifted;
  logic       lead_shifted;
  logic       count_ready;
  logic       produce_now;

  assign holding         = start_pending | window_busy;
  assign delay_now       = holding ? delay : cfg_delay;
  assign shift_trail_now = holding ? shift_trail : cfg_shift_trail;
  assign shift_lead_now  = holding ? shift_lead : cfg_shift_lead;
  assign delay_wide      = delay_now != 2'd0;
  assign trail_shifted   = shift_trail_now != 3'd0;
  assign lead_shifted    = shift_lead_now != 3'd0;
  assign count_ready     = history_count >= (3'd4 + {1'b0, cfg_delay});
  assign produce_now     = holding ? produce : (ctrl_enable & count_ready);
  assign window_delay    = delay_now;
  assign pair_delay      = delay;
  assign core_enabled    = pair_accepted;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_accepted <= 1'b0;
      delay         <= '0;
      shift_trail   <= '0;
      shift_lead    <= '0;
      produce       <= 1'b0;
    end else if (opening) begin
      pair_accepted <= ctrl_enable;
      delay         <= cfg_delay;
      shift_trail   <= cfg_shift_trail;
      shift_lead    <= cfg_shift_lead;
      produce       <= ctrl_enable & count_ready;
    end
  end

  logic trail_arrived;
  logic lead_arrived;
  logic trail_arrive;
  logic lead_arrive;
  logic enable_now;

  assign enable_now   = opening ? ctrl_enable : pair_accepted;
  assign trail_arrive = trail_sol_taken & ~(pair_open & trail_arrived);
  assign lead_arrive  = lead_sol_taken & ~(pair_open & lead_arrived);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_age      <= '0;
      trail_arrived <= 1'b0;
      lead_arrived  <= 1'b0;
    end else if (error_detected) begin
      pair_age      <= '0;
      trail_arrived <= 1'b0;
      lead_arrived  <= 1'b0;
    end else begin
      if (opening) begin
        pair_age <= 3'd1;
      end else if (pair_age > JOIN_CYCLES) begin
        pair_age <= 3'd0;
      end else if (pair_age != 3'd0) begin
        pair_age <= pair_age + 3'd1;
      end

      if (opening) begin
        trail_arrived <= trail_arrive;
        lead_arrived  <= lead_arrive;
      end else begin
        if (trail_arrive) trail_arrived <= 1'b1;
        if (lead_arrive) lead_arrived <= 1'b1;
      end
    end
  end

  // Skew check in the fifth cycle after the first sol
  logic skew_now;

  assign skew_now = (pair_age > JOIN_CYCLES) & pair_accepted & ~(trail_arrived & lead_arrived) & ~error_detected;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      skew_detected <= 1'b0;
    end else begin
      skew_detected <= skew_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing check arming
  // ---------------------------------------------------------------------------

  logic disarm;
  logic trail_armed;
  logic lead_armed;

  assign disarm = error_detected | ignored_opening;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      trail_armed <= 1'b0;
      lead_armed  <= 1'b0;
    end else if (disarm) begin
      trail_armed <= 1'b0;
      lead_armed  <= 1'b0;
    end else begin
      if (trail_arrive & enable_now) trail_armed <= 1'b1;
      if (lead_arrive & enable_now) lead_armed <= 1'b1;
    end
  end

  assign trail_check = trail_armed & ~disarm;
  assign lead_check  = lead_armed & ~disarm;

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------

  // The window starts in port cycle P + 1. An array is ready once its sol
  // has been in the input register for max(1 - s, 0) cycles. When the last
  // live sol carries a shift, the start is the cycle of that sol itself.
  logic start_candidate;
  logic trail_ready;
  logic lead_ready;
  logic start_now;

  assign start_candidate = holding ? start_pending : (ctrl_enable & ~pair_open);
  assign trail_ready     = (start_pending & trail_arrived) | (trail_arrive & trail_shifted);
  assign lead_ready      = (start_pending & lead_arrived) | (lead_arrive & lead_shifted) | delay_wide;
  assign start_now       = ~error_detected & start_candidate & trail_ready & lead_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_pending <= 1'b0;
    end else if (error_detected) begin
      start_pending <= 1'b0;
    end else if (opening) begin
      start_pending <= ctrl_enable & ~start_now;
    end else if (start_now) begin
      start_pending <= 1'b0;
    end
  end

  // Delay line taps count the cycles from each sol to the start
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      trail_tap <= '0;
      lead_tap  <= '0;
    end else begin
      if (trail_arrive) begin
        trail_tap <= start_now ? 4'(shift_trail_now) - 4'd1 : 4'(shift_trail_now);
      end else if (start_pending & ~start_now) begin
        trail_tap <= trail_tap + 4'd1;
      end

      if (lead_arrive) begin
        lead_tap <= start_now ? 4'(shift_lead_now) - 4'd1 : 4'(shift_lead_now);
      end else if (start_pending & ~start_now) begin
        lead_tap <= lead_tap + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      schedule_begin <= 1'b0;
    end else begin
      schedule_begin <= start_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Window sequence
  // ---------------------------------------------------------------------------

  logic [10:0] window_position;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_busy     <= 1'b0;
      window_position <= '0;
    end else if (error_detected) begin
      window_busy     <= 1'b0;
    end else if (start_now) begin
      window_busy     <= 1'b1;
      window_position <= 11'd1;
    end else if (window_busy) begin
      if (window_position == LAST_PAIR) window_busy <= 1'b0;
      window_position <= window_position + 11'd1;
    end
  end

  assign window_start = start_now;
  assign window_shift = window_busy & (window_position != LAST_PAIR);
  assign window_end   = window_busy & (window_position == LAST_PAIR);

  // Columns left of the shift take sample 0 of their row. The edge
  // counters have run out by the time the next window starts.
  logic [2:0] trail_edge;
  logic [2:0] lead_edge;

  assign trail_use_first = (start_now & trail_shifted) | (trail_edge != 3'd0);
  assign lead_use_first  = (start_now & lead_shifted) | (lead_edge != 3'd0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      trail_edge <= '0;
      lead_edge  <= '0;
    end else if (start_now) begin
      trail_edge <= trail_shifted ? shift_trail_now - 3'd1 : 3'd0;
      lead_edge  <= lead_shifted ? shift_lead_now - 3'd1 : 3'd0;
    end else begin
      if (trail_edge != 3'd0) trail_edge <= trail_edge - 3'd1;
      if (lead_edge != 3'd0) lead_edge <= lead_edge - 3'd1;
    end
  end

  // Stored rows step once their shift has passed
  assign trail_advance = (start_now & ~trail_shifted) | (window_shift & (trail_edge == 3'd0));
  assign lead_advance  = (start_now & ~lead_shifted) | (window_shift & (lead_edge == 3'd0));
  assign preset        = ~window_busy;

  // ---------------------------------------------------------------------------
  // Pair parity and gain history
  // ---------------------------------------------------------------------------

  logic [5:0]  trail_gains;
  logic [11:0] lead_gains;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      parity      <= 1'b0;
      trail_gains <= '0;
      lead_gains  <= '0;
    end else if (opening & ctrl_enable) begin
      parity      <= ~parity;
      trail_gains <= {trail_gains[2:0], trail_gain};
      lead_gains  <= {lead_gains[8:0], lead_gain};
    end
  end

  // Center lines: trailing n - 2, leading n - d - 2
  assign lane0_gain = trail_gains[5:3];
  assign lane1_gain = lead_gains[(delay + 2'd1)*3 +: 3];

  // ---------------------------------------------------------------------------
  // Output valid pipeline
  // ---------------------------------------------------------------------------

  logic producing;
  logic valid_s1;
  logic valid_s2;
  logic valid_s3;
  logic sol_s1;
  logic sol_s2;
  logic sol_s3;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      producing <= 1'b0;
      valid_s1  <= 1'b0;
      valid_s2  <= 1'b0;
      valid_s3  <= 1'b0;
      valid_s4  <= 1'b0;
      sol_s1    <= 1'b0;
      sol_s2    <= 1'b0;
      sol_s3    <= 1'b0;
      sol_s4    <= 1'b0;
    end else begin
      if (error_detected) begin
        producing <= 1'b0;
      end else if (start_now) begin
        producing <= produce_now;
      end else if (window_end) begin
        producing <= 1'b0;
      end

      // Detection removes every pair that has not yet reached the output
      valid_s1 <= ~error_detected & ((start_now & produce_now) | (window_busy & producing));
      valid_s2 <= ~error_detected & valid_s1;
      valid_s3 <= ~error_detected & valid_s2;
      valid_s4 <= ~error_detected & valid_s3;
      sol_s1   <= ~error_detected & start_now & produce_now;
      sol_s2   <= sol_s1;
      sol_s3   <= sol_s2;
      sol_s4   <= sol_s3;
    end
  end

  assign drop              = error_detected;
  assign lane_load         = valid_s1 & sol_s1;
  assign lane_clock_enable = valid_s1 | valid_s2 | valid_s3;

  // ---------------------------------------------------------------------------
  // History count
  // ---------------------------------------------------------------------------

  logic trail_done;
  logic lead_done;
  logic pair_complete;

  assign pair_complete = (trail_done | trail_line_end) & (lead_done | lead_line_end);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      trail_done <= 1'b0;
      lead_done  <= 1'b0;
    end else if (error_detected | opening | pair_complete) begin
      trail_done <= 1'b0;
      lead_done  <= 1'b0;
    end else begin
      if (trail_line_end) trail_done <= 1'b1;
      if (lead_line_end) lead_done <= 1'b1;
    end
  end

  // Read by the register file, so it takes the synchronous reset
  always_ff @(posedge clk) begin
    if (!sync_reset_n) begin
      history_count <= '0;
    end else if (error_detected | ignored_opening) begin
      history_count <= '0;
    end else if (pair_complete && history_count != HISTORY_MAX) begin
      history_count <= history_count + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // The clear mask stays high for two clk cycles. It acts on the first, so
  // an error detected in the second is kept.
  logic [8:0] clear_seen;
  logic [8:0] clear_once;

  assign clear_once = status_clear & ~clear_seen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clear_seen <= '0;
    end else begin
      clear_seen <= status_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_reset_n) begin
      status_errors <= '0;
    end else begin
      status_errors <= (status_errors & ~clear_once) | {skew_detected, lead_errors, trail_errors};
    end
  end

  // Read on axi_clk, so it follows the synchronous reset chain and has no
  // asynchronous clear: every path from it into the bus is timed.
  always_ff @(posedge clk) begin
    core_in_reset <= ~sync_reset_n;
  end

endmodule
