// ===========================================================================
// tallapoosa_sre_tb.sv  Self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module tallapoosa_sre_tb;

  import sre_tb_pkg::*;

  // =========================================================================
  // Clocks
  // =========================================================================
  real  period_ns = 9.71;
  int   cycle     = -1;
  logic clk       = 1'b0;
  logic axi_clk   = 1'b0;

  // axi_clk toggles on every clk rising edge, so its rising edges fall on the
  // even clk edges in the same time step.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // =========================================================================
  // Device under test
  // =========================================================================
  logic        rst_n           = 1'b1;
  logic        axi_rst_n       = 1'b1;
  logic        pix_trail_valid = 1'b0;
  logic        pix_trail_sol   = 1'b0;
  logic [2:0]  pix_trail_gain  = 3'd0;
  logic [13:0] pix_trail_data  = 14'd0;
  logic        pix_lead_valid  = 1'b0;
  logic        pix_lead_sol    = 1'b0;
  logic [2:0]  pix_lead_gain   = 3'd0;
  logic [13:0] pix_lead_data   = 14'd0;
  wire         out_valid;
  wire         out_sol;
  wire  [27:0] out_data;
  wire  [11:0] s_axi_awaddr;
  logic        s_axi_awvalid   = 1'b0;
  wire         s_axi_awready;
  wire  [31:0] s_axi_wdata;
  wire  [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid    = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready    = 1'b0;
  wire  [11:0] s_axi_araddr;
  logic        s_axi_arvalid   = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready    = 1'b0;
  wire         irq;
  logic        scan_en         = 1'b0;
  logic        test_mode       = 1'b0;
  logic [7:0]  scan_in         = 8'd0;
  wire  [7:0]  scan_out;

  // The master drives random payloads whenever the matching valid is low
  logic [11:0] master_awaddr = 12'd0;
  logic [31:0] master_wdata  = 32'd0;
  logic [3:0]  master_wstrb  = 4'd0;
  logic [11:0] master_araddr = 12'd0;
  logic [63:0] idle_payload  = 64'd0;

  assign s_axi_awaddr = s_axi_awvalid ? master_awaddr : idle_payload[11:0];
  assign s_axi_wdata  = s_axi_wvalid ? master_wdata : idle_payload[43:12];
  assign s_axi_wstrb  = s_axi_wvalid ? master_wstrb : idle_payload[47:44];
  assign s_axi_araddr = s_axi_arvalid ? master_araddr : idle_payload[59:48];

  tallapoosa_sre dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .pix_trail_valid (pix_trail_valid),
    .pix_trail_sol   (pix_trail_sol),
    .pix_trail_gain  (pix_trail_gain),
    .pix_trail_data  (pix_trail_data),
    .pix_lead_valid  (pix_lead_valid),
    .pix_lead_sol    (pix_lead_sol),
    .pix_lead_gain   (pix_lead_gain),
    .pix_lead_data   (pix_lead_data),
    .out_valid       (out_valid),
    .out_sol         (out_sol),
    .out_data        (out_data),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .irq             (irq),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // =========================================================================
  // Run control and reporting
  // =========================================================================
  localparam int MISMATCH_LIMIT = 12;
  localparam int NEVER          = 32'h3FFF_FFFF;

  string       test_name       = "workload";
  int unsigned seed            = 1;
  int          variant         = 0;
  int          watchdog_cycles = 120000;
  int          mismatches      = 0;
  int          bench_faults    = 0;
  bit          started         = 1'b0;
  bit          finished        = 1'b0;
  bit          stop_request    = 1'b0;

  // figures
  int          max_latency     = 0;
  int          pairs_checked   = 0;
  int          lines_seen      = 0;
  int          first_line_cycle = -1;
  int          last_line_cycle  = -1;
  int          golden_pairs    = 0;
  int          cover_config_between = 0;
  int          cover_config_on_edge = 0;
  int          cover_commit_on_edge = 0;
  int          cover_w1c_race       = 0;
  int          cover_shadow_on_copy = 0;
  int          mbist_cycles         = -1;

  function automatic void fail(string message);
    mismatches++;
    if (mismatches <= MISMATCH_LIMIT)
      $display("MISMATCH cycle %0d: %s", cycle, message);
    if (mismatches >= MISMATCH_LIMIT)
      stop_request = 1'b1;
  endfunction

  // The stimulus broke one of its own timing rules, so the prediction is void.
  function automatic void bench_fault(string message);
    bench_faults++;
    $display("BENCH FAULT cycle %0d: %s", cycle, message);
    stop_request = 1'b1;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    note($sformatf("%0d pairs checked, %0d output lines, %0d golden pairs",
                   pairs_checked, lines_seen, golden_pairs));
    if (cover_config_between + cover_config_on_edge + cover_commit_on_edge + cover_w1c_race
        + cover_shadow_on_copy > 0)
      note($sformatf("covered: config between sol %0d, config on sampling edge %0d, commit on line start %0d, W1C against error %0d, shadow write on copy edge %0d",
                     cover_config_between, cover_config_on_edge, cover_commit_on_edge, cover_w1c_race,
                     cover_shadow_on_copy));
    $display("FIGURE latency_cycles %0d", max_latency);
    if (mbist_cycles >= 0)
      $display("FIGURE mbist_cycles %0d", mbist_cycles);
    if (test_name == "workload") begin
      if (lines_seen > 1)
        $display("FIGURE line_cycles %0d",
                 (last_line_cycle - first_line_cycle + (lines_seen - 1) / 2) / (lines_seen - 1));
      else
        fail("workload produced fewer than two output lines");
    end
    if (mismatches == 0 && bench_faults == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d mismatches, %0d bench faults", mismatches, bench_faults);
    end
    $finish;
  endtask

  // =========================================================================
  // Stimulus plan
  // =========================================================================
  localparam int PLAN_MAX  = 256;
  localparam int STRAY_MAX = 16;

  int          plan_total    [2];
  int          plan_next     [2];
  int          plan_sol      [2][PLAN_MAX];
  int          plan_gain     [2][PLAN_MAX];
  int          plan_flat     [2][PLAN_MAX];
  int          plan_fault    [2][PLAN_MAX];
  int          plan_fault_at [2][PLAN_MAX];
  int unsigned plan_seed     [2][PLAN_MAX];
  int          stray_total   [2];
  int          stray_next    [2];
  int          stray_cycle   [2][STRAY_MAX];

  // driver state
  bit          drive_active   [2];
  int          drive_line     [2];
  int          drive_position [2];
  int unsigned drive_state    [2];
  int unsigned junk_state = 32'h2545_F491;

  // values at the ports in this cycle and in the input register
  bit          port_valid [2];
  bit          port_sol   [2];
  int          port_gain  [2];
  int          port_data  [2];
  bit          s0_valid   [2];
  bit          s0_sol     [2];
  int          s0_gain    [2];
  int          s0_data    [2];

  function automatic int plan_line(int array, int sol, int gain, int flat = -1,
                                   int fault = FAULT_NONE, int fault_at = 0);
    int id;
    id = plan_total[array];
    if (id >= PLAN_MAX) begin
      bench_fault("line plan full");
      return 0;
    end
    if (id > 0 && sol <= plan_sol[array][id - 1])
      bench_fault($sformatf("line plan out of order at %0d", sol));
    plan_sol[array][id]      = sol;
    plan_gain[array][id]     = gain & 7;
    plan_flat[array][id]     = flat;
    plan_fault[array][id]    = fault;
    plan_fault_at[array][id] = fault_at;
    plan_seed[array][id]     = $urandom;
    plan_total[array]        = id + 1;
    return id;
  endfunction

  function automatic void plan_stray(int array, int at);
    int id;
    id = stray_total[array];
    if (id >= STRAY_MAX || (id > 0 && at <= stray_cycle[array][id - 1])) begin
      bench_fault("stray plan full or out of order");
      return;
    end
    stray_cycle[array][id] = at;
    stray_total[array] = id + 1;
  endfunction

  function automatic void plan_pair(int trail_sol, int lead_sol, int gain_trail, int gain_lead,
                                    int flat_trail = -1, int flat_lead = -1);
    void'(plan_line(TRAIL, trail_sol, gain_trail, flat_trail));
    void'(plan_line(LEAD, lead_sol, gain_lead, flat_lead));
  endfunction

  // =========================================================================
  // Golden vectors
  // =========================================================================
  localparam int GOLDEN_MAX = 20000;

  logic [67:0] golden [GOLDEN_MAX];
  bit          golden_active = 1'b0;
  int          golden_base   = 0;
  int          golden_first  = 0;
  int          golden_cycles = 0;

  function automatic bit golden_cycle(int k);
    return golden_active && k >= golden_base && k < golden_base + golden_cycles;
  endfunction

  // =========================================================================
  // Pixel driver
  // =========================================================================
  function automatic void drive_pixels(int k);
    for (int x = 0; x < 2; x++) begin
      bit          valid;
      bit          sol;
      int          gain;
      int          data;
      int          id;
      int          length;
      junk_state = xorshift(junk_state);
      valid = 1'b0;
      sol   = 1'b0;
      gain  = int'(junk_state & 7);
      data  = int'((junk_state >> 3) & 'h3FFF);

      if (golden_cycle(k)) begin
        logic [18:0] field;
        field = x == TRAIL ? golden[golden_first + k - golden_base][67:49]
                           : golden[golden_first + k - golden_base][48:30];
        valid = field[18];
        sol   = field[17];
        gain  = int'(field[16:14]);
        data  = int'(field[13:0]);
      end
      else begin
        if (plan_next[x] < plan_total[x] && plan_sol[x][plan_next[x]] == k) begin
          drive_active[x]   = 1'b1;
          drive_line[x]     = plan_next[x];
          drive_position[x] = 0;
          drive_state[x]    = plan_seed[x][plan_next[x]] | 1;
          plan_next[x]++;
        end
        while (stray_next[x] < stray_total[x] && stray_cycle[x][stray_next[x]] < k)
          stray_next[x]++;

        if (drive_active[x]) begin
          id = drive_line[x];
          length = LINE;
          if (plan_fault[x][id] == FAULT_GAP || plan_fault[x][id] == FAULT_LONG)
            length = LINE + 1;
          if (plan_fault[x][id] == FAULT_CUT)
            length = plan_fault_at[x][id];
          valid = !(plan_fault[x][id] == FAULT_GAP && drive_position[x] == plan_fault_at[x][id]);
          sol   = drive_position[x] == 0;
          gain  = plan_gain[x][id];
          if (valid) begin
            if (plan_flat[x][id] >= 0) begin
              data = plan_flat[x][id];
            end
            else begin
              drive_state[x] = xorshift(drive_state[x]);
              data = int'((drive_state[x] >> 7) & 'h3FFF);
            end
          end
          drive_position[x]++;
          if (drive_position[x] >= length)
            drive_active[x] = 1'b0;
        end
        else if (stray_next[x] < stray_total[x] && stray_cycle[x][stray_next[x]] == k) begin
          valid = 1'b1;
          stray_next[x]++;
        end
      end

      s0_valid[x]   = port_valid[x];
      s0_sol[x]     = port_sol[x];
      s0_gain[x]    = port_gain[x];
      s0_data[x]    = port_data[x];
      port_valid[x] = valid;
      port_sol[x]   = sol;
      port_gain[x]  = gain;
      port_data[x]  = data;
    end

    pix_trail_valid = port_valid[TRAIL];
    pix_trail_sol   = port_sol[TRAIL];
    pix_trail_gain  = 3'(port_gain[TRAIL]);
    pix_trail_data  = 14'(port_data[TRAIL]);
    pix_lead_valid  = port_valid[LEAD];
    pix_lead_sol    = port_sol[LEAD];
    pix_lead_gain   = 3'(port_gain[LEAD]);
    pix_lead_data   = 14'(port_data[LEAD]);
  endfunction

  // =========================================================================
  // Register file model
  // =========================================================================
  logic [1:0] reg_ctrl        = 2'd0;
  int         reg_delay       = 0;
  int         reg_shift [2];
  bit         reg_commit      = 1'b0;
  int         shadow [COEFF_SETS][TAPS];
  logic [8:0] status_bits     = 9'd0;

  // values before the last register reset, for a line start that may still see them
  logic [1:0] old_ctrl        = 2'd0;
  int         old_delay       = 0;
  int         old_shift [2];
  bit         old_commit      = 1'b0;
  int         old_shadow [COEFF_SETS][TAPS];

  // The registers that the bus reads from the core (STATUS, the commit
  // acknowledge) take the core reset on a clk edge up to three cycles after
  // its assertion, which the interface does not fix. Reads sampled in that
  // reach may show the state before the reset. A COMMIT write that takes
  // effect before the core leaves reset is taken over by its reload. With
  // test_mode high they take it on the first clk edge.
  int         core_reach          = 4;

  int         core_reach_from     = -NEVER;
  int         commit_absorb_until = -NEVER;
  logic [8:0] status_before_reset = 9'd0;
  int         axi_reset_cycle = -NEVER;

  // Memory test. MBIST_CYCLES counts the clk edges from the effect edge of
  // a START to the edge on which BUSY falls.
  localparam int MBIST_CYCLES = 20485;

  bit         mbist_busy         = 1'b0;
  bit         mbist_done         = 1'b0;
  bit         mbist_before_reset = 1'b0;
  int         mbist_start_edge   = -NEVER;
  int         mbist_end_edge     = -NEVER;
  int         mbist_hold_from    = NEVER;
  int         mbist_hold_until   = -NEVER;

  // changes due on the next clk edge. An error detected in cycle D sets its
  // STATUS bit on the edge that ends cycle D, and a W1C clears on the clk
  // edge after its own, so both wait one more edge.
  bit         event_write             = 1'b0;
  int         event_write_addr        = 0;
  int         event_write_data        = 0;
  int         event_write_strb        = 0;
  logic [8:0] event_status_set        = 9'd0;
  logic [8:0] status_detected         = 9'd0;
  logic [8:0] event_status_clear_bits = 9'd0;
  logic [8:0] status_clear_staged     = 9'd0;
  bit         event_status_clear      = 1'b0;
  bit         event_commit_clear      = 1'b0;
  int         last_copy_edge          = -NEVER;

  localparam int COPY_GUARD = 8;

  function automatic int config_word();
    return reg_delay | (reg_shift[TRAIL] << 4) | (reg_shift[LEAD] << 8);
  endfunction

  function automatic int merge_lanes(int current, int data, int strb);
    int merged;
    merged = current;
    for (int lane = 0; lane < 4; lane++)
      if (strb[lane])
        merged = (merged & ~(255 << (8 * lane))) | (data & (255 << (8 * lane)));
    return merged;
  endfunction

  function automatic bit coeff_mapped(int addr, output int set, output int tap);
    int offset;
    offset = (addr & 'hFFC) - ADDR_COEFF;
    set = offset >> 6;
    tap = (offset >> 2) & 15;
    return offset >= 0 && set < COEFF_SETS && tap < TAPS;
  endfunction

  function automatic void reset_registers();
    reg_ctrl   = 2'd0;
    reg_delay  = 0;
    reg_shift[TRAIL] = 0;
    reg_shift[LEAD]  = 0;
    reg_commit = 1'b0;
    for (int s = 0; s < COEFF_SETS; s++)
      for (int i = 0; i < TAPS; i++)
        shadow[s][i] = i == 0 ? 256 : 0;
  endfunction

  // Response of a write from the state before its effect edge. checked is
  // cleared for a shadow write just after a copy, where the pending flag
  // may still be clearing.
  function automatic logic [1:0] write_response(int addr, int data, int strb, output bit checked);
    int a;
    int set;
    int tap;
    int merged;
    a = addr & 'hFFC;
    checked = 1'b1;
    if (a == ADDR_CTRL || a == ADDR_COMMIT || a == ADDR_STATUS || a == ADDR_MBIST)
      return RESP_OKAY;
    if (a == ADDR_ID || a == ADDR_PARAM || a == ADDR_MBIST_FAIL)
      return RESP_OKAY;
    if (a == ADDR_CONFIG) begin
      merged = merge_lanes(config_word(), data, strb);
      if ((merged & 3) > 2 || ((merged >> 4) & 7) > 4 || ((merged >> 8) & 7) > 4)
        return RESP_SLVERR;
      return RESP_OKAY;
    end
    if (coeff_mapped(a, set, tap)) begin
      if (cycle + 1 - last_copy_edge <= COPY_GUARD)
        checked = 1'b0;
      return reg_commit ? RESP_SLVERR : RESP_OKAY;
    end
    return RESP_SLVERR;
  endfunction

  function automatic void apply_write(int addr, int data, int strb, int effect = cycle);
    int a;
    int set;
    int tap;
    int merged;
    a = addr & 'hFFC;
    if (a == ADDR_CTRL && strb[0]) begin
      reg_ctrl = 2'(data & 3);
    end
    else if (a == ADDR_CONFIG) begin
      merged = merge_lanes(config_word(), data, strb);
      reg_delay        = merged & 3;
      reg_shift[TRAIL] = (merged >> 4) & 7;
      reg_shift[LEAD]  = (merged >> 8) & 7;
    end
    else if (a == ADDR_COMMIT && strb[0] && data[0]) begin
      if (effect >= core_reach_from && effect <= commit_absorb_until)
        note("COMMIT write during a core reset taken over by its reload");
      else
        reg_commit = 1'b1;
    end
    else if (a == ADDR_MBIST && strb[0] && data[0]) begin
      mbist_request(effect);
    end
    else if (a == ADDR_STATUS) begin
      if (strb[0])
        status_clear_staged[7:0] = 8'(data & 255);
      if (strb[1])
        status_clear_staged[8] = data[8];
    end
    else if (coeff_mapped(a, set, tap)) begin
      merged = merge_lanes(shadow[set][tap] & 'h3FF, data, strb);
      shadow[set][tap] = from_ten_bits(merged & 'h3FF);
    end
  endfunction

  // Read data from the state before the edge that raises rvalid. mask selects
  // the bits that are checked exactly.
  function automatic logic [1:0] read_value(int addr, output logic [31:0] data,
                                            output logic [31:0] mask, output bit history_field);
    int a;
    int set;
    int tap;
    a = addr & 'hFFC;
    data = 32'd0;
    mask = 32'hFFFF_FFFF;
    history_field = 1'b0;
    case (a)
      ADDR_ID:     data = ID_VALUE;
      ADDR_CTRL:   data = {30'd0, reg_ctrl};
      ADDR_CONFIG: data = 32'(config_word());
      ADDR_COMMIT: begin
        data = {31'd0, reg_commit};
        if (cycle + 1 - last_copy_edge <= COPY_GUARD
            || (cycle + 1 > core_reach_from && cycle + 1 <= core_reach_from + core_reach))
          mask = 32'hFFFF_FFFE;
      end
      ADDR_STATUS: begin
        data = {23'd0, status_bits};
        mask = 32'hFFF8_FFFF;
        history_field = 1'b1;
        if (cycle + 1 > core_reach_from && cycle + 1 <= core_reach_from + core_reach
            && status_before_reset != 9'd0) begin
          mask = 32'hFFF8_FE00;
          note("STATUS read in reach of a core reset: error bits before or after it allowed");
        end
      end
      ADDR_PARAM:  data = 32'(COEFF_SETS);
      ADDR_MBIST: begin
        data = {30'd0, mbist_done, mbist_busy};
        if (cycle + 1 > core_reach_from && cycle + 1 <= core_reach_from + core_reach && mbist_before_reset) begin
          mask = 32'hFFFF_FFFC;
          note("MBIST read in reach of a core reset: BUSY and DONE before or after it allowed");
        end
      end
      ADDR_MBIST_FAIL: data = 32'd0;
      default: begin
        if (!coeff_mapped(a, set, tap))
          return RESP_SLVERR;
        data = 32'(shadow[set][tap] & 'h3FF);
      end
    endcase
    return RESP_OKAY;
  endfunction

  function automatic void apply_events();
    if (event_commit_clear)
      reg_commit = 1'b0;
    if (event_write)
      apply_write(event_write_addr, event_write_data, event_write_strb);
    status_bits = status_bits & ~event_status_clear_bits;
    status_bits = status_bits | event_status_set;
    if (event_status_clear)
      status_bits = 9'd0;
    event_commit_clear = 1'b0;
    event_write        = 1'b0;
    event_status_set   = status_detected;
    status_detected    = 9'd0;
    event_status_clear_bits = status_clear_staged;
    status_clear_staged     = 9'd0;
    event_status_clear = 1'b0;
  endfunction

  // =========================================================================
  // Core model
  // =========================================================================
  localparam int PAIRS = 4;
  localparam int RING  = 8;
  localparam int HOLD  = 6;
  localparam int AMBIGUITY = 8;

  int  history         = 0;
  bit  core_enabled    = 1'b0;
  bit  reset_commit    = 1'b1;
  int  active [COEFF_SETS][TAPS];
  int  core_ignore_until = NEVER;
  int  core_release    = -NEVER;
  int  axi_release     = -NEVER;
  int  core_reset_cycle = -NEVER;

  bit  armed      [2];
  bit  fresh      [2];
  bit  line_open  [2];
  int  line_count [2];
  int  last_sol   [2];
  int  line_end   [2];
  int  line_slot  [2];
  int  last_detection = -NEVER;

  bit  window_open  = 1'b0;
  int  window_first = 0;
  int  window_slot  = 0;

  int  pair_count = 0;
  int  next_index = 0;
  bit  pair_accepted   [PAIRS];
  bit  pair_ambiguous  [PAIRS];
  int  pair_index      [PAIRS];
  int  pair_joined     [PAIRS][2];
  int  pair_delay      [PAIRS];
  int  pair_shift      [PAIRS][2];
  bit  pair_output     [PAIRS];
  int  pair_cut        [PAIRS];
  bit  pair_done       [PAIRS][2];
  bit  pair_damaged    [PAIRS];
  bit  pair_base_known [PAIRS];
  int  pair_base       [PAIRS];
  int  pair_coeff      [PAIRS][COEFF_SETS][TAPS];

  int  store      [2][RING][LINE];
  int  reset_alternative [COEFF_SETS][TAPS];
  bit  alternative_open = 1'b0;
  int  store_gain [2][RING];

  // history count changes, for the lenient STATUS[18:16] check
  localparam int HISTORY_LOG = 16;
  localparam int HISTORY_WINDOW = 16;
  int  history_log_cycle [HISTORY_LOG];
  int  history_log_value [HISTORY_LOG];
  int  history_log_next = 0;

  // error log, for the tests
  int         last_error_detection = -NEVER;

  function automatic int ring(int line);
    return ((line % RING) + RING) % RING;
  endfunction

  function automatic void history_set(int value);
    if (value == history)
      return;
    history = value;
    history_log_cycle[history_log_next] = cycle;
    history_log_value[history_log_next] = value;
    history_log_next = (history_log_next + 1) % HISTORY_LOG;
  endfunction

  function automatic bit history_seen(int value);
    if (value == history)
      return 1'b1;
    for (int i = 0; i < HISTORY_LOG; i++)
      if (cycle - history_log_cycle[i] <= HISTORY_WINDOW) begin
        // the value held before this change is also acceptable
        int previous;
        previous = history_log_value[(i + HISTORY_LOG - 1) % HISTORY_LOG];
        if (history_log_value[i] == value || previous == value)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  // The core took the register reset values at an undecided line start
  function automatic void take_reset_values(int slot);
    pair_ambiguous[slot] = 1'b0;
    pair_accepted[slot] = 1'b0;
    active = reset_alternative;
    history_set(0);
    core_enabled = 1'b0;
    disarm();
  endfunction

  function automatic bit settle_ambiguous_pair(int history_read);
    for (int slot = 0; slot < PAIRS; slot++)
      if (pair_ambiguous[slot] && pair_accepted[slot] && history_read == 0) begin
        note("the history count shows the register reset values at that line start");
        take_reset_values(slot);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void copy_shadows(int edge_cycle, bit from_request);
    for (int s = 0; s < COEFF_SETS; s++)
      for (int i = 0; i < TAPS; i++)
        active[s][i] = shadow[s][i];
    alternative_open = 1'b0;
    reset_commit = 1'b0;
    if (from_request)
      event_commit_clear = 1'b1;
    last_copy_edge = edge_cycle;
  endfunction

  function automatic void disarm();
    for (int x = 0; x < 2; x++) begin
      armed[x]     = 1'b0;
      line_open[x] = 1'b0;
      line_end[x]  = -NEVER;
    end
  endfunction

  function automatic void open_pair(int c, int k);
    int  slot;
    bit  enable;
    bit  copy_due;
    slot = pair_count % PAIRS;
    pair_count++;
    pair_accepted[slot]   = 1'b0;
    pair_ambiguous[slot]  = 1'b0;
    pair_joined[slot][0]  = -NEVER;
    pair_joined[slot][1]  = -NEVER;
    pair_output[slot]     = 1'b0;
    pair_cut[slot]        = NEVER;
    pair_done[slot][0]    = 1'b0;
    pair_done[slot][1]    = 1'b0;
    pair_damaged[slot]    = 1'b0;
    pair_base_known[slot] = 1'b0;

    // line start on edge k + 1
    copy_due = reset_commit || reg_commit;
    if (copy_due) begin
      if (k + 1 - last_copy_edge <= 2)
        note("line start right after a copy");
      copy_shadows(k + 1, reg_commit);
    end
    enable = reg_ctrl[0];
    pair_delay[slot]    = reg_delay;
    pair_shift[slot][0] = reg_shift[0];
    pair_shift[slot][1] = reg_shift[1];
    if (k + 1 > axi_reset_cycle && k + 1 <= axi_reset_cycle + AMBIGUITY && old_ctrl[0]) begin
      // The register reset and this line start lie too close for the
      // interface to fix which values the core takes. The old values are
      // assumed and the first output cycle decides.
      enable = 1'b1;
      pair_ambiguous[slot] = 1'b1;
      pair_delay[slot]    = old_delay;
      pair_shift[slot][0] = old_shift[0];
      pair_shift[slot][1] = old_shift[1];
      // the old request and shadow sets go with the old values
      reset_alternative = active;
      if (copy_due || old_commit) begin
        for (int s = 0; s < COEFF_SETS; s++)
          for (int i = 0; i < TAPS; i++)
            active[s][i] = old_shadow[s][i];
        last_copy_edge = k + 1;
      end
      note("line start close to a register reset: old or reset values allowed");
    end
    else if (k + 1 > axi_reset_cycle && k + 1 <= axi_reset_cycle + AMBIGUITY && (copy_due || old_commit)) begin
      // the pair is ignored either way, so only a later output line shows
      // whether the old request and shadow sets were copied
      reset_alternative = active;
      for (int s = 0; s < COEFF_SETS; s++)
        for (int i = 0; i < TAPS; i++)
          active[s][i] = old_shadow[s][i];
      last_copy_edge = k + 1;
      alternative_open = active != reset_alternative;
      if (alternative_open)
        note("line start close to a register reset: the old request copied or not, a later output line decides");
    end

    pair_accepted[slot] = enable;
    if (enable) begin
      pair_index[slot]  = next_index;
      next_index++;
      pair_output[slot] = history >= 4 + pair_delay[slot];
      for (int s = 0; s < COEFF_SETS; s++)
        for (int i = 0; i < TAPS; i++)
          pair_coeff[slot][s][i] = active[s][i];
      core_enabled = 1'b1;
    end
    else begin
      history_set(0);
      core_enabled = 1'b0;
      disarm();
    end
    window_open  = 1'b1;
    window_first = c;
    window_slot  = slot;
  endfunction

  function automatic void update_base(int slot);
    int base;
    if (pair_base_known[slot] || !pair_accepted[slot] || pair_joined[slot][TRAIL] < 0)
      return;
    base = pair_joined[slot][TRAIL] + (pair_shift[slot][TRAIL] < 1 ? 1 - pair_shift[slot][TRAIL] : 0);
    if (pair_delay[slot] == 0) begin
      if (pair_joined[slot][LEAD] < 0)
        return;
      if (pair_joined[slot][LEAD] + (pair_shift[slot][LEAD] < 1 ? 1 : 0) > base)
        base = pair_joined[slot][LEAD] + (pair_shift[slot][LEAD] < 1 ? 1 : 0);
    end
    pair_base[slot] = base;
    pair_base_known[slot] = 1'b1;
  endfunction

  function automatic void detect(logic [8:0] errors, int detection);
    status_detected = status_detected | errors;
    history_set(0);
    disarm();
    window_open = 1'b0;
    last_detection = detection;
    last_error_detection = detection;
    for (int slot = 0; slot < PAIRS; slot++) begin
      if (pair_accepted[slot] && !(pair_done[slot][0] && pair_done[slot][1]))
        pair_damaged[slot] = 1'b1;
      if (pair_cut[slot] > detection)
        pair_cut[slot] = detection;
    end
    note($sformatf("framing error %03h detected in cycle %0d", errors, detection));
  endfunction

  // The core takes a START on the clk edge after its effect edge. Every
  // cycle with BUSY high then acts on the pixel path as a framing-error
  // detection without a STATUS bit. The inputs are held from the port cycle
  // before the first of them, and a sol is taken again from the cycle that
  // follows the edge on which BUSY falls.
  function automatic void mbist_request(int effect);
    int start;
    start = effect + 1;
    if (!rst_n) begin
      note("START during a core reset is lost");
      return;
    end
    if (start <= core_ignore_until)
      bench_fault("START too close to a core reset release");
    if (start <= cycle)
      bench_fault("START modelled after the edge that takes it");
    if (mbist_busy && mbist_end_edge > start) begin
      note("START while BUSY ignored");
      return;
    end
    mbist_start_edge = start;
    mbist_end_edge   = effect + MBIST_CYCLES;
    mbist_hold_from  = start - 1;
    mbist_hold_until = mbist_end_edge - 1;
    note($sformatf("memory test from edge %0d to edge %0d", start, mbist_end_edge));
  endfunction

  // First cycle of the test, as a detection in that cycle
  function automatic void mbist_hold(int detection);
    history_set(0);
    disarm();
    window_open = 1'b0;
    last_detection = detection;
    for (int slot = 0; slot < PAIRS; slot++) begin
      if (pair_accepted[slot] && !(pair_done[slot][0] && pair_done[slot][1]))
        pair_damaged[slot] = 1'b1;
      if (pair_cut[slot] > detection)
        pair_cut[slot] = detection;
    end
  endfunction

  function automatic void mbist_step(int k);
    if (k == mbist_start_edge) begin
      mbist_busy = 1'b1;
      mbist_done = 1'b0;
    end
    if (mbist_busy && k == mbist_end_edge) begin
      mbist_busy = 1'b0;
      mbist_done = 1'b1;
    end
  endfunction

  function automatic void record_sample(int x, int slot, int position, int data, int gain);
    int line;
    line = ring(pair_index[slot]);
    store[x][line][position] = data;
    if (position == 0)
      store_gain[x][line] = gain;
  endfunction

  // One cycle of the core: the input register holds the port values of c.
  function automatic void core_step(int k);
    int         c;
    logic [8:0] errors;
    bit         sol     [2];
    bit         joining [2];
    bit         closing;
    c = k - 1;
    errors = 9'd0;

    if (!rst_n)
      return;
    if (c <= core_ignore_until) begin
      for (int x = 0; x < 2; x++)
        if (s0_valid[x] && s0_sol[x] && c >= core_release - 1)
          bench_fault("sol too close to a core reset release");
      return;
    end
    if (c >= mbist_hold_from && c <= mbist_hold_until) begin
      if (c == mbist_hold_from)
        mbist_hold(k);
      return;
    end

    for (int x = 0; x < 2; x++) begin
      sol[x]     = s0_valid[x] && s0_sol[x];
      joining[x] = 1'b0;
    end

    // pairing
    closing = 1'b0;
    if (window_open && c == window_first + JOIN_WINDOW + 1) begin
      if (pair_accepted[window_slot] && (pair_joined[window_slot][0] < 0 || pair_joined[window_slot][1] < 0))
        errors = errors | SKEW;
      window_open = 1'b0;
      closing = 1'b1;
    end
    for (int x = 0; x < 2; x++)
      if (sol[x] && c > last_detection && (window_open || !closing)) begin
        if (!window_open)
          open_pair(c, k);
        if (pair_joined[window_slot][x] < 0) begin
          pair_joined[window_slot][x] = c;
          joining[x] = 1'b1;
        end
      end

    // framing checks
    for (int x = 0; x < 2; x++) begin
      if (joining[x] && pair_accepted[window_slot] && !armed[x]) begin
        armed[x] = 1'b1;
        fresh[x] = 1'b1;
      end
      if (armed[x]) begin
        if (sol[x]) begin
          if (line_open[x]) begin
            errors = errors | early_bit(x);
          end
          else begin
            if (!fresh[x] && c - last_sol[x] < MIN_PERIOD)
              errors = errors | early_bit(x);
            fresh[x] = 1'b0;
            last_sol[x] = c;
            if (joining[x]) begin
              line_open[x]  = 1'b1;
              line_count[x] = 1;
              line_slot[x]  = window_slot;
              record_sample(x, window_slot, 0, s0_data[x], s0_gain[x]);
            end
          end
        end
        else if (line_open[x]) begin
          if (!s0_valid[x]) begin
            errors = errors | short_bit(x);
          end
          else begin
            record_sample(x, line_slot[x], line_count[x], s0_data[x], 0);
            line_count[x]++;
            if (line_count[x] == LINE) begin
              line_open[x] = 1'b0;
              line_end[x]  = c;
              pair_done[line_slot[x]][x] = 1'b1;
              if (pair_done[line_slot[x]][0] && pair_done[line_slot[x]][1] && !pair_damaged[line_slot[x]])
                history_set(history < HISTORY_MAX ? history + 1 : HISTORY_MAX);
            end
          end
        end
        else if (s0_valid[x]) begin
          if (c == line_end[x] + 1)
            errors = errors | long_bit(x);
          else
            errors = errors | stray_bit(x);
        end
      end
    end

    if (window_open)
      update_base(window_slot);

    if (errors != 0)
      detect(errors, c + 2);
  endfunction

  // COMMIT while the core is disabled copies on the next clk edge.
  function automatic void disabled_copy(int k);
    if (rst_n && k - 1 > core_ignore_until && !core_enabled && reg_commit && !event_commit_clear)
      copy_shadows(k + 1, 1'b1);
  endfunction

  function automatic void model_core_reset(int k);
    core_reset_cycle = k;
    core_reach_from = k;
    commit_absorb_until = NEVER;
    status_before_reset = status_bits;
    if (reg_commit) begin
      reg_commit = 1'b0;
      note("COMMIT request taken over by the reload of the core reset");
    end
    for (int slot = 0; slot < PAIRS; slot++)
      if (pair_cut[slot] > k)
        pair_cut[slot] = k;
    history_set(0);
    core_enabled = 1'b0;
    reset_commit = 1'b1;
    for (int s = 0; s < COEFF_SETS; s++)
      for (int i = 0; i < TAPS; i++)
        active[s][i] = 0;
    disarm();
    window_open = 1'b0;
    event_status_clear = 1'b1;
    status_detected = 9'd0;
    core_ignore_until = NEVER;
    mbist_before_reset = mbist_busy || mbist_done;
    mbist_busy       = 1'b0;
    mbist_done       = 1'b0;
    mbist_start_edge = -NEVER;
    mbist_end_edge   = -NEVER;
    mbist_hold_from  = NEVER;
    mbist_hold_until = -NEVER;
  endfunction

  // =========================================================================
  // Output check
  // =========================================================================
  function automatic int window_sample(int slot, int dy, int position);
    int q;
    int x;
    int line;
    int index;
    q = clamp(position, 0, POSITIONS - 1);
    x = q & 1;
    line = pair_index[slot] - 2 + dy - (x == LEAD ? pair_delay[slot] : 0);
    index = clamp((q >> 1) - pair_shift[slot][x], 0, LINE - 1);
    return store[x][ring(line)][index];
  endfunction

  function automatic int lane_output(int slot, int position, int set);
    int     sums [TAPS];
    longint acc;
    for (int i = 0; i < TAPS; i++)
      sums[i] = 0;
    for (int dy = -2; dy <= 2; dy++)
      for (int dx = -2; dx <= 2; dx++) begin
        int i;
        i = 3 * abs_int(dy) + abs_int(dx);
        sums[i] = sums[i] + window_sample(slot, dy, position + dx);
      end
    acc = 0;
    for (int i = 0; i < TAPS; i++)
      acc += longint'(pair_coeff[slot][set][i]) * longint'(sums[i]);
    return round_saturate(acc);
  endfunction

  function automatic int pair_latency(int slot, int j, int k);
    int newest;
    int sample;
    newest = -NEVER;
    for (int x = 0; x < 2; x++)
      if (x == TRAIL || pair_delay[slot] == 0) begin
        sample = pair_joined[slot][x] + clamp(j + 1 - pair_shift[slot][x], 0, LINE - 1);
        if (sample > newest)
          newest = sample;
      end
    return k - (newest + 1);
  endfunction

  function automatic void check_output(int k);
    bit          expect_valid;
    bit          expect_sol;
    logic [27:0] expect_data;
    int          emitting;
    int          latency;
    int          n;
    expect_valid = 1'b0;
    expect_sol   = 1'b0;
    expect_data  = 28'd0;
    emitting     = 0;
    latency      = 0;

    for (int slot = 0; slot < PAIRS; slot++) begin
      int j;
      if (!(pair_accepted[slot] && pair_output[slot] && pair_base_known[slot]))
        continue;
      j = k - pair_base[slot] - 6;
      if (j < 0 || j >= LINE || k > pair_cut[slot])
        continue;
      if (pair_ambiguous[slot] && j == 0) begin
        pair_ambiguous[slot] = 1'b0;
        if (out_valid !== 1'b1) begin
          note("the core took the register reset values at that line start");
          take_reset_values(slot);
          continue;
        end
        note("the core took the old register values at that line start");
      end
      n = pair_index[slot];
      if (alternative_open && j == 0)
        settle_alternative(slot, n);
      emitting++;
      expect_valid = 1'b1;
      expect_sol   = j == 0;
      expect_data[13:0] = 14'(lane_output(slot, 2 * j,
                              pair_coeff_set(TRAIL, n - 2)));
      expect_data[27:14] = 14'(lane_output(slot, 2 * j + 1,
                               pair_coeff_set(LEAD, n - pair_delay[slot] - 2)));
      latency = pair_latency(slot, j, k);
    end
    if (emitting > 1)
      bench_fault("two output lines overlap in the model");

    if (golden_cycle(k)) begin
      logic [29:0] word;
      word = golden[golden_first + k - golden_base][29:0];
      if ({expect_valid, expect_sol, expect_data} !== word)
        fail($sformatf("scoreboard and golden vector differ: scoreboard %0b %0b %07h, vector %0b %0b %07h",
                       expect_valid, expect_sol, expect_data, word[29], word[28], word[27:0]));
      if (word[29])
        golden_pairs++;
    end

    // With test_mode high the read-capture registers of the line store
    // hold, so the stored rows and the output data are not defined
    if (test_mode)
      expect_data = out_data;

    if ($isunknown({out_valid, out_sol}) || (!test_mode && $isunknown(out_data))) begin
      fail($sformatf("output unknown: valid %b sol %b data %h", out_valid, out_sol, out_data));
      return;
    end
    if (out_valid !== expect_valid || out_sol !== expect_sol || out_data !== expect_data) begin
      fail($sformatf("output valid %0b sol %0b even %0d odd %0d, expected valid %0b sol %0b even %0d odd %0d",
                     out_valid, out_sol, out_data[13:0], out_data[27:14],
                     expect_valid, expect_sol, expect_data[13:0], expect_data[27:14]));
      return;
    end
    if (expect_valid) begin
      pairs_checked++;
      if (latency > max_latency)
        max_latency = latency;
      if (expect_sol) begin
        lines_seen++;
        if (first_line_cycle < 0)
          first_line_cycle = k;
        last_line_cycle = k;
      end
    end
  endfunction

  // First pair of an output line while a copy is undecided: the sets that
  // match the output are taken, and both matching leaves it undecided.
  function automatic void settle_alternative(int slot, int n);
    logic [27:0] assumed;
    logic [27:0] other;
    int          kept [COEFF_SETS][TAPS];
    kept = pair_coeff[slot];
    assumed = {14'(lane_output(slot, 1, pair_coeff_set(LEAD, n - pair_delay[slot] - 2))),
               14'(lane_output(slot, 0, pair_coeff_set(TRAIL, n - 2)))};
    pair_coeff[slot] = reset_alternative;
    other = {14'(lane_output(slot, 1, pair_coeff_set(LEAD, n - pair_delay[slot] - 2))),
             14'(lane_output(slot, 0, pair_coeff_set(TRAIL, n - 2)))};
    pair_coeff[slot] = kept;
    if (assumed == other || (out_data !== assumed && out_data !== other))
      return;
    alternative_open = 1'b0;
    if (out_data === other) begin
      note("the output shows that the old request was not copied");
      active = reset_alternative;
      for (int p = 0; p < PAIRS; p++)
        if (pair_accepted[p] && pair_coeff[p] == kept)
          pair_coeff[p] = reset_alternative;
    end
    else begin
      note("the output shows that the old request was copied");
    end
  endfunction

  function automatic int pair_coeff_set(int x, int line);
    return coefficient_set(store_gain[x][ring(line)]);
  endfunction

  // =========================================================================
  // AXI monitor
  // =========================================================================
  localparam int LIVENESS = 6;

  bit          wr_busy      = 1'b0;
  bit          wr_uncertain = 1'b0;
  bit          wr_open_resp = 1'b0;
  int          wr_edge      = 0;
  int          wr_addr      = 0;
  int          wr_data      = 0;
  int          wr_strb      = 0;
  logic [1:0]  wr_expect    = 2'd0;
  bit          wr_checked   = 1'b0;
  bit          rd_busy      = 1'b0;
  bit          rd_uncertain = 1'b0;
  int          rd_edge      = 0;
  int          rd_addr      = 0;
  logic [1:0]  rd_expect    = 2'd0;
  logic [31:0] rd_expect_data = 32'd0;
  logic [31:0] rd_mask      = 32'd0;
  bit          rd_history   = 1'b0;
  bit          prev_awready = 1'b0;
  bit          prev_arready = 1'b0;
  int          w_wait_start = -1;
  int          r_wait_start = -1;
  int          release_bound = -NEVER;
  bit          irq_expect   = 1'b0;
  int          irq_grace_until = -NEVER;

  // results for the master tasks
  int          mon_aw_edge  = -1;
  int          mon_ar_edge  = -1;
  int          mon_b_edge   = -1;
  logic [1:0]  mon_b_resp   = 2'd0;
  int          mon_r_edge   = -1;
  logic [31:0] mon_r_data   = 32'd0;
  logic [1:0]  mon_r_resp   = 2'd0;
  int          write_responses = 0;
  int          read_responses  = 0;
  int          late_answers    = 0;

  // The bus is judged from this cycle on. A run from a random start holds
  // it off until the register reset has acted.
  int          axi_watch_from  = 0;

  // Runs before the edge e = k + 1 with the values that edge samples.
  function automatic void axi_monitor(int k);
    int e;
    bit hs_w;
    bit hs_r;
    e = k + 1;
    if (k < axi_watch_from)
      return;

    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq})) begin
      fail("AXI handshake or irq unknown");
      return;
    end
    if (s_axi_awready !== s_axi_wready)
      fail("awready and wready differ");
    if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid))
      fail("awready without both address and data offered");
    if (s_axi_awready && prev_awready)
      fail("awready high for more than one cycle");
    if (s_axi_arready && !s_axi_arvalid)
      fail("arready without arvalid");
    if (s_axi_arready && prev_arready)
      fail("arready high for more than one cycle");
    prev_awready = s_axi_awready;
    prev_arready = s_axi_arready;

    // a transfer taken while axi_rst_n is low is lost; one taken while rst_n
    // alone is low may or may not complete
    hs_w = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready && axi_rst_n;
    hs_r = s_axi_arvalid && s_axi_arready && axi_rst_n;

    // write response
    if (wr_busy) begin
      if (e == wr_edge + 4 && !wr_uncertain) begin
        wr_expect = write_response(wr_addr, wr_data, wr_strb, wr_checked);
        wr_open_resp = !wr_checked;
        if (wr_checked && wr_expect == RESP_OKAY) begin
          event_write      = 1'b1;
          event_write_addr = wr_addr;
          event_write_data = wr_data;
          event_write_strb = wr_strb;
        end
      end
      if (e <= wr_edge + 4) begin
        if (s_axi_bvalid)
          fail("bvalid before the second edge after the write");
      end
      else if (!s_axi_bvalid) begin
        if (!wr_uncertain)
          fail($sformatf("bvalid missing for the write to %03h", wr_addr));
      end
      else begin
        if (!wr_uncertain && wr_checked && s_axi_bresp !== wr_expect)
          fail($sformatf("bresp %0d for the write of %08h to %03h, expected %0d",
                         s_axi_bresp, wr_data, wr_addr, wr_expect));
        // A write handed over while rst_n was already low is left open by the
        // interface, so its response decides whether it was taken.
        if (wr_uncertain) begin
          wr_expect = write_response(wr_addr, wr_data, wr_strb, wr_checked);
          if (wr_checked && s_axi_bresp !== wr_expect)
            fail($sformatf("bresp %0d for the write of %08h to %03h handed over in a core reset, expected %0d",
                           s_axi_bresp, wr_data, wr_addr, wr_expect));
          if (s_axi_bresp === RESP_OKAY)
            apply_write(wr_addr, wr_data, wr_strb, wr_edge + 4);
          note($sformatf("write to %03h handed over in the first cycles of a core reset was answered", wr_addr));
          late_answers++;
          wr_uncertain = 1'b0;
        end
        // a shadow write next to a copy: the response tells whether it was taken
        if (wr_open_resp) begin
          if (s_axi_bresp === RESP_OKAY && (wr_addr & 'hF00) != 0)
            apply_write(wr_addr, wr_data, wr_strb);
          wr_open_resp = 1'b0;
        end
        if (s_axi_bready) begin
          wr_busy = 1'b0;
          mon_b_edge = e;
          mon_b_resp = s_axi_bresp;
          write_responses++;
        end
      end
    end
    else if (s_axi_bvalid && axi_rst_n) begin
      fail("bvalid without an outstanding write");
    end

    // read response
    if (rd_busy) begin
      if (e == rd_edge + 4 && !rd_uncertain)
        rd_expect = read_value(rd_addr, rd_expect_data, rd_mask, rd_history);
      if (e <= rd_edge + 4) begin
        if (s_axi_rvalid)
          fail("rvalid before the second edge after the read");
      end
      else if (!s_axi_rvalid) begin
        if (!rd_uncertain)
          fail($sformatf("rvalid missing for the read of %03h", rd_addr));
      end
      else begin
        if (!rd_uncertain) begin
          if (s_axi_rresp !== rd_expect)
            fail($sformatf("rresp %0d for the read of %03h, expected %0d", s_axi_rresp, rd_addr, rd_expect));
          if ($isunknown(s_axi_rdata & rd_mask))
            fail($sformatf("read of %03h gave unknown bits: %08h", rd_addr, s_axi_rdata));
          else if (((s_axi_rdata ^ rd_expect_data) & rd_mask) != 0)
            fail($sformatf("read of %03h gave %08h, expected %08h", rd_addr, s_axi_rdata, rd_expect_data));
          if (rd_history && !history_seen(int'(s_axi_rdata[18:16]))
              && !settle_ambiguous_pair(int'(s_axi_rdata[18:16])))
            fail($sformatf("history count %0d, expected %0d", s_axi_rdata[18:16], history));
        end
        if (s_axi_rready) begin
          rd_busy = 1'b0;
          mon_r_edge = e;
          mon_r_data = s_axi_rdata;
          mon_r_resp = s_axi_rresp;
          read_responses++;
        end
      end
    end
    else if (s_axi_rvalid && axi_rst_n) begin
      fail("rvalid without an outstanding read");
    end

    // new transfers
    if (hs_w) begin
      if (wr_busy && !wr_uncertain)
        fail("second write accepted while a response is waiting");
      wr_busy      = 1'b1;
      wr_uncertain = !rst_n;
      wr_edge      = e;
      wr_addr      = int'(s_axi_awaddr);
      wr_data      = int'(s_axi_wdata);
      wr_strb      = int'(s_axi_wstrb);
      mon_aw_edge  = e;
    end
    if (hs_r) begin
      if (rd_busy && !rd_uncertain)
        fail("second read accepted while a response is waiting");
      rd_busy      = 1'b1;
      rd_uncertain = !rst_n;
      rd_edge      = e;
      rd_addr      = int'(s_axi_araddr);
      mon_ar_edge  = e;
    end

    // acceptance in time
    if (s_axi_awvalid && s_axi_wvalid && !hs_w && !wr_busy && rst_n && axi_rst_n) begin
      if (w_wait_start < 0)
        w_wait_start = e;
      if (e > w_wait_start + LIVENESS && e > release_bound) begin
        fail("write offered but not accepted in time");
        w_wait_start = e;
      end
    end
    else begin
      w_wait_start = -1;
    end
    if (s_axi_arvalid && !hs_r && !rd_busy && rst_n && axi_rst_n) begin
      if (r_wait_start < 0)
        r_wait_start = e;
      if (e > r_wait_start + LIVENESS && e > release_bound) begin
        fail("read offered but not accepted in time");
        r_wait_start = e;
      end
    end
    else begin
      r_wait_start = -1;
    end

    // irq, registered on axi_clk from the state before each edge
    if (axi_rst_n && k > axi_release + 2 && k > irq_grace_until && irq !== irq_expect)
      fail($sformatf("irq %b, expected %b (STATUS %03h, last detection in cycle %0d)",
                     irq, irq_expect, status_bits, last_error_detection));
    irq_expect = reg_ctrl[1] && (status_bits != 0);
  endfunction

  // =========================================================================
  // Resets
  // =========================================================================
  int core_reset_at      = 0;
  int core_reset_release = 24;
  int axi_reset_at       = 0;
  int axi_reset_release  = 24;

  function automatic void drive_resets(int k);
    if (k == core_reset_at && rst_n) begin
      rst_n = 1'b0;
      model_core_reset(k);
      irq_grace_until = k + 6;
    end
    if (k == core_reset_release && !rst_n) begin
      rst_n = 1'b1;
      core_release = k;
      commit_absorb_until = k + 1;
      core_ignore_until = k + HOLD;
      release_bound = k + 8;
    end
    if (k == axi_reset_at && axi_rst_n) begin
      axi_rst_n = 1'b0;
      old_ctrl = reg_ctrl;
      old_delay = reg_delay;
      old_shift[0] = reg_shift[0];
      old_shift[1] = reg_shift[1];
      old_commit = reg_commit;
      old_shadow = shadow;
      axi_reset_cycle = k;
      reset_registers();
      event_write = 1'b0;
      wr_busy = 1'b0;
      rd_busy = 1'b0;
      irq_grace_until = k + 6;
    end
    if (k == axi_reset_release && !axi_rst_n) begin
      axi_rst_n = 1'b1;
      axi_release = k;
      release_bound = k + 8;
    end
  endfunction

  // Outputs clear as soon as rst_n falls, ahead of the next clk edge.
  always @(negedge rst_n) begin
    #(period_ns / 4.0);
    if (started && !rst_n && (out_valid !== 1'b0 || out_sol !== 1'b0 || out_data !== 28'd0))
      fail($sformatf("outputs held after the core reset: valid %b sol %b data %h",
                     out_valid, out_sol, out_data));
  end

  // =========================================================================
  // Cycle step at every falling clk edge
  // =========================================================================
  // Readies are low from these many clk cycles after each reset is
  // asserted (interface, section 2)
  int core_ready_bound = 5;
  int axi_ready_bound  = 3;

  always @(negedge clk) begin
    bit blocked;
    if (!finished) begin
      apply_events();
      mbist_step(cycle);
      if (cycle >= 2)
        started = 1'b1;
      if (started)
        check_output(cycle);
      // AXI during resets
      blocked = (!rst_n && cycle >= core_reset_cycle + core_ready_bound)
             || (!axi_rst_n && cycle >= axi_reset_cycle + axi_ready_bound);
      if (started && blocked && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("ready during a reset (rst_n %b, axi_rst_n %b): awready %b wready %b arready %b",
                       rst_n, axi_rst_n, s_axi_awready, s_axi_wready, s_axi_arready));
      if (started && !axi_rst_n && (s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("response during a register reset: bvalid %b rvalid %b", s_axi_bvalid, s_axi_rvalid));
      drive_resets(cycle);
      if (started && cycle % 2 == 1)
        axi_monitor(cycle);
      drive_pixels(cycle);
      core_step(cycle);
      disabled_copy(cycle);
      if (stop_request || cycle >= watchdog_cycles) begin
        if (cycle >= watchdog_cycles)
          fail("watchdog expired");
        finish_run();
      end
    end
  end

  // =========================================================================
  // AXI master
  // =========================================================================
  localparam int AXI_TIMEOUT = 64;

  int accept_latency = 4;

  // idle payloads, a new draw in every clk cycle
  int unsigned idle_state = 32'h6A09_E667;

  always @(negedge clk) begin
    idle_state = xorshift(idle_state);
    idle_payload[31:0] = idle_state;
    idle_state = xorshift(idle_state);
    idle_payload[63:32] = idle_state;
  end

  // Advances to the falling clk edge just after the next axi_clk rising edge.
  task automatic axi_step();
    @(negedge clk);
    while (cycle % 2 != 0)
      @(negedge clk);
  endtask

  task automatic axi_align();
    if (cycle % 2 != 0 || cycle < 0)
      axi_step();
  endtask

  // ready_delay < 0 holds bready high from the start; otherwise bready rises
  // that many axi_clk cycles after bvalid.
  task automatic axi_write(input int addr, input int data, output logic [1:0] resp,
                           input int strb = 15, input int ready_delay = -1,
                           input int aw_delay = 0, input int w_delay = 0,
                           input bit through_core_reset = 1'b0);
    int  t;
    int  offered;
    int  seen;
    bit  accepted;
    resp = 2'bxx;
    axi_align();
    master_awaddr = 12'(addr);
    master_wdata  = 32'(data);
    master_wstrb  = 4'(strb);
    s_axi_bready = ready_delay < 0;
    offered  = cycle;
    accepted = 1'b0;
    t = 0;
    while (!accepted) begin
      s_axi_awvalid = t >= aw_delay;
      s_axi_wvalid  = t >= w_delay;
      axi_step();
      t++;
      if (mon_aw_edge == cycle) begin
        accepted = 1'b1;
        if (!through_core_reset)
          accept_latency = cycle - offered - 2 * (aw_delay > w_delay ? aw_delay : w_delay);
      end
      else if (!axi_rst_n || (!rst_n && !through_core_reset)) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        return;
      end
      else if (t > AXI_TIMEOUT) begin
        fail($sformatf("write to %03h never accepted", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    seen = 0;
    t = 0;
    while (1) begin
      if (ready_delay >= 0)
        s_axi_bready = seen > ready_delay;
      axi_step();
      t++;
      if (mon_b_edge == cycle) begin
        resp = mon_b_resp;
        break;
      end
      if (s_axi_bvalid)
        seen++;
      if (!axi_rst_n)
        break;
      if (t > AXI_TIMEOUT) begin
        if (!wr_uncertain)
          fail($sformatf("no response to the write to %03h", addr));
        break;
      end
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input int addr, output logic [31:0] data, output logic [1:0] resp,
                          input int ready_delay = -1, input bit through_core_reset = 1'b0);
    int  t;
    int  seen;
    bit  accepted;
    data = 32'hxxxx_xxxx;
    resp = 2'bxx;
    axi_align();
    master_araddr = 12'(addr);
    s_axi_rready = ready_delay < 0;
    accepted = 1'b0;
    t = 0;
    while (!accepted) begin
      s_axi_arvalid = 1'b1;
      axi_step();
      t++;
      if (mon_ar_edge == cycle) begin
        accepted = 1'b1;
      end
      else if (!axi_rst_n || (!rst_n && !through_core_reset)) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        return;
      end
      else if (t > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h never accepted", addr));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    seen = 0;
    t = 0;
    while (1) begin
      if (ready_delay >= 0)
        s_axi_rready = seen > ready_delay;
      axi_step();
      t++;
      if (mon_r_edge == cycle) begin
        data = mon_r_data;
        resp = mon_r_resp;
        break;
      end
      if (s_axi_rvalid)
        seen++;
      if (!axi_rst_n)
        break;
      if (t > AXI_TIMEOUT) begin
        if (!rd_uncertain)
          fail($sformatf("no response to the read of %03h", addr));
        break;
      end
    end
    s_axi_rready = 1'b0;
  endtask

  // Streams hold valid high and move to the next word right after each
  // handshake, so a request waits against the response of the one before.
  // ready_delay < 0 holds the response ready high, else it rises that many
  // axi_clk cycles after each response appears.
  task automatic write_stream(input int first, input int count, input int ready_delay = -1);
    int sent;
    int seen;
    int t;
    axi_align();
    sent = 0;
    seen = 0;
    t = 0;
    s_axi_bready  = ready_delay < 0;
    master_wstrb  = 4'hF;
    master_awaddr = 12'(first);
    master_wdata  = 32'((first * 7) & 'h3FF);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    while ((sent < count || wr_busy) && t <= AXI_TIMEOUT * (count + 1)) begin
      axi_step();
      t++;
      if (mon_aw_edge == cycle) begin
        sent++;
        master_awaddr = 12'(first + 4 * sent);
        master_wdata  = 32'(((first + 4 * sent) * 7) & 'h3FF);
        s_axi_awvalid = sent < count;
        s_axi_wvalid  = sent < count;
      end
      if (ready_delay >= 0) begin
        seen = mon_b_edge == cycle ? 0 : seen + s_axi_bvalid;
        s_axi_bready = seen > ready_delay;
      end
    end
    if (sent < count || wr_busy)
      fail("write stream stalled");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic read_stream(input int first, input int count, input int ready_delay = -1);
    int sent;
    int seen;
    int t;
    axi_align();
    sent = 0;
    seen = 0;
    t = 0;
    s_axi_rready  = ready_delay < 0;
    master_araddr = 12'(first);
    s_axi_arvalid = 1'b1;
    while ((sent < count || rd_busy) && t <= AXI_TIMEOUT * (count + 1)) begin
      axi_step();
      t++;
      if (mon_ar_edge == cycle) begin
        sent++;
        master_araddr = 12'(first + 4 * sent);
        s_axi_arvalid = sent < count;
      end
      if (ready_delay >= 0) begin
        seen = mon_r_edge == cycle ? 0 : seen + s_axi_rvalid;
        s_axi_rready = seen > ready_delay;
      end
    end
    if (sent < count || rd_busy)
      fail("read stream stalled");
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  task automatic write_ok(input int addr, input int data, input int strb = 15);
    logic [1:0] resp;
    axi_write(addr, data, resp, strb);
  endtask

  task automatic read_check(input int addr);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
  endtask

  // Offers a write so that it should take effect on edge target.
  task automatic write_at(input int target, input int addr, input int data);
    int offer;
    offer = target - 4 - accept_latency;
    if (offer % 2 != 0)
      offer--;
    if (cycle >= offer)
      note($sformatf("write to %03h aimed at edge %0d started late", addr, target));
    while (cycle < offer)
      @(negedge clk);
    write_ok(addr, data);
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // =========================================================================
  // Test tasks
  // =========================================================================
  int kernel [COEFF_SETS][TAPS];

  function automatic void random_kernel(int set);
    int sum;
    int taps [TAPS];
    sum = 0;
    for (int i = 1; i < TAPS; i++) begin
      taps[i] = int'($urandom_range(96)) - 48;
      sum += taps[i];
    end
    taps[0] = clamp(256 - sum + int'($urandom_range(32)) - 16, -512, 511);
    for (int i = 0; i < TAPS; i++)
      kernel[set][i] = taps[i];
  endfunction

  function automatic void set_kernel(int set, int c0, int c1, int c2, int c3, int c4,
                                     int c5, int c6, int c7, int c8);
    kernel[set][0] = c0;
    kernel[set][1] = c1;
    kernel[set][2] = c2;
    kernel[set][3] = c3;
    kernel[set][4] = c4;
    kernel[set][5] = c5;
    kernel[set][6] = c6;
    kernel[set][7] = c7;
    kernel[set][8] = c8;
  endfunction

  task automatic load_kernel(input int set, input int first = 0, input int last = TAPS - 1);
    for (int i = first; i <= last; i++)
      write_ok(coeff_address(set, i), kernel[set][i] & 'h3FF);
  endtask

  task automatic load_kernels();
    for (int s = 0; s < COEFF_SETS; s++)
      load_kernel(s);
  endtask

  task automatic configure(input int ctrl, input int delay, input int shift_trail, input int shift_lead);
    write_ok(ADDR_CONFIG, delay | (shift_trail << 4) | (shift_lead << 8));
    write_ok(ADDR_CTRL, ctrl);
  endtask

  function automatic int config_value(int delay, int shift_trail, int shift_lead);
    return delay | (shift_trail << 4) | (shift_lead << 8);
  endfunction

  // Reads STATUS, checks it against the model, and clears the error bits.
  task automatic status_check_clear();
    read_check(ADDR_STATUS);
    write_ok(ADDR_STATUS, 'h1FF);
    read_check(ADDR_STATUS);
  endtask

  task automatic start_up();
    reset_registers();
    wait_cycle(40);
  endtask

  function automatic void shuffle_codes(output int order [8]);
    int pick;
    int swap;
    for (int i = 0; i < 8; i++)
      order[i] = i;
    for (int i = 7; i > 0; i--) begin
      pick = int'($urandom_range(i));
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
  endfunction

  function automatic int random_skew();
    return int'($urandom_range(8)) - 4;
  endfunction

  function automatic int line_start_edge(int first_sol);
    return first_sol + 2;
  endfunction

  // =========================================================================
  // Test: sustained workload at the shortest line period
  // =========================================================================
  task automatic test_workload();
    int lines;
    int skew;
    int t0;
    int gain_trail [16];
    int gain_lead  [16];
    int order      [8];
    start_up();
    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernels();
    configure(CTRL_ENABLE | CTRL_IRQ_ENABLE, 2, int'($urandom_range(4)), int'($urandom_range(4)));
    skew = random_skew();
    lines = 14;

    // every gain code once as center line of each lane
    shuffle_codes(order);
    for (int n = 0; n < lines; n++) begin
      gain_trail[n] = int'($urandom_range(7));
      gain_lead[n]  = int'($urandom_range(7));
    end
    for (int i = 0; i < 8; i++)
      gain_trail[4 + i] = order[i];
    shuffle_codes(order);
    for (int i = 0; i < 8; i++)
      gain_lead[2 + i] = order[i];

    t0 = cycle + 100;
    for (int n = 0; n < lines; n++)
      plan_pair(t0 + n * MIN_PERIOD, t0 + n * MIN_PERIOD + skew, gain_trail[n], gain_lead[n]);
    wait_cycle(t0 + lines * MIN_PERIOD + 100);
    read_check(ADDR_STATUS);
  endtask

  // =========================================================================
  // Test: shifts, delays and skews
  // =========================================================================
  task automatic test_geometry();
    int lines;
    int delay      [20];
    int shift_t    [20];
    int shift_l    [20];
    int skew       [20];
    int trail_sol  [20];
    int lead_sol   [20];
    int first;
    int target;
    lines = 18;
    for (int n = 0; n < lines; n++) begin
      delay[n]   = 2;
      shift_t[n] = 4;
      shift_l[n] = 4;
      skew[n]    = -4;
    end
    // d, trailing shift, leading shift, skew of each line after priming
    delay[7]  = 2; shift_t[7]  = 0; shift_l[7]  = 0; skew[7]  = 4;
    delay[8]  = 1; shift_t[8]  = 4; shift_l[8]  = 0; skew[8]  = -4;
    delay[9]  = 1; shift_t[9]  = 0; shift_l[9]  = 4; skew[9]  = 4;
    delay[10] = 0; shift_t[10] = 4; shift_l[10] = 4; skew[10] = 4;
    delay[11] = 0; shift_t[11] = 0; shift_l[11] = 0; skew[11] = -4;
    delay[12] = 0; shift_t[12] = 4; shift_l[12] = 0; skew[12] = -4;
    delay[13] = 0; shift_t[13] = 0; shift_l[13] = 4; skew[13] = 4;
    delay[14] = 0; shift_t[14] = 2; shift_l[14] = 2; skew[14] = 0;
    delay[15] = 1; shift_t[15] = int'($urandom_range(4)); shift_l[15] = int'($urandom_range(4));
    skew[15] = random_skew();

    // tap 8 of each delay line
    delay[16] = 0; shift_t[16] = 4; shift_l[16] = 0; skew[16] = 4;
    delay[17] = 0; shift_t[17] = 0; shift_l[17] = 4; skew[17] = -4;

    start_up();
    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernels();
    configure(CTRL_ENABLE | CTRL_IRQ_ENABLE, delay[0], shift_t[0], shift_l[0]);

    trail_sol[0] = cycle + 100;
    for (int n = 0; n < lines; n++) begin
      if (n > 0)
        trail_sol[n] = trail_sol[n - 1] + MIN_PERIOD
                       + (skew[n - 1] > skew[n] ? skew[n - 1] - skew[n] : 0);
      lead_sol[n] = trail_sol[n] + skew[n];
      plan_pair(trail_sol[n], lead_sol[n], int'($urandom_range(7)), int'($urandom_range(7)));
    end

    for (int n = 0; n + 1 < lines; n++) begin
      first = trail_sol[n] < lead_sol[n] ? trail_sol[n] : lead_sol[n];
      if (delay[n + 1] != delay[n] || shift_t[n + 1] != shift_t[n] || shift_l[n + 1] != shift_l[n]) begin
        if (skew[n] == 4 || skew[n] == -4) begin
          // land between the two line starts, so the value is for the next pair
          target = line_start_edge(first) + 2;
          if (target % 2 != 0)
            target++;
          wait_cycle(first - 60);
          write_at(target, ADDR_CONFIG, config_value(delay[n + 1], shift_t[n + 1], shift_l[n + 1]));
          if (mon_b_edge - 2 > line_start_edge(first) && mon_b_edge - 2 <= line_start_edge(first + 4))
            cover_config_between++;
        end
        else begin
          wait_cycle(first + 1000);
          write_ok(ADDR_CONFIG, config_value(delay[n + 1], shift_t[n + 1], shift_l[n + 1]));
        end
      end

      // history count while priming
      if (n < 7) begin
        wait_cycle(trail_sol[n] + LINE + 60);
        read_check(ADDR_STATUS);
      end
    end
    wait_cycle(trail_sol[lines - 1] + 2200);
    read_check(ADDR_STATUS);
  endtask

  // =========================================================================
  // Test: commits and configuration against line starts
  // =========================================================================
  task automatic test_commit();
    int lines;
    int skew;
    int trail_sol [16];
    int lead_sol  [16];
    int first     [16];
    int start     [16];
    int set;
    logic [1:0] resp;
    lines = 12;
    start_up();

    // a commit while the core is disabled copies at once
    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernels();
    write_ok(ADDR_COMMIT, 1);
    wait_cycle(cycle + 24);
    read_check(ADDR_COMMIT);

    configure(CTRL_ENABLE | CTRL_IRQ_ENABLE, 0, int'($urandom_range(4)), int'($urandom_range(4)));
    skew = random_skew();
    trail_sol[0] = cycle + 100;
    if ((trail_sol[0] + (skew < 0 ? skew : 0)) % 2 != 0)
      trail_sol[0]++;
    for (int n = 0; n < lines; n++) begin
      if (n > 0)
        trail_sol[n] = trail_sol[n - 1] + MIN_PERIOD + 2;
      lead_sol[n] = trail_sol[n] + skew;
      first[n] = skew < 0 ? lead_sol[n] : trail_sol[n];
      start[n] = line_start_edge(first[n]);
      plan_pair(trail_sol[n], lead_sol[n], int'($urandom_range(7)), int'($urandom_range(7)));
    end

    // line 5 takes kernel B: commit two cycles before its line start
    wait_cycle(start[4] + 100);
    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernels();
    write_at(start[5] - 2, ADDR_COMMIT, 1);

    // kernel C and new shifts land on the line start of line 6 itself, so
    // line 6 keeps kernel B and its shifts and line 7 takes both
    wait_cycle(start[5] + 100);
    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernels();
    write_at(start[6] - 16, ADDR_CONFIG,
             config_value(0, int'($urandom_range(4)), int'($urandom_range(4))));
    write_at(start[6], ADDR_COMMIT, 1);
    if (mon_b_edge - 2 == start[6])
      cover_commit_on_edge++;
    write_at(start[6] + 16, ADDR_CONFIG,
             config_value(0, int'($urandom_range(4)), int'($urandom_range(4))));

    // commit pending: shadow writes refused, a second commit is harmless
    wait_cycle(start[6] + 200);
    read_check(ADDR_COMMIT);
    axi_write(coeff_address(3, 4), 'h155, resp);
    read_check(coeff_address(3, 4));
    write_ok(ADDR_COMMIT, 1);
    read_check(ADDR_COMMIT);

    // after the copy of line 7 the shadows take writes again
    wait_cycle(start[7] + 100);
    read_check(ADDR_COMMIT);

    // half a kernel across a line start without a commit changes nothing
    set = int'($urandom_range(COEFF_SETS - 1));
    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernel(set, 0, 4);
    wait_cycle(start[8] + 100);
    load_kernel(set, 5, 8);
    for (int s = 0; s < COEFF_SETS; s++)
      if (s != set)
        load_kernel(s);
    write_ok(coeff_address(set, 1), 'h3AA, 1);
    write_ok(coeff_address(set, 2), 'h301, 2);
    write_at(start[9] + 2, ADDR_COMMIT, 1);

    // configuration on the sampling edge keeps the old value for that pair
    wait_cycle(start[9] + 100);
    write_at(start[10], ADDR_CONFIG, config_value(0, int'($urandom_range(4)), int'($urandom_range(4))));
    if (mon_b_edge - 2 == start[10])
      cover_config_on_edge++;
    write_at(start[11] - 2, ADDR_CONFIG, config_value(0, int'($urandom_range(4)), int'($urandom_range(4))));

    wait_cycle(trail_sol[lines - 1] + 2200);
    read_check(ADDR_STATUS);
    read_check(ADDR_COMMIT);
  endtask

  // =========================================================================
  // Test: full-scale flat fields, extreme kernels, shortest gap
  // =========================================================================
  task automatic test_fullscale();
    int lines;
    int skew;
    int t0;
    int flat [16];
    int gain_trail [16];
    int gain_lead  [16];
    lines = 14;
    start_up();
    set_kernel(0, 192, 0, 0, 0, 16, 0, 0, 0, 0);
    set_kernel(1, 511, 511, 511, 511, 511, 511, 511, 511, 511);
    set_kernel(2, -512, -512, -512, -512, -512, -512, -512, -512, -512);
    set_kernel(3, 256, 0, 0, 0, 0, 0, 0, 0, 0);
    load_kernels();
    configure(CTRL_ENABLE | CTRL_IRQ_ENABLE, 2, 4, 4);
    skew = random_skew();
    for (int n = 0; n < lines; n++) begin
      flat[n] = n < 8 ? 8192 : 16383;
      gain_trail[n] = (n + 5) % 8;
      gain_lead[n]  = (n + 7) % 8;
    end
    flat[10] = -1;
    flat[12] = 0;
    t0 = cycle + 100;
    for (int n = 0; n < lines; n++)
      plan_pair(t0 + n * MIN_PERIOD, t0 + n * MIN_PERIOD + skew, gain_trail[n], gain_lead[n],
                flat[n], flat[n]);

    // second group of extreme kernels from line 10 on
    wait_cycle(t0 + 9 * MIN_PERIOD + 100);
    set_kernel(0, 511, -512, -512, -512, -512, -512, -512, -512, -512);
    set_kernel(1, -512, 511, 511, 511, 511, 511, 511, 511, 511);
    set_kernel(2, 511, -512, 511, -512, 511, -512, 511, -512, 511);
    set_kernel(3, 16, 0, 0, 0, 60, 0, 0, 0, 0);
    load_kernels();
    write_ok(ADDR_COMMIT, 1);
    wait_cycle(t0 + lines * MIN_PERIOD + 100);
    read_check(ADDR_STATUS);
  endtask

  // =========================================================================
  // Test: framing errors
  // =========================================================================
  int timeline = 0;

  // Plans a normal pair at the given period after the last trailing sol.
  task automatic next_pair(input int skew, input int period = MIN_PERIOD + 8);
    timeline = timeline + period;
    plan_pair(timeline, timeline + skew, int'($urandom_range(7)), int'($urandom_range(7)));
  endtask

  // Checks STATUS once the planned error has been detected, then clears it.
  task automatic settle_and_clear(input int after);
    wait_cycle(after);
    if (last_error_detection < after - 2200)
      bench_fault("the planned framing error was not seen by the model");
    status_check_clear();
  endtask

  task automatic test_framing_trail();
    int skew;
    int lead_prev;
    start_up();
    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernels();
    configure(CTRL_ENABLE | CTRL_IRQ_ENABLE, 0, int'($urandom_range(4)), int'($urandom_range(4)));
    skew = random_skew();
    timeline = cycle + 100 - (MIN_PERIOD + 8);
    for (int n = 0; n < 4; n++)
      next_pair(skew);

    // trailing SHORT in the middle of an output line
    timeline = timeline + MIN_PERIOD + 8;
    void'(plan_line(TRAIL, timeline, int'($urandom_range(7)), -1, FAULT_GAP, 700));
    void'(plan_line(LEAD, timeline + skew, int'($urandom_range(7))));
    settle_and_clear(timeline + 720);

    // SKEW with the leading line alone
    timeline = timeline + MIN_PERIOD + 8;
    void'(plan_line(LEAD, timeline, int'($urandom_range(7))));
    settle_and_clear(timeline + 20);

    // trailing EARLY: the pair opens on time but the trailing sol is one cycle early
    next_pair(-4);
    lead_prev = timeline - 4;
    void'(plan_line(LEAD, lead_prev + MIN_PERIOD, int'($urandom_range(7))));
    void'(plan_line(TRAIL, timeline + MIN_PERIOD - 1, int'($urandom_range(7))));
    timeline = timeline + MIN_PERIOD - 1;
    settle_and_clear(timeline + 20);

    // leading LONG at the end of an output line
    for (int n = 0; n < 4; n++)
      next_pair(skew, MIN_PERIOD + 12);
    timeline = timeline + MIN_PERIOD + 8;
    void'(plan_line(TRAIL, timeline, int'($urandom_range(7))));
    void'(plan_line(LEAD, timeline + skew, int'($urandom_range(7)), -1, FAULT_LONG));
    settle_and_clear(timeline + LINE + 20);

    // trailing STRAY one cycle after the LONG position
    for (int n = 0; n < 4; n++)
      next_pair(skew);
    timeline = timeline + MIN_PERIOD + 8;
    plan_pair(timeline, timeline + skew, int'($urandom_range(7)), int'($urandom_range(7)));
    plan_stray(TRAIL, timeline + LINE + 1);
    settle_and_clear(timeline + LINE + 20);

    // one clean pair after the last error, and one after a gap of two
    // periods, which is no EARLY error
    next_pair(skew);
    next_pair(skew, 2 * MIN_PERIOD + 100);
    wait_cycle(timeline + 2200);
    read_check(ADDR_STATUS);
  endtask

  task automatic test_framing_lead();
    int skew;
    start_up();
    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernels();
    configure(CTRL_ENABLE | CTRL_IRQ_ENABLE, 1, int'($urandom_range(4)), int'($urandom_range(4)));
    skew = random_skew();
    timeline = cycle + 100 - (MIN_PERIOD + 8);
    for (int n = 0; n < 5; n++)
      next_pair(skew);

    // SKEW with the trailing line alone: with d = 1 its first pairs leave
    timeline = timeline + MIN_PERIOD + 8;
    void'(plan_line(TRAIL, timeline, int'($urandom_range(7))));
    settle_and_clear(timeline + 20);

    // leading EARLY: the pair opens on time but the leading sol is one cycle early
    next_pair(4);
    void'(plan_line(TRAIL, timeline + MIN_PERIOD, int'($urandom_range(7))));
    void'(plan_line(LEAD, timeline + 4 + MIN_PERIOD - 1, int'($urandom_range(7))));
    timeline = timeline + MIN_PERIOD;
    wait_cycle(timeline - 1000);
    write_ok(ADDR_CONFIG, config_value(0, int'($urandom_range(4)), int'($urandom_range(4))));
    settle_and_clear(timeline + 20);

    // leading SHORT: the line ends after 1,200 samples
    for (int n = 0; n < 4; n++)
      next_pair(skew);
    timeline = timeline + MIN_PERIOD + 8;
    void'(plan_line(TRAIL, timeline, int'($urandom_range(7))));
    void'(plan_line(LEAD, timeline + skew, int'($urandom_range(7)), -1, FAULT_CUT, 1200));
    settle_and_clear(timeline + 1220);

    // trailing LONG
    for (int n = 0; n < 4; n++)
      next_pair(skew, MIN_PERIOD + 12);
    timeline = timeline + MIN_PERIOD + 8;
    void'(plan_line(TRAIL, timeline, int'($urandom_range(7)), -1, FAULT_LONG));
    void'(plan_line(LEAD, timeline + skew, int'($urandom_range(7))));
    settle_and_clear(timeline + LINE + 20);

    // leading STRAY one cycle after the LONG position
    for (int n = 0; n < 4; n++)
      next_pair(skew);
    timeline = timeline + MIN_PERIOD + 8;
    plan_pair(timeline, timeline + skew, int'($urandom_range(7)), int'($urandom_range(7)));
    plan_stray(LEAD, timeline + skew + LINE + 1);
    settle_and_clear(timeline + LINE + 20);

    wait_cycle(timeline + 2200);
    read_check(ADDR_STATUS);
  endtask

  // The leading errors start again from both resets, as from power-up
  task automatic test_framing();
    test_framing_trail();
    at_both_resets();
    test_framing_lead();
  endtask

  // =========================================================================
  // Test: AXI4-Lite slave
  // =========================================================================
  task automatic test_axi();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  resp_read;
    int          skew;
    int          t0;
    int          stray_at;
    int          target;
    int          at;
    int          value;
    start_up();

    // identification, aliases of the low address bits
    read_check(ADDR_ID);
    read_check(ADDR_PARAM);
    read_check(ADDR_ID | 1);
    read_check(ADDR_PARAM | 3);

    // reset values
    read_check(ADDR_CTRL);
    read_check(ADDR_CONFIG);
    read_check(ADDR_COMMIT);
    read_check(ADDR_STATUS);
    read_check(ADDR_MBIST);
    read_check(ADDR_MBIST_FAIL);
    for (int s = 0; s < COEFF_SETS; s++)
      for (int i = 0; i < TAPS; i++)
        read_check(coeff_address(s, i));

    // strobes
    write_ok(ADDR_CONFIG, config_value(2, 3, 4));
    write_ok(ADDR_CONFIG, config_value(1, 1, 0), 1);
    read_check(ADDR_CONFIG);
    write_ok(ADDR_CONFIG, config_value(0, 0, 2), 2);
    read_check(ADDR_CONFIG);
    write_ok(ADDR_CONFIG, config_value(0, 0, 0), 0);
    read_check(ADDR_CONFIG);
    write_ok(ADDR_CTRL, 3, 2);
    read_check(ADDR_CTRL);
    write_ok(ADDR_CTRL, 'hFFFF_FFFE, 12);
    read_check(ADDR_CTRL);
    write_ok(coeff_address(2, 3), 'h2AB, 1);
    read_check(coeff_address(2, 3));
    write_ok(coeff_address(2, 3), 'h155, 2);
    read_check(coeff_address(2, 3));
    write_ok(coeff_address(COEFF_SETS - 1, 8), 'hFFFF_FDFF, 3);
    read_check(coeff_address(COEFF_SETS - 1, 8));

    // out-of-range configuration and reserved bits
    write_ok(ADDR_CONFIG, config_value(3, 0, 0));
    write_ok(ADDR_CONFIG, config_value(0, 5, 0));
    write_ok(ADDR_CONFIG, config_value(0, 0, 7), 2);
    write_ok(ADDR_CONFIG, config_value(2, 4, 4) | 'hFFFF_F88C);
    read_check(ADDR_CONFIG);

    // unmapped addresses
    read_check('h020);
    read_check('h0FC);
    read_check(coeff_address(0, 9));
    read_check(coeff_address(3, 15));
    read_check(coeff_address(COEFF_SETS, 0));
    read_check(coeff_address(7, 8));
    read_check('hFFC);
    write_ok('h020, 'hFFFF_FFFF);
    write_ok(coeff_address(0, 9), 'h123);
    write_ok(coeff_address(COEFF_SETS, 0), 'h123);
    write_ok(coeff_address(7, 8), 'h123);
    write_ok('hFFC, 0, 0);
    read_check(ADDR_CTRL);

    // read-only registers keep their values
    write_ok(ADDR_ID, 0);
    write_ok(ADDR_PARAM, 0);
    write_ok(ADDR_MBIST_FAIL, 'hFFFF_FFFF);
    read_check(ADDR_ID);
    read_check(ADDR_PARAM);
    read_check(ADDR_MBIST_FAIL);

    // MBIST writes that start no test: bit 0 clear, or byte lane 0 off
    write_ok(ADDR_MBIST, 'hFFFF_FFFE);
    write_ok(ADDR_MBIST, 'hFFFF_FFFF, 14);
    read_check(ADDR_MBIST | 2);

    // read and write offered together, on the same register and on two
    fork
      write_ok(ADDR_CTRL, 2);
      read_check(ADDR_CTRL);
    join
    read_check(ADDR_CTRL);
    fork
      write_ok(coeff_address(1, 0), 'h1C0);
      read_check(ADDR_CONFIG);
    join

    // back to back, with ready held high and raised late
    for (int i = 0; i < 6; i++)
      write_ok(coeff_address(i % COEFF_SETS, i), (i * 37) & 'h3FF);
    for (int i = 0; i < 6; i++)
      read_check(coeff_address(i % COEFF_SETS, i));
    axi_write(coeff_address(2, 1), 'h3FF, resp, 15, 3);
    axi_write(coeff_address(2, 2), 'h200, resp, 15, 0);
    axi_read(coeff_address(2, 1), data, resp, 4);
    axi_read(coeff_address(2, 2), data, resp, 0);
    fork
      axi_write(ADDR_CONFIG, config_value(1, 2, 3), resp, 15, 2);
      axi_read(ADDR_CONFIG, data, resp_read, 5);
    join

    // address and data offered apart, in either order
    axi_write(coeff_address(1, 7), 'h0F0, resp, 15, -1, 0, 3);
    axi_write(coeff_address(1, 8), 'h10F, resp, 15, -1, 4, 0);
    read_check(coeff_address(1, 7));
    read_check(coeff_address(1, 8));

    // requests offered again straight after each handshake
    write_stream(coeff_address(1, 0), TAPS);
    read_stream(coeff_address(1, 0), TAPS);
    write_stream(coeff_address(2, 0), TAPS, 1);
    read_stream(coeff_address(2, 0), TAPS, 1);

    // every shadow coefficient through each byte lane
    for (int s = 0; s < COEFF_SETS; s++)
      for (int i = 0; i < TAPS; i++) begin
        value = int'($urandom_range(1023));
        write_ok(coeff_address(s, i), value);
        write_ok(coeff_address(s, i), ~value, 1);
        read_check(coeff_address(s, i));
        write_ok(coeff_address(s, i), ~value, 2);
        read_check(coeff_address(s, i));
      end

    // every register with one address bit flipped
    for (int r = ADDR_ID; r <= ADDR_MBIST_FAIL; r += 4)
      for (int b = 2; b < 12; b++) begin
        write_ok(r ^ (1 << b), 0);
        read_check(r ^ (1 << b));
      end

    // pixel traffic for COMMIT, STATUS and irq
    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernels();
    configure(CTRL_ENABLE | CTRL_IRQ_ENABLE, 0, int'($urandom_range(4)), int'($urandom_range(4)));
    skew = random_skew();
    t0 = cycle + 100;
    timeline = t0 - (MIN_PERIOD + 8);
    for (int n = 0; n < 6; n++)
      next_pair(skew);

    // COMMIT pending blocks shadow writes until the next line start
    wait_cycle(t0 + 2 * (MIN_PERIOD + 8) + 300);
    write_ok(ADDR_COMMIT, 1);
    read_check(ADDR_COMMIT);
    axi_write(coeff_address(0, 0), 'h0AA, resp);
    axi_write(coeff_address(3, 8), 'h0AA, resp, 1);
    axi_write(coeff_address(3, 8), 'h0AA, resp, 0);
    write_ok(ADDR_COMMIT, 1);
    read_check(ADDR_COMMIT);
    read_check(coeff_address(0, 0));
    wait_cycle(t0 + 3 * (MIN_PERIOD + 8) + 100);
    read_check(ADDR_COMMIT);
    write_ok(coeff_address(0, 0), 'h0AA);
    read_check(coeff_address(0, 0));

    // two strays: trailing after line 3, leading after line 4
    stray_at = t0 + 3 * (MIN_PERIOD + 8) + LINE + 30;
    plan_stray(TRAIL, stray_at);
    wait_cycle(stray_at + 40);
    read_check(ADDR_STATUS);
    stray_at = t0 + 4 * (MIN_PERIOD + 8) + LINE + 30 + (skew > 0 ? skew : 0);
    plan_stray(LEAD, stray_at);
    wait_cycle(stray_at + 40);
    read_check(ADDR_STATUS);

    // W1C by byte lane and by bit, irq follows STATUS and IRQ_ENABLE
    write_ok(ADDR_STATUS, 'h1FF, 2);
    read_check(ADDR_STATUS);
    write_ok(ADDR_STATUS, 'h004, 1);
    read_check(ADDR_STATUS);
    write_ok(ADDR_CTRL, CTRL_ENABLE);
    wait_cycle(cycle + 10);
    write_ok(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
    wait_cycle(cycle + 10);
    write_ok(ADDR_STATUS, 'h0BB);
    read_check(ADDR_STATUS);
    write_ok(ADDR_STATUS, 'h1FF);
    read_check(ADDR_STATUS);

    // W1C that clears on the edge that sets the STATUS bit of a stray: the error wins
    stray_at = t0 + 5 * (MIN_PERIOD + 8) + LINE + 40;
    if (stray_at % 2 != 0)
      stray_at++;
    plan_stray(TRAIL, stray_at);
    target = stray_at + 2;
    wait_cycle(stray_at - 60);
    write_at(target, ADDR_STATUS, 'h1FF);
    if (mon_b_edge - 2 == target)
      cover_w1c_race++;
    read_check(ADDR_STATUS);
    wait_cycle(stray_at + 40);
    read_check(ADDR_STATUS);

    // register resets that land between a transfer and its effect edge
    reset_in_flight(1'b0, ADDR_STATUS, 'h1FF);
    reset_in_flight(1'b1, ADDR_CONFIG, 0);
    status_check_clear();
    wait_cycle(t0 + 6 * (MIN_PERIOD + 8) + 200);

    // a long core reset with a read and a write offered through it
    at = cycle + 20;
    if (at % 2 != 0)
      at++;
    core_reset(at, 16);
    wait_cycle(at + 1);
    fork
      axi_read(ADDR_CTRL, data, resp_read, -1, 1'b1);
      axi_write(ADDR_CONFIG, config_value(1, 4, 2), resp, 15, -1, 0, 0, 1'b1);
    join
    if (mon_ar_edge > at + 16 + 8 || mon_aw_edge > at + 16 + 8)
      fail("access offered through the core reset accepted late");
    read_check(ADDR_CONFIG);
    read_check(ADDR_STATUS);
  endtask

  // The access is lost: no response follows the release, and a lost STATUS
  // write clears nothing because rst_n alone clears STATUS.
  task automatic reset_in_flight(input bit read, input int addr, input int value);
    int          seen;
    logic [31:0] data;
    logic [1:0]  resp;
    seen = read ? mon_ar_edge : mon_aw_edge;
    fork
      if (read)
        axi_read(addr, data, resp);
      else
        axi_write(addr, value, resp);
      begin
        while ((read ? mon_ar_edge : mon_aw_edge) == seen)
          @(negedge clk);
        axi_reset((read ? mon_ar_edge : mon_aw_edge) + 2, 8);
      end
    join
    access_after_release(axi_reset_release, addr);
  endtask

  // =========================================================================
  // Test: resets
  // =========================================================================
  task automatic core_reset(input int at, input int length = 4);
    core_reset_at = at;
    core_reset_release = at + length;
  endtask

  task automatic axi_reset(input int at, input int length = 8);
    axi_reset_at = at;
    axi_reset_release = at + length;
  endtask

  // An access offered in the first axi_clk cycle after a reset ends.
  task automatic access_after_release(input int release_cycle, input int addr);
    logic [31:0] data;
    logic [1:0]  resp;
    wait_cycle(release_cycle);
    axi_read(addr, data, resp);
    if (mon_ar_edge > release_cycle + 8)
      fail($sformatf("first read after the reset accepted on edge %0d, release in cycle %0d",
                     mon_ar_edge, release_cycle));
  endtask

  function automatic int planned_gain(int array, int sol);
    for (int id = 0; id < plan_total[array]; id++)
      if (plan_sol[array][id] == sol)
        return plan_gain[array][id];
    bench_fault($sformatf("no line planned at %0d", sol));
    return 0;
  endfunction

  // Port cycle of pair 0 of the newest line that the model expects out.
  function automatic int first_output_cycle();
    int newest;
    int found;
    newest = -1;
    found = -NEVER;
    for (int slot = 0; slot < PAIRS; slot++)
      if (pair_accepted[slot] && pair_output[slot] && pair_base_known[slot] && pair_index[slot] > newest) begin
        newest = pair_index[slot];
        found = pair_base[slot] + 6;
      end
    return found;
  endfunction

  task automatic test_reset();
    int          skew;
    int          sol [24];
    int          first;
    int          at;
    int          phase;
    int          set;
    logic [31:0] data;
    logic [1:0]  resp;
    phase = variant % 2;
    start_up();
    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernels();
    configure(CTRL_ENABLE | CTRL_IRQ_ENABLE, 0, int'($urandom_range(4)), int'($urandom_range(4)));
    skew = random_skew();
    sol[0] = cycle + 100;

    // the line starts of variant 0 fall on axi_clk edges, and the register
    // reset of variant 1 in the first clk cycle of an axi_clk period
    if ((sol[0] + (skew < 0 ? skew : 0)) % 2 != phase)
      sol[0]++;
    for (int n = 1; n < 21; n++)
      sol[n] = sol[n - 1] + MIN_PERIOD + 8;
    for (int n = 0; n < 21; n++)
      if (n != 9)
        plan_pair(sol[n], sol[n] + skew, int'($urandom_range(7)), int'($urandom_range(7)));

    // STATUS and irq set before the core reset
    plan_stray(LEAD, sol[3] + skew + LINE + 40);
    wait_cycle(sol[3] + LINE + 100);
    read_check(ADDR_STATUS);

    // core reset alone in the middle of output line 8, with a write in
    // flight and a read offered through the reset
    at = sol[8] + 1000;
    if (at % 2 != phase)
      at++;
    wait_cycle(at - 20);
    fork
      core_reset(at, 4);
      begin
        wait_cycle(at - 7);
        write_ok(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
      end
      begin
        wait_cycle(at + 1);
        axi_read(ADDR_CONFIG, data, resp, -1, 1'b1);
        if (mon_ar_edge > at + 4 + 8)
          fail("read offered during the core reset accepted late");
      end
    join

    // a second core reset in the other clk cycle of the axi_clk period, with
    // an access offered in the first cycle after it ends
    at = cycle + 20;
    if (at % 2 == phase)
      at++;
    core_reset(at, 4);
    access_after_release(at + 4, ADDR_CTRL);
    read_check(ADDR_STATUS);

    // new shadows without COMMIT: the first line start after the reset takes
    // them. Line 9 is left out to give the writes time.
    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernels();
    if (cycle > sol[10] - 100)
      bench_fault("shadow writes after the core reset ran into line 10");

    // one more shadow write on the line start edge of line 10, whose copy
    // takes the value from before that edge
    set = coefficient_set(planned_gain(TRAIL, sol[12]));
    first = skew < 0 ? sol[10] + skew : sol[10];
    write_at(line_start_edge(first), coeff_address(set, 0), (kernel[set][0] ^ 'h0F0) & 'h3FF);
    if (mon_b_edge - 2 == line_start_edge(first))
      cover_shadow_on_copy++;

    // register reset alone: in the middle of output line 14, or one cycle
    // before the line start of line 15
    if (phase == 0) begin
      at = sol[14] + 1201;
      if (at % 2 == 0)
        at++;
      wait_cycle(at - 20);
      fork
        axi_reset(at, 8);
        begin
          wait_cycle(at - 5);
          write_ok(coeff_address(2, 2), 'h111);
        end
      join
    end
    else begin
      first = skew < 0 ? sol[15] + skew : sol[15];
      at = line_start_edge(first) - 1;
      wait_cycle(at - 20);
      axi_reset(at, 8);
    end
    access_after_release(at + 8, ADDR_CTRL);
    read_check(ADDR_CONFIG);
    read_check(coeff_address(3, 0));
    read_check(ADDR_STATUS);

    // the core keeps its active sets; new settings without a commit
    wait_cycle(sol[15] + 100);
    configure(CTRL_ENABLE | CTRL_IRQ_ENABLE, 0, int'($urandom_range(4)), int'($urandom_range(4)));

    // both resets together at their shortest: in the middle of output line
    // 20, or in the cycle of its first pair
    if (phase == 0) begin
      at = sol[20] + 700;
      if (at % 2 != 0)
        at++;
    end
    else begin
      first = skew < 0 ? sol[20] + skew : sol[20];
      wait_cycle(first);
      while (first_output_cycle() < first && cycle < first + 8)
        @(negedge clk);
      at = first_output_cycle();
      if (at <= cycle)
        bench_fault("the first pair of output line 20 is not due after this cycle");
    end
    wait_cycle(at - 20);
    fork
      core_reset(at, 4);
      axi_reset(at, 8);
    join
    access_after_release(at + 8, ADDR_STATUS);
    read_check(ADDR_CTRL);
    read_check(coeff_address(0, 0));
    wait_cycle(sol[20] + 2200);
  endtask

  // =========================================================================
  // Test: reset synchronizers bypassed by test_mode
  // =========================================================================
  // First axi_clk edge after clk edge c
  function automatic int axi_edge_after(int c);
    return c % 2 == 0 ? c + 2 : c + 1;
  endfunction

  function automatic void release_check(string reset, int expected);
    if (mon_ar_edge != expected)
      fail($sformatf("read after %s in test mode accepted on edge %0d, expected edge %0d",
                     reset, mon_ar_edge, expected));
  endfunction

  task automatic test_bypass();
    int          skew;
    int          at;
    int          offered;
    int          latency;
    logic [31:0] data;
    logic [1:0]  resp;

    // Each reset acts and is released with its port. The core reset still
    // reaches the bus through one clk register.
    core_ready_bound = 3;
    axi_ready_bound  = 1;
    core_reach       = 1;
    start_up();

    // acceptance of a read in normal operation
    axi_align();
    offered = cycle;
    read_check(ADDR_ID);
    latency = mon_ar_edge - offered;

    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernels();
    write_ok(ADDR_COMMIT, 1);
    configure(CTRL_ENABLE | CTRL_IRQ_ENABLE, 0, int'($urandom_range(4)), int'($urandom_range(4)));
    skew = random_skew();
    timeline = cycle + 100 - (MIN_PERIOD + 8);
    for (int n = 0; n < 5; n++)
      next_pair(skew);
    plan_stray(LEAD, timeline + skew + LINE + 40);
    wait_cycle(timeline + LINE + 100);
    read_check(ADDR_STATUS);

    // register reset alone, released just after an axi_clk edge
    axi_align();
    at = cycle + 20;
    axi_reset(at, 8);
    wait_cycle(at + 8);
    axi_read(ADDR_CTRL, data, resp);
    release_check("the register reset", at + 8 + latency);

    // core reset alone, asserted in the cycle after a STATUS read is handed
    // over, whose data is sampled after the reset has cleared STATUS
    axi_align();
    at = cycle + latency + 1;
    core_reset(at, 8);
    read_check(ADDR_STATUS);
    if (mon_ar_edge != at - 1)
      bench_fault("STATUS read not handed over in the cycle before the core reset");

    // reads held through the core reset, released in either clk cycle of
    // an axi_clk period. The register after the bypass sees the release on
    // the next clk edge, the ready rises on the axi_clk edge after that, and
    // the read is taken on the one after.
    axi_read(ADDR_CONFIG, data, resp, -1, 1'b1);
    release_check("the core reset", axi_edge_after(at + 8 + 1) + 2);
    axi_align();
    at = cycle + 20;
    core_reset(at, 4);
    wait_cycle(at + 2);
    axi_read(ADDR_STATUS, data, resp, -1, 1'b1);
    release_check("the core reset", axi_edge_after(at + 4 + 1) + 2);

    // both resets together
    axi_align();
    at = cycle + 20;
    fork
      core_reset(at, 8);
      axi_reset(at, 8);
    join
    wait_cycle(at + 8);
    axi_read(ADDR_STATUS, data, resp);
    release_check("both resets", at + 8 + latency);
    read_check(coeff_address(1, 0));
  endtask

  // =========================================================================
  // Test: resets across the transfers between the clocks
  // =========================================================================
  localparam int RESET_CORE      = 0;
  localparam int RESET_REGISTER  = 1;
  localparam int RESET_BOTH      = 2;
  localparam int TRANSFER_CONFIG = 0;
  localparam int TRANSFER_COMMIT = 1;
  localparam int TRANSFER_STATUS = 2;

  int sweep_cases     = 0;
  int sweep_lost      = 0;
  int sweep_postponed = 0;
  int next_sol [2];

  function automatic string reset_name(int kind);
    return kind == RESET_CORE ? "rst_n" : kind == RESET_REGISTER ? "axi_rst_n" : "both resets";
  endfunction

  // Earliest even first sol at or after at that keeps both arrays clear of EARLY
  function automatic int sweep_first(int at, int skew);
    int first;
    first = at;
    if (first < next_sol[TRAIL] - (skew < 0 ? -skew : 0))
      first = next_sol[TRAIL] - (skew < 0 ? -skew : 0);
    if (first < next_sol[LEAD] - (skew > 0 ? skew : 0))
      first = next_sol[LEAD] - (skew > 0 ? skew : 0);
    if (first % 2 != 0)
      first++;
    return first;
  endfunction

  function automatic void sweep_pair(int first, int skew);
    int trail;
    trail = skew < 0 ? first - skew : first;
    plan_pair(trail, trail + skew, int'($urandom_range(7)), int'($urandom_range(7)));
    next_sol[TRAIL] = trail + MIN_PERIOD + 8;
    next_sol[LEAD]  = trail + skew + MIN_PERIOD + 8;
  endfunction

  // A short line of one array alone, which ends in SKEW if its pair is accepted
  task automatic lone_line(input int array);
    int at;
    at = next_sol[array] > cycle + 20 ? next_sol[array] : cycle + 20;
    void'(plan_line(array, at, int'($urandom_range(7)), -1, FAULT_CUT, 16));
    next_sol[array] = at + MIN_PERIOD + 8;
    wait_cycle(at + 40);
  endtask

  // Each case starts from random register values written over the bus just
  // before it: CONFIG, CTRL, one to three shadow coefficients, a COMMIT
  // request (not before a COMMIT case), STATUS clears and, before a STATUS
  // case, a framing error. The simulator's random start reaches only the
  // first part of the run. The synchronizers, the bus channel registers and
  // the pixel pipeline are not drawn again. They hold what the case before
  // left, and the history count follows the pairs of the run.
  task automatic scramble_registers(input int transfer);
    logic [1:0] resp;
    write_ok(ADDR_CONFIG, config_value(int'($urandom_range(2)), int'($urandom_range(4)),
                                       int'($urandom_range(4))));
    write_ok(ADDR_CTRL, ($urandom_range(7) != 0 ? CTRL_ENABLE : 0)
                        | ($urandom_range(1) != 0 ? CTRL_IRQ_ENABLE : 0));
    for (int n = int'($urandom_range(3, 1)); n > 0; n--)
      axi_write(coeff_address(int'($urandom_range(COEFF_SETS - 1)), int'($urandom_range(TAPS - 1))),
                int'($urandom_range(1023)), resp);
    if (transfer != TRANSFER_COMMIT && $urandom_range(1) != 0)
      write_ok(ADDR_COMMIT, 1);
    if (transfer == TRANSFER_STATUS && $urandom_range(1) != 0)
      lone_line(int'($urandom_range(1)));
    if ($urandom_range(3) == 0)
      write_ok(ADDR_STATUS, int'($urandom_range('h1FF)));
  endtask

  // Offers a write timed to hand over on edge handshake, and reports whether it did
  task automatic offer_write(input int handshake, input int addr, input int data,
                             input bit through_core_reset, output bit on_time);
    logic [1:0] resp;
    int         offer;
    offer = handshake - accept_latency;
    if (offer % 2 != 0)
      offer--;
    if (cycle > offer)
      bench_fault($sformatf("write to %03h for edge %0d offered late", addr, handshake));
    wait_cycle(offer);
    on_time = 1'b0;
    fork
      axi_write(addr, data, resp, 15, -1, 0, 0, through_core_reset);
      begin
        wait_cycle(handshake);
        on_time = mon_aw_edge == handshake;
      end
    join
  endtask

  task automatic offer_read(input int handshake, input int addr, input bit through_core_reset,
                            output bit on_time, output logic [31:0] data);
    logic [1:0] resp;
    int         offer;
    offer = handshake - accept_latency;
    if (offer % 2 != 0)
      offer--;
    if (cycle > offer)
      bench_fault($sformatf("read of %03h for edge %0d offered late", addr, handshake));
    wait_cycle(offer);
    on_time = 1'b0;
    fork
      axi_read(addr, data, resp, -1, through_core_reset);
      begin
        wait_cycle(handshake);
        on_time = mon_ar_edge == handshake;
      end
    join
  endtask

  // A write offered in the first axi_clk cycle after a reset ends
  task automatic write_after_release(input int release_cycle, input int addr, input int data);
    logic [1:0] resp;
    wait_cycle(release_cycle);
    axi_write(addr, data, resp);
    if (mon_aw_edge > release_cycle + 8)
      fail($sformatf("first write after the reset accepted on edge %0d, release in cycle %0d",
                     mon_aw_edge, release_cycle));
  endtask

  // One case: the reset of the given kind is asserted in cycle at, where
  // offset 0 is the cycle before the first handshake of the transfer.
  task automatic sweep_case(input int transfer, input int kind, input int offset);
    int          skew;
    int          first;
    int          line_start;
    int          handshake;
    int          read_handshake;
    int          response_edge;
    int          at;
    int          release_cycle;
    int          trail;
    int          lead;
    int          writes_before;
    int          reads_before;
    int          writes_expected;
    int          reads_expected;
    bit          write_on_time;
    bit          read_on_time;
    bit          blocked;
    logic [31:0] data;
    logic [1:0]  resp;

    scramble_registers(transfer);
    skew = random_skew();
    first = sweep_first(cycle + 60, skew);
    line_start = line_start_edge(first);
    if (transfer == TRANSFER_STATUS) begin
      handshake = cycle + 30;
      if (handshake % 2 != 0)
        handshake++;
      response_edge = handshake + 6;
    end
    else begin
      handshake = line_start - 6;
      read_handshake = line_start - 2;
      response_edge = line_start;
    end
    at = handshake - 1 + offset;
    release_cycle = at + (kind == RESET_CORE ? 4 : 8);

    // a sol released into the synchronizer delay of the core reset could be
    // seen or not, so the pair moves past it
    if (transfer != TRANSFER_STATUS) begin
      trail = skew < 0 ? first - skew : first;
      lead  = trail + skew;
      if (kind != RESET_REGISTER
          && ((trail >= at + 3 && trail <= at + 4 + HOLD) || (lead >= at + 3 && lead <= at + 4 + HOLD)
              || (trail < at + 3 && lead > at + 4 + HOLD) || (lead < at + 3 && trail > at + 4 + HOLD))) begin
        first = sweep_first(at + HOLD + 8, skew);
        sweep_postponed++;
      end
      sweep_pair(first, skew);
    end

    note($sformatf("case %0d: %s in cycle %0d, %s handshake on edge %0d, line start on edge %0d",
                   sweep_cases, reset_name(kind), at,
                   transfer == TRANSFER_CONFIG ? "CONFIG" : transfer == TRANSFER_COMMIT ? "COMMIT" : "STATUS",
                   handshake, transfer == TRANSFER_STATUS ? -1 : line_start_edge(first)));
    if (kind != RESET_REGISTER)
      core_reset(at, 4);
    if (kind != RESET_CORE)
      axi_reset(at, 8);
    blocked = at + 1 <= handshake;
    writes_before = write_responses;
    reads_before = read_responses;

    case (transfer)
      TRANSFER_CONFIG: begin
        fork
          offer_write(handshake, ADDR_CONFIG,
                      config_value(int'($urandom_range(2)), int'($urandom_range(4)), int'($urandom_range(4))),
                      kind == RESET_CORE, write_on_time);
          access_after_release(release_cycle, ADDR_CONFIG);
        join
        reads_expected = 1;
        writes_expected = kind == RESET_CORE || response_edge <= at ? 1 : 0;
      end
      TRANSFER_COMMIT: begin
        fork
          offer_write(handshake, ADDR_COMMIT, 1, kind == RESET_CORE, write_on_time);
          offer_read(read_handshake, ADDR_COMMIT, kind == RESET_CORE, read_on_time, data);
        join
        if (kind != RESET_CORE)
          write_after_release(release_cycle, ADDR_CTRL, CTRL_ENABLE);
        reads_expected = kind == RESET_CORE ? 1 : 0;
        writes_expected = kind == RESET_CORE ? 1 : (response_edge <= at ? 2 : 1);
        if (at + 1 > read_handshake && !read_on_time)
          bench_fault("COMMIT read missed its edge");
      end
      default: begin
        fork
          offer_read(handshake, ADDR_STATUS, kind == RESET_CORE, read_on_time, data);
          if (kind != RESET_CORE)
            write_after_release(release_cycle, ADDR_CTRL, CTRL_ENABLE);
        join
        writes_expected = kind == RESET_CORE ? 0 : 1;
        reads_expected = kind == RESET_CORE || response_edge <= at ? 1 : 0;
      end
    endcase
    if (transfer != TRANSFER_STATUS && !blocked && !write_on_time)
      bench_fault("case write missed its edge");
    if (transfer == TRANSFER_STATUS && !blocked && !read_on_time)
      bench_fault("case read missed its edge");

    // every response exactly once, or none for a transfer that the register reset caught
    if (write_responses - writes_before != writes_expected || read_responses - reads_before != reads_expected)
      fail($sformatf("%s in cycle %0d of a %s transfer from edge %0d: %0d write and %0d read responses, expected %0d and %0d",
                     reset_name(kind), at, transfer == TRANSFER_CONFIG ? "CONFIG" : transfer == TRANSFER_COMMIT ? "COMMIT" : "STATUS",
                     handshake, write_responses - writes_before, read_responses - reads_before,
                     writes_expected, reads_expected));
    if (kind != RESET_CORE && response_edge > at)
      sweep_lost++;

    // the register file and the core afterwards, STATUS once the pair's lines are complete
    read_check(ADDR_CONFIG);
    read_check(ADDR_MBIST);
    read_check(ADDR_MBIST_FAIL);
    if (transfer != TRANSFER_STATUS)
      wait_cycle(first + LINE + 40);
    read_check(ADDR_STATUS);
    if (transfer == TRANSFER_COMMIT) begin
      wait_cycle(line_start_edge(first) + 2 * COPY_GUARD);
      axi_read(ADDR_COMMIT, data, resp);
      if (data !== 32'd0)
        fail($sformatf("COMMIT reads %08h after the line start that follows the case", data));
    end
    sweep_cases++;
  endtask

  // Pairs without resets until one output line is checked against the model
  task automatic sweep_settle();
    int lines_before;
    int skew;
    int first;
    int pairs;
    write_ok(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
    lines_before = lines_seen;
    skew = random_skew();
    pairs = 5 + reg_delay;
    first = sweep_first(cycle + 40, skew);
    for (int n = 0; n < pairs; n++) begin
      sweep_pair(first, skew);
      first = sweep_first(first, skew);
    end
    wait_cycle(first - MIN_PERIOD + LINE + 60);
    if (lines_seen == lines_before)
      fail("no output line checked after the cases");
    read_check(ADDR_STATUS);
    read_check(ADDR_COMMIT);
  endtask

  // The core reset and then the register reset, from the random start of
  // every register that the simulator gives this run. Each reset loads one
  // commit toggle from the other, so afterwards no COMMIT write is pending,
  // shadow writes are taken, and only the reload of the core reset copies.
  task automatic commit_from_random_start();
    logic [31:0] data;
    logic [1:0]  resp;
    int          skew;
    int          first;
    int          pairs;
    int          lines_before;
    core_reset(0, 4);
    axi_reset(20, 8);
    axi_watch_from = 28;
    next_sol[TRAIL] = 0;
    next_sol[LEAD]  = 0;

    // start values before the first clock edge
    #1;
    note($sformatf("start values at the ports: read data %08h, output data %07h", s_axi_rdata, out_data));

    wait_cycle(28);
    axi_read(ADDR_COMMIT, data, resp);
    if (mon_ar_edge > 28 + 8)
      fail("first read after the register reset accepted late");
    if (data !== 32'd0 || resp !== RESP_OKAY)
      fail($sformatf("COMMIT reads %08h (response %0d) after the core reset and then the register reset",
                     data, resp));
    read_check(ADDR_MBIST);
    read_check(ADDR_MBIST_FAIL);

    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    for (int s = 0; s < COEFF_SETS; s++)
      for (int i = 0; i < TAPS; i++) begin
        axi_write(coeff_address(s, i), kernel[s][i] & 'h3FF, resp);
        if (resp !== RESP_OKAY)
          fail($sformatf("shadow write to %03h refused after the resets", coeff_address(s, i)));
      end
    read_check(ADDR_COMMIT);
    configure(CTRL_ENABLE | CTRL_IRQ_ENABLE, int'($urandom_range(2)), int'($urandom_range(4)),
              int'($urandom_range(4)));

    // the reload at the first line start takes these sets, and new shadows
    // after it reach no output line without a COMMIT write
    skew = random_skew();
    pairs = 6 + reg_delay;
    first = sweep_first(cycle + 100, skew);
    for (int n = 0; n < pairs; n++) begin
      sweep_pair(first, skew);
      first = sweep_first(first, skew);
    end
    lines_before = lines_seen;
    while (lines_seen == lines_before && cycle < first)
      @(negedge clk);
    if (lines_seen == lines_before)
      fail("no output line after the resets from a random start");
    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernels();
    read_check(ADDR_COMMIT);
    wait_cycle(first - MIN_PERIOD + LINE + 60);
    if (lines_seen < lines_before + 2)
      fail("no output line after the shadow sets changed without a commit");
    note($sformatf("random start: COMMIT read 0 after the core reset and then the register reset, %0d output lines checked",
                   lines_seen - lines_before));
  endtask

  task automatic test_reset_sweep();
    int offsets;
    commit_from_random_start();
    note("reset sweep: each case starts from random register values written over the bus");
    for (int transfer = TRANSFER_CONFIG; transfer <= TRANSFER_STATUS; transfer++)
      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
        offsets = transfer == TRANSFER_COMMIT ? 10 : 8;
        for (int offset = 0; offset < offsets; offset++)
          sweep_case(transfer, kind, offset);
        if (transfer != TRANSFER_STATUS)
          sweep_settle();
      end
    note($sformatf("reset sweep: %0d cases (%0d transfers lost to the register reset, %0d pairs moved past a core reset release)",
                   sweep_cases, sweep_lost, sweep_postponed));
    sweep_mbist();
  endtask

  // Each reset at its shortest in the middle of a memory test. The register
  // reset alone leaves the test running, so the START of the last case is
  // ignored and both resets end the same test.
  task automatic sweep_mbist();
    int at;
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      write_ok(ADDR_MBIST, MBIST_START);
      at = cycle + 600 + kind;
      note($sformatf("%s in cycle %0d during a memory test", reset_name(kind), at));
      if (kind != RESET_REGISTER)
        core_reset(at, 4);
      if (kind != RESET_CORE)
        axi_reset(at, 8);
      access_after_release(at + (kind == RESET_CORE ? 4 : 8), ADDR_MBIST);
      read_check(ADDR_MBIST_FAIL);
    end
  endtask

  // =========================================================================
  // Test: memory self-test
  // =========================================================================

  // Writes START to take effect near edge target, with a read of MBIST
  // handed over read_delay axi_clk cycles after it, and returns the effect edge
  task automatic mbist_start(input int target, input int read_delay, output int effect);
    int offer;
    offer = target - 4 - accept_latency;
    if (offer % 2 != 0)
      offer--;
    if (cycle > offer)
      bench_fault($sformatf("START for edge %0d offered late", target));
    wait_cycle(offer);
    fork
      write_ok(ADDR_MBIST, MBIST_START);
      begin
        repeat (read_delay)
          axi_step();
        read_check(ADDR_MBIST);
      end
    join
    effect = mon_aw_edge + 4;
    if (mon_ar_edge != mon_aw_edge + 2 * read_delay)
      bench_fault($sformatf("MBIST read handed over on edge %0d, START on edge %0d", mon_ar_edge, mon_aw_edge));
  endtask

  // Idle core. The read handed over with the START samples the state before
  // it. The length is measured at the end from one-sample lines in every
  // cycle around the expected end, trailing in even and leading in odd
  // cycles. The first one taken, at the port in the cycle after the edge on
  // which BUSY falls, opens a pair and ends in a SHORT error of its own
  // array. irq gives the detection to within an axi_clk cycle and the array
  // gives the parity.
  task automatic mbist_idle();
    int          effect;
    int          expected_end;
    int          last_busy;
    int          first_idle;
    int          irq_rise;
    int          first_taken;
    logic [31:0] data;
    logic [1:0]  resp;

    configure(CTRL_ENABLE | CTRL_IRQ_ENABLE, 0, 0, 0);
    mbist_start(cycle + 40, 0, effect);
    expected_end = effect + MBIST_CYCLES;
    read_check(ADDR_MBIST);
    read_check(ADDR_MBIST_FAIL);
    read_check(ADDR_STATUS);

    // a second START is ignored
    wait_cycle(effect + 3000);
    write_ok(ADDR_MBIST, MBIST_START);
    read_check(ADDR_MBIST);

    // COMMIT with the core disabled copies on the next edge
    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernels();
    write_ok(ADDR_COMMIT, 1);
    wait_cycle(cycle + 24);
    read_check(ADDR_COMMIT);

    for (int c = expected_end - 8; c <= expected_end + 8; c++)
      void'(plan_line(c % 2 == 0 ? TRAIL : LEAD, c, int'($urandom_range(7)), -1, FAULT_CUT, 1));

    // BUSY polled over the end
    last_busy  = -NEVER;
    first_idle = NEVER;
    irq_rise   = NEVER;
    wait_cycle(expected_end - 40);
    fork
      while (cycle < expected_end + 24) begin
        axi_read(ADDR_MBIST, data, resp);
        if (data[0] === 1'b1)
          last_busy = mon_ar_edge + 4;
        else if (first_idle == NEVER)
          first_idle = mon_ar_edge + 4;
      end
      begin
        while (irq !== 1'b1 && cycle < expected_end + 40)
          @(negedge clk);
        if (irq === 1'b1)
          irq_rise = cycle;
      end
    join

    axi_read(ADDR_STATUS, data, resp);
    if (data[0] === data[4] || irq_rise == NEVER) begin
      fail($sformatf("no single SHORT error after the memory test: STATUS %03h, irq from cycle %0d",
                     data[8:0], irq_rise));
    end
    else begin
      first_taken = data[0] ? irq_rise - 6 : irq_rise - 5;
      mbist_cycles = first_taken - effect;
      note($sformatf("BUSY fell on edge %0d: last read with BUSY sampled on edge %0d, first without on edge %0d",
                     first_taken, last_busy, first_idle));
      if (last_busy > first_taken || first_idle <= first_taken)
        fail("BUSY read against the measured end of the memory test");
      if (mbist_cycles != MBIST_CYCLES)
        fail($sformatf("memory test of %0d cycles, expected %0d", mbist_cycles, MBIST_CYCLES));
    end
    read_check(ADDR_MBIST);
    read_check(ADDR_MBIST_FAIL);
  endtask

  // START in the middle of an output line while both arrays stream. New
  // settings and a COMMIT during the test apply from the first pair after
  // it, and the STATUS bit of the idle test stays set. A one-sample trailing
  // line in the last port cycle that is still held comes just before the
  // first pair.
  task automatic mbist_streaming();
    int          delay;
    int          skew;
    int          effect;
    int          test_end;
    int          lines_before;
    logic [1:0]  resp;

    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernels();
    write_ok(ADDR_COMMIT, 1);
    delay = int'($urandom_range(2));
    configure(CTRL_ENABLE | CTRL_IRQ_ENABLE, delay, int'($urandom_range(4)), int'($urandom_range(4)));
    skew = random_skew();
    timeline = cycle + 100 - (MIN_PERIOD + 8);
    for (int n = 0; n < 5 + delay; n++)
      next_pair(skew);

    // a DONE test before, and BUSY sampled on the edge after the START
    lines_before = lines_seen;
    mbist_start(timeline + 1000, 1, effect);
    if (lines_seen == lines_before)
      bench_fault("no output line in progress at the START");
    test_end = effect + MBIST_CYCLES;
    $display("FIGURE mbist_power_from_ns %0d", int'((real'(effect) + 2.5) * period_ns));
    $display("FIGURE mbist_power_to_ns %0d", int'((real'(test_end) - 0.5) * period_ns));
    while (timeline + 2 * (MIN_PERIOD + 8) < test_end)
      next_pair(skew);

    wait_cycle(effect + 200);
    read_check(ADDR_MBIST);
    read_check(ADDR_MBIST_FAIL);
    read_check(ADDR_STATUS);

    // settings and a COMMIT during the test
    delay = int'($urandom_range(2));
    write_ok(ADDR_CONFIG, config_value(delay, int'($urandom_range(4)), int'($urandom_range(4))));
    write_ok(ADDR_CTRL, CTRL_IRQ_ENABLE);
    read_check(ADDR_CTRL);
    for (int s = 0; s < COEFF_SETS; s++)
      random_kernel(s);
    load_kernels();
    write_ok(ADDR_COMMIT, 1);
    read_check(ADDR_COMMIT);
    axi_write(coeff_address(0, 0), 'h0AA, resp);
    write_ok(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
    read_check(ADDR_CONFIG);

    // the hand-back
    void'(plan_line(TRAIL, test_end - 1, int'($urandom_range(7)), -1, FAULT_CUT, 1));
    skew = int'($urandom_range(4));
    timeline = test_end;
    plan_pair(timeline, timeline + skew, int'($urandom_range(7)), int'($urandom_range(7)));
    for (int n = 0; n < 4 + delay; n++)
      next_pair(skew);
    wait_cycle(test_end - 100);
    read_check(ADDR_COMMIT);
    read_check(ADDR_STATUS);

    // one output line, from the pair 4 + d after the test
    lines_before = lines_seen;
    wait_cycle(test_end + 100);
    read_check(ADDR_COMMIT);
    read_check(ADDR_MBIST);
    wait_cycle(timeline + 2200);
    if (lines_seen != lines_before + 1)
      fail($sformatf("%0d output lines after the memory test, expected 1", lines_seen - lines_before));
    status_check_clear();
  endtask

  // The core reset ends a test, the register reset alone leaves it running
  task automatic mbist_reset(input int kind);
    int effect;
    int at;
    mbist_start(cycle + 40, 0, effect);
    at = effect + 1000 + int'($urandom_range(1));
    note($sformatf("%s in cycle %0d during a memory test", reset_name(kind), at));
    if (kind != RESET_REGISTER)
      core_reset(at, 4);
    if (kind != RESET_CORE)
      axi_reset(at, 8);
    access_after_release(at + (kind == RESET_CORE ? 4 : 8), ADDR_MBIST);
    read_check(ADDR_MBIST_FAIL);
    wait_cycle(kind == RESET_REGISTER ? effect + MBIST_CYCLES + 20 : cycle + 200);
    read_check(ADDR_MBIST);
    read_check(ADDR_MBIST_FAIL);
  endtask

  task automatic test_mbist();
    start_up();
    mbist_idle();
    mbist_streaming();
    mbist_reset(RESET_CORE);
    mbist_reset(RESET_REGISTER);
    mbist_reset(RESET_BOTH);
  endtask

  // =========================================================================
  // Test: golden vectors of the reference model
  // =========================================================================
  task automatic run_golden(input string file);
    int writes;
    int words;
    for (int i = 0; i < GOLDEN_MAX; i++)
      golden[i] = 68'd0;
    $readmemh(file, golden);
    writes = int'(golden[0][47:32]);
    words  = int'(golden[0][31:0]);
    if (words == 0 || 1 + writes + words > GOLDEN_MAX) begin
      bench_fault($sformatf("golden file %s unreadable", file));
      return;
    end
    note($sformatf("golden file %s: %0d writes, %0d cycles", file, writes, words));

    // both resets, then the register writes of the file
    at_both_resets();
    for (int i = 0; i < writes; i++)
      write_ok(int'(golden[1 + i][43:32]), int'(golden[1 + i][31:0]));
    golden_first  = 1 + writes;
    golden_cycles = words;
    golden_base   = cycle + 40;
    golden_active = 1'b1;
    wait_cycle(golden_base + words + 10);
    golden_active = 1'b0;
  endtask

  task automatic at_both_resets();
    int at;
    at = cycle + 4;
    core_reset(at, 8);
    axi_reset(at, 8);
    wait_cycle(at + 8 + HOLD + 20);
  endtask

  task automatic test_golden();
    start_up();
    run_golden("tests/cases/golden_delay_two.hex");
    run_golden("tests/cases/golden_delay_zero.hex");
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin
    for (int x = 0; x < 2; x++) begin
      plan_total[x]  = 0;
      plan_next[x]   = 0;
      stray_total[x] = 0;
      stray_next[x]  = 0;
      drive_active[x] = 1'b0;
      port_valid[x] = 1'b0;
      port_sol[x]   = 1'b0;
      port_gain[x]  = 0;
      port_data[x]  = 0;
      s0_valid[x]   = 1'b0;
      s0_sol[x]     = 1'b0;
      s0_gain[x]    = 0;
      s0_data[x]    = 0;
      armed[x]      = 1'b0;
      fresh[x]      = 1'b0;
      line_open[x]  = 1'b0;
      line_count[x] = 0;
      last_sol[x]   = -NEVER;
      line_end[x]   = -NEVER;
      line_slot[x]  = 0;
      reg_shift[x]  = 0;
      old_shift[x]  = 0;
    end
    for (int slot = 0; slot < PAIRS; slot++) begin
      pair_accepted[slot]  = 1'b0;
      pair_ambiguous[slot] = 1'b0;
      pair_output[slot]    = 1'b0;
      pair_cut[slot]       = NEVER;
      pair_base_known[slot] = 1'b0;
    end
    for (int i = 0; i < HISTORY_LOG; i++) begin
      history_log_cycle[i] = -NEVER;
      history_log_value[i] = 0;
    end
    for (int s = 0; s < COEFF_SETS; s++)
      for (int i = 0; i < TAPS; i++)
        active[s][i] = 0;
    reset_registers();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("variant=%d", variant));
    void'($urandom(seed));
    junk_state = seed * 32'h9E37_79B9 + 1;
    idle_state = (seed * 32'h85EB_CA6B) | 1;
    note($sformatf("test %s, seed %0d, variant %0d, clk period %0.3f ns", test_name, seed, variant, period_ns));

    case (test_name)
      "workload":  begin watchdog_cycles = 34000;  test_workload();       end
      "geometry":  begin watchdog_cycles = 46000;  test_geometry();       end
      "commit":    begin watchdog_cycles = 32000;  test_commit();         end
      "fullscale": begin watchdog_cycles = 34000;  test_fullscale();      end
      "framing":   begin watchdog_cycles = 106000; test_framing();       end
      "axi":       begin watchdog_cycles = 24000;  test_axi();            end
      "reset":     begin watchdog_cycles = 50000;  test_reset();          end
      "golden":    begin watchdog_cycles = 34000;  test_golden();         end
      "bypass":    begin watchdog_cycles = 20000;  test_mode = 1'b1; test_bypass(); end
      "reset_sweep": begin watchdog_cycles = 320000; test_reset_sweep(); end
      "mbist":     begin watchdog_cycles = 120000; test_mbist();          end
      default:     bench_fault({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
