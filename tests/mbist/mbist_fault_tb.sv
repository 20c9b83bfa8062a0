// ===========================================================================
// mbist_fault_tb.sv  Memory test against injected SRAM faults
// ===========================================================================

`timescale 1ns / 1ps

module mbist_fault_tb;

  localparam real PERIOD       = 9.71;
  localparam int  AXI_TIMEOUT  = 64;
  localparam int  TEST_TIMEOUT = 120000;
  localparam int  RUN_TIMEOUT  = 260000;

  localparam logic [11:0] ADDR_MBIST      = 12'h018;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h01C;

  // Five writes of March C- and eight of each of the six stripe elements
  localparam int LAST_WORD_WRITES = 53;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // axi_clk toggles on every clk rising edge, as in the sign-off bench
  int   cycle   = 0;
  logic clk     = 1'b0;
  logic axi_clk = 1'b0;

  always begin
    #(PERIOD / 2.0);
    cycle++;
    clk     = 1'b1;
    axi_clk = ~axi_clk;
    #(PERIOD / 2.0);
    clk = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic        rst_n         = 1'b0;
  logic        axi_rst_n     = 1'b0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_bready  = 1'b0;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready  = 1'b0;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;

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
    .out_valid       (),
    .out_sol         (),
    .out_data        (),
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
    .irq             (),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  string case_name = "unnamed";
  int    errors    = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("error at cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run(string summary);
    if (errors == 0) begin
      $display("PASS %s: %s", case_name, summary);
    end else begin
      $display("FAIL %s: %0d errors, %s", case_name, errors, summary);
      $error("%s failed", case_name);
    end
    $finish;
  endtask

  initial begin
    #(PERIOD * RUN_TIMEOUT);
    check(1'b0, $sformatf("no end after %0d cycles", RUN_TIMEOUT));
    finish_run("time-out");
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  // Every step ends at the falling clk edge after a rising axi_clk edge
  task automatic axi_step();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int t;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    for (t = 0; t < AXI_TIMEOUT && !(s_axi_awready && s_axi_wready); t++) axi_step();
    check(t < AXI_TIMEOUT, $sformatf("write to %03h never accepted", address));
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    for (t = 0; t < AXI_TIMEOUT && !s_axi_bvalid; t++) axi_step();
    check(t < AXI_TIMEOUT, $sformatf("no response to the write to %03h", address));
    check(s_axi_bresp == 2'b00, $sformatf("write to %03h answered %b", address, s_axi_bresp));
    axi_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int t;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    for (t = 0; t < AXI_TIMEOUT && !s_axi_arready; t++) axi_step();
    check(t < AXI_TIMEOUT, $sformatf("read of %03h never accepted", address));
    axi_step();
    s_axi_arvalid = 1'b0;
    for (t = 0; t < AXI_TIMEOUT && !s_axi_rvalid; t++) axi_step();
    check(t < AXI_TIMEOUT, $sformatf("no response to the read of %03h", address));
    check(s_axi_rresp == 2'b00, $sformatf("read of %03h answered %b", address, s_axi_rresp));
    data = s_axi_rdata;
    axi_step();
    s_axi_rready = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  task automatic reset_design();
    @(negedge clk);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (16) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Fault models
  // ---------------------------------------------------------------------------

  function automatic int armed_models();
    return dut.u_line_store.u_trail0.u_sram.u_macro.armed
         + dut.u_line_store.u_trail1.u_sram.u_macro.armed
         + dut.u_line_store.u_lead0.u_sram.u_macro.armed
         + dut.u_line_store.u_lead1.u_sram.u_macro.armed
         + dut.u_line_store.u_lead2.u_sram.u_macro.armed;
  endfunction

  // ---------------------------------------------------------------------------
  // Test length
  // ---------------------------------------------------------------------------

  int   busy_edge   = -1;
  int   done_edge   = -1;
  logic busy_before = 1'b0;
  logic done_before = 1'b0;

  always @(posedge clk) begin
    if (dut.u_mbist.busy && !busy_before) busy_edge = cycle;
    if (dut.u_mbist.done && !done_before) done_edge = cycle;
    busy_before = dut.u_mbist.busy;
    done_before = dut.u_mbist.done;
  end

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------

  task automatic run_memory_test(output logic [31:0] status, output logic [31:0] first, output int length);
    int start;
    busy_edge = -1;
    done_edge = -1;
    axi_write(ADDR_MBIST, 32'h1);
    start = cycle;
    do begin
      axi_read(ADDR_MBIST, status);
    end while (status[1] !== 1'b1 && cycle - start < TEST_TIMEOUT);
    axi_read(ADDR_MBIST, status);
    axi_read(ADDR_MBIST_FAIL, first);

    check(!$isunknown(status) && !$isunknown(first), "unknown bits in the memory test registers");
    check((status & ~32'h0000_1F03) == 0, $sformatf("MBIST reserved bits set: %08h", status));
    check((first & ~32'hBF3F_03FF) == 0, $sformatf("MBIST_FAIL reserved bits set: %08h", first));
    check(status[1:0] == 2'b10, $sformatf("BUSY %b DONE %b after the test", status[0], status[1]));
    check(busy_edge >= 0 && done_edge > busy_edge, "no test length measured");
    length = done_edge > busy_edge ? done_edge - busy_edge : 0;
  endtask

  function automatic string report(logic [31:0] status, logic [31:0] first, int length);
    return $sformatf("MBIST %08h MBIST_FAIL %08h (macro %0d address %0d bit %0d background %0d), test %0d cycles",
                     status, first, first[26:24], first[9:0], first[21:16], first[29:27], length);
  endfunction

  task automatic memory_case();
    logic [31:0] status;
    logic [31:0] first;
    int          length;
    int          expect_macro      = -1;
    int          expect_address    = -1;
    int          expect_bit        = -1;
    int          expect_background = -1;
    logic [4:0]  expect_fail;
    bit          faulty;
    bit          background_asked;
    bit          strip_fault;
    string       summary;

    faulty = $value$plusargs("expect_macro=%d", expect_macro);
    void'($value$plusargs("expect_address=%d", expect_address));
    void'($value$plusargs("expect_bit=%d", expect_bit));
    background_asked = $value$plusargs("expect_background=%d", expect_background);
    expect_fail = faulty ? 5'(1 << expect_macro) : 5'd0;
    void'($value$plusargs("expect_fail=%b", expect_fail));
    strip_fault = $test$plusargs("strip_address_fault");

    check(armed_models() == ($test$plusargs("fault=") ? 1 : 0),
          $sformatf("%0d fault models armed", armed_models()));
    if (faulty) begin
      check(expect_macro >= 0 && expect_macro <= 4 && expect_address >= 0 && expect_address <= 1023
            && expect_bit >= 0 && expect_bit <= 55, "expected failure incomplete or out of range");
    end
    if (background_asked) begin
      check(expect_background >= 0 && expect_background <= 6, "expected background out of range");
    end

    // The functional address of T1 bit 9 is held at 1 ahead of the test
    // multiplexer, where the memory test cannot reach it
    if (strip_fault) begin
      force dut.u_line_store.u_trail1.address[9] = 1'b1;
      @(negedge clk);
      check(dut.u_line_store.u_trail1.u_sram.address[9] === 1'b1, "strip address force has no effect");
    end

    // Flips a cell of L1 and one of L2 in the last word after its last
    // write, so that only the last read sees them and only the drain cycles
    // can record them. Both macros fail in that one compare. The last word
    // takes LAST_WORD_WRITES writes in one test, and the count is made at
    // the macro pins, one falling edge ahead of the write.
    if ($test$plusargs("last_read_upset")) begin
      fork
        begin
          int writes = 0;
          while (writes < LAST_WORD_WRITES) begin
            @(negedge clk);
            if (dut.u_mbist.busy === 1'b1
                && dut.u_line_store.u_lead1.u_sram.u_macro.A_MEN === 1'b1
                && dut.u_line_store.u_lead1.u_sram.u_macro.A_WEN === 1'b1
                && dut.u_line_store.u_lead1.u_sram.u_macro.A_ADDR === 10'd1023)
              writes++;
          end
          @(negedge clk);
          dut.u_line_store.u_lead1.u_sram.u_macro.memory[1023][40] =
            ~dut.u_line_store.u_lead1.u_sram.u_macro.memory[1023][40];
          dut.u_line_store.u_lead2.u_sram.u_macro.memory[1023][12] =
            ~dut.u_line_store.u_lead2.u_sram.u_macro.memory[1023][12];
        end
      join_none
    end

    run_memory_test(status, first, length);
    summary = report(status, first, length);

    if (strip_fault) begin
      check(dut.u_line_store.u_trail1.u_sram.address[9] === 1'b1, "strip address force lost");
      release dut.u_line_store.u_trail1.address[9];
    end

    if (!faulty) begin
      check(status[12:8] == 5'd0, $sformatf("FAIL %05b, expected none", status[12:8]));
      check(first == 32'd0, $sformatf("MBIST_FAIL %08h, expected 0", first));
    end else begin
      check(status[12:8] == expect_fail,
            $sformatf("FAIL %05b, expected %05b", status[12:8], expect_fail));
      check(first[31] == 1'b1, "VALID low after a failure");
      check(first[26:24] == 3'(expect_macro),
            $sformatf("MACRO %0d, expected %0d", first[26:24], expect_macro));
      check(first[9:0] == 10'(expect_address),
            $sformatf("ADDRESS %0d, expected %0d", first[9:0], expect_address));
      check(first[21:16] == 6'(expect_bit),
            $sformatf("BIT %0d, expected %0d", first[21:16], expect_bit));
    end
    if (background_asked) begin
      check(first[29:27] == 3'(expect_background),
            $sformatf("BACKGROUND %0d, expected %0d", first[29:27], expect_background));
    end

    // A second start after DONE must begin a clean test. The compare
    // registers saw a failure last, and the upset cells are rewritten by
    // the first element, so this test must pass.
    if ($test$plusargs("restart")) begin
      run_memory_test(status, first, length);
      check(status[12:8] == 5'd0, $sformatf("FAIL %05b in the second test", status[12:8]));
      check(first == 32'd0, $sformatf("MBIST_FAIL %08h in the second test", first));
      summary = {summary, ", then ", report(status, first, length)};
    end

    finish_run(summary);
  endtask

  // ---------------------------------------------------------------------------
  // Scan capture of the T1 address
  // ---------------------------------------------------------------------------

  // This is an RTL stand-in for one scan pattern. No ATPG is run and the
  // chains exist only in the layout, so the capture is driven and observed
  // by name instead of by shift.
  localparam logic [63:0] LOADED = 64'h00C3_5A96_0FF0_3CA5;

  logic [55:0] held [5];

  task automatic load_macro_outputs();
    dut.u_line_store.u_trail0.u_sram.u_macro.read_word = LOADED;
    dut.u_line_store.u_trail1.u_sram.u_macro.read_word = LOADED;
    dut.u_line_store.u_lead0.u_sram.u_macro.read_word  = LOADED;
    dut.u_line_store.u_lead1.u_sram.u_macro.read_word  = LOADED;
    dut.u_line_store.u_lead2.u_sram.u_macro.read_word  = LOADED;
  endtask

  task automatic sample_captures();
    held[0] = dut.u_line_store.u_trail0.capture;
    held[1] = dut.u_line_store.u_trail1.capture;
    held[2] = dut.u_line_store.u_lead0.capture;
    held[3] = dut.u_line_store.u_lead1.capture;
    held[4] = dut.u_line_store.u_lead2.capture;
  endtask

  function automatic int captures_equal(logic [55:0] value);
    return (dut.u_line_store.u_trail0.capture === value)
         + (dut.u_line_store.u_trail1.capture === value)
         + (dut.u_line_store.u_lead0.capture === value)
         + (dut.u_line_store.u_lead1.capture === value)
         + (dut.u_line_store.u_lead2.capture === value);
  endfunction

  // The read flags stand for any value that the shift leaves in them
  task automatic force_read_flags();
    force dut.u_line_store.u_trail0.read_valid = 1'b1;
    force dut.u_line_store.u_trail1.read_valid = 1'b1;
    force dut.u_line_store.u_lead0.read_valid  = 1'b1;
    force dut.u_line_store.u_lead1.read_valid  = 1'b1;
    force dut.u_line_store.u_lead2.read_valid  = 1'b1;
  endtask

  task automatic release_read_flags();
    release dut.u_line_store.u_trail0.read_valid;
    release dut.u_line_store.u_trail1.read_valid;
    release dut.u_line_store.u_lead0.read_valid;
    release dut.u_line_store.u_lead1.read_valid;
    release dut.u_line_store.u_lead2.read_valid;
  endtask

  function automatic int captures_held();
    return (dut.u_line_store.u_trail0.capture === held[0])
         + (dut.u_line_store.u_trail1.capture === held[1])
         + (dut.u_line_store.u_lead0.capture === held[2])
         + (dut.u_line_store.u_lead1.capture === held[3])
         + (dut.u_line_store.u_lead2.capture === held[4]);
  endfunction

  // The reset stands in for the shift, so it is applied in test mode, where
  // it reaches every register directly and the capture registers never
  // load the unknown macro outputs. From reset the schedule is idle and the
  // pair parity is 0, so the strip drives its write address
  // {parity ^ swap, word} with bit 9 at 0. The reset clears the read flags
  // that open the capture gates in functional mode, so they are forced high
  // over the capture edge, and test_mode alone must hold the registers.
  task automatic capture_pass(bit forced, output logic [3:0] observed);
    @(negedge clk);
    test_mode = 1'b1;
    scan_en   = 1'b0;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    load_macro_outputs();
    sample_captures();
    check(captures_equal(LOADED[55:0]) == 0, "a capture register already holds the loaded word");
    check(dut.u_line_store.u_trail1.address[9] === 1'b0, "T1 functional address bit 9 is not 0 before capture");
    if (forced) force dut.u_line_store.u_trail1.address[9] = 1'b1;
    force_read_flags();

    @(posedge clk);
    @(negedge clk);
    observed = dut.u_line_store.u_trail1.u_sram.observe;
    check(!$isunknown(observed), $sformatf("observation registers unknown: %b", observed));
    check(captures_held() == 5,
          $sformatf("%0d of 5 capture registers changed over the capture edge", 5 - captures_held()));
    release_read_flags();
    if (forced) release dut.u_line_store.u_trail1.address[9];
  endtask

  task automatic scan_capture();
    logic [3:0] observed_free;
    logic [3:0] observed_forced;

    check(armed_models() == 0, "fault model armed in the scan capture case");
    capture_pass(1'b0, observed_free);
    capture_pass(1'b1, observed_forced);
    check(observed_free !== observed_forced,
          $sformatf("observation registers %b with and without the address fault", observed_free));

    // In functional mode the capture registers hold without a read in the
    // cycle before, and the same edge after a read must load them, or the
    // hold above proves nothing. Two more edges first take the reset
    // synchronizer out of reset, which functional mode selects.
    repeat (2) @(negedge clk);
    test_mode = 1'b0;
    @(posedge clk);
    @(negedge clk);
    check(captures_held() == 5,
          $sformatf("%0d of 5 capture registers loaded in functional mode without a read",
                    5 - captures_held()));

    force_read_flags();
    @(posedge clk);
    @(negedge clk);
    check(captures_equal(LOADED[55:0]) == 5,
          $sformatf("%0d of 5 capture registers loaded in functional mode", captures_equal(LOADED[55:0])));
    release_read_flags();

    finish_run($sformatf("observe %b without, %b with T1 address bit 9 at 1, capture registers held",
                         observed_free, observed_forced));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("case=%s", case_name));
    if ($test$plusargs("scan_capture")) begin
      scan_capture();
    end else begin
      reset_design();
      memory_case();
    end
  end

endmodule
