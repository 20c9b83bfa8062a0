diff -ruN a/tb/sre_tb_pkg.sv b/tb/sre_tb_pkg.sv
--- a/tb/sre_tb_pkg.sv
+++ b/tb/sre_tb_pkg.sv
@@ -34,7 +34,7 @@
   localparam int ADDR_MBIST_FAIL = 'h01C;
   localparam int ADDR_COEFF      = 'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5352_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5352_4502;
 
   localparam logic [1:0] RESP_OKAY   = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
diff -ruN a/tb/tallapoosa_sre_tb.sv b/tb/tallapoosa_sre_tb.sv
--- a/tb/tallapoosa_sre_tb.sv
+++ b/tb/tallapoosa_sre_tb.sv
@@ -206,6 +206,7 @@
   // =========================================================================
   localparam int PLAN_MAX  = 256;
   localparam int STRAY_MAX = 16;
+  localparam int WORD_LINE = -2;
 
   int          plan_total    [2];
   int          plan_next     [2];
@@ -215,6 +216,8 @@
   int          plan_fault    [2][PLAN_MAX];
   int          plan_fault_at [2][PLAN_MAX];
   int unsigned plan_seed     [2][PLAN_MAX];
+  logic [55:0] plan_word     [2][PLAN_MAX];
+  int          plan_zeros    [2][PLAN_MAX];
   int          stray_total   [2];
   int          stray_next    [2];
   int          stray_cycle   [2][STRAY_MAX];
@@ -273,6 +276,15 @@
     void'(plan_line(LEAD, lead_sol, gain_lead, flat_lead));
   endfunction
 
+  // A line whose SRAM words all equal word, four samples of 14 bits with
+  // sample 4w + q in bits [14q + 13:14q], after zeros samples of zero
+  function automatic void plan_word_line(int array, int sol, logic [55:0] word, int zeros = 0);
+    int id;
+    id = plan_line(array, sol, 0, WORD_LINE);
+    plan_word[array][id]  = word;
+    plan_zeros[array][id] = zeros;
+  endfunction
+
   // =========================================================================
   // Golden vectors
   // =========================================================================
@@ -339,6 +351,10 @@
             if (plan_flat[x][id] >= 0) begin
               data = plan_flat[x][id];
             end
+            else if (plan_flat[x][id] == WORD_LINE) begin
+              data = drive_position[x] < plan_zeros[x][id] ? 0
+                   : int'(plan_word[x][id][14 * (drive_position[x] % 4) +: 14]);
+            end
             else begin
               drive_state[x] = xorshift(drive_state[x]);
               data = int'((drive_state[x] >> 7) & 'h3FFF);
@@ -406,7 +422,7 @@
 
   // Memory test. MBIST_CYCLES counts the clk edges from the effect edge of
   // a START to the edge on which BUSY falls.
-  localparam int MBIST_CYCLES = 20485;
+  localparam int MBIST_CYCLES = 108549;
 
   bit         mbist_busy         = 1'b0;
   bit         mbist_done         = 1'b0;
@@ -416,6 +432,10 @@
   int         mbist_hold_from    = NEVER;
   int         mbist_hold_until   = -NEVER;
 
+  // FAIL bits and MBIST_FAIL of the running test
+  logic [4:0]  mbist_fail_bits  = 5'd0;
+  logic [31:0] mbist_first_fail = 32'd0;
+
   // changes due on the next clk edge. An error detected in cycle D sets its
   // STATUS bit on the edge that ends cycle D, and a W1C clears on the clk
   // edge after its own, so both wait one more edge.
@@ -562,13 +582,13 @@
       end
       ADDR_PARAM:  data = 32'(COEFF_SETS);
       ADDR_MBIST: begin
-        data = {30'd0, mbist_done, mbist_busy};
+        data = {19'd0, mbist_fail_bits, 6'd0, mbist_done, mbist_busy};
         if (cycle + 1 > core_reach_from && cycle + 1 <= core_reach_from + core_reach && mbist_before_reset) begin
-          mask = 32'hFFFF_FFFC;
-          note("MBIST read in reach of a core reset: BUSY and DONE before or after it allowed");
+          mask = 32'hFFFF_E0FC;
+          note("MBIST read in reach of a core reset: BUSY, DONE and FAIL before or after it allowed");
         end
       end
-      ADDR_MBIST_FAIL: data = 32'd0;
+      ADDR_MBIST_FAIL: data = mbist_first_fail;
       default: begin
         if (!coeff_mapped(a, set, tap))
           return RESP_SLVERR;
@@ -877,8 +897,10 @@
 
   function automatic void mbist_step(int k);
     if (k == mbist_start_edge) begin
-      mbist_busy = 1'b1;
-      mbist_done = 1'b0;
+      mbist_busy       = 1'b1;
+      mbist_done       = 1'b0;
+      mbist_fail_bits  = 5'd0;
+      mbist_first_fail = 32'd0;
     end
     if (mbist_busy && k == mbist_end_edge) begin
       mbist_busy = 1'b0;
@@ -997,10 +1019,16 @@
       detect(errors, c + 2);
   endfunction
 
-  // COMMIT while the core is disabled copies on the next clk edge.
+  // COMMIT while the core is disabled copies on the next clk edge. That
+  // copy does not end the reload of a core reset, which the first line
+  // start after the reset makes (interface, section 5).
   function automatic void disabled_copy(int k);
-    if (rst_n && k - 1 > core_ignore_until && !core_enabled && reg_commit && !event_commit_clear)
+    bit reload;
+    if (rst_n && k - 1 > core_ignore_until && !core_enabled && reg_commit && !event_commit_clear) begin
+      reload = reset_commit;
       copy_shadows(k + 1, 1'b1);
+      reset_commit = reload;
+    end
   endfunction
 
   function automatic void model_core_reset(int k);
@@ -1033,6 +1061,8 @@
     mbist_end_edge   = -NEVER;
     mbist_hold_from  = NEVER;
     mbist_hold_until = -NEVER;
+    mbist_fail_bits  = 5'd0;
+    mbist_first_fail = 32'd0;
   endfunction
 
   // =========================================================================
@@ -3333,6 +3363,111 @@
     read_check(ADDR_MBIST_FAIL);
   endtask
 
+  // Failures on held words. The kit's SRAM model has no fault, so a compare
+  // can fail only on a word that the test did not read. test_mode stops
+  // every read-capture register (specification, section 11.3), and each
+  // compare of a test started in test mode then sees the last word that the
+  // pixel path read. M1 expects zeros, so its first read fails in every
+  // macro whose held word is not zero. The first read of M1 is made 1,025
+  // cycles after edge E and the failure is recorded a few cycles later.
+  localparam int MBIST_FIRST_CHECK = 1100;
+
+  function automatic int lowest_set_bit(logic [55:0] word);
+    for (int i = 0; i < 56; i++)
+      if (word[i])
+        return i;
+    return -1;
+  endfunction
+
+  // FAIL bits and first failure during M1
+  function automatic void mbist_expect(logic [55:0] held [5]);
+    mbist_fail_bits  = 5'd0;
+    mbist_first_fail = 32'd0;
+    for (int m = 4; m >= 0; m--)
+      if (held[m] != 56'd0) begin
+        mbist_fail_bits[m] = 1'b1;
+        mbist_first_fail   = {1'b1, 1'b0, 3'd0, 3'(m), 2'd0, 6'(lowest_set_bit(held[m])), 6'd0, 10'd0};
+      end
+  endfunction
+
+  // The test is ended by a core reset once test_mode has fallen
+  task automatic mbist_on_held(input logic [55:0] held [5]);
+    int effect;
+    int at;
+    test_mode = 1'b1;
+    mbist_start(cycle + 40, 0, effect);
+
+    // M0 only writes, so no compare can have failed yet
+    wait_cycle(effect + 512);
+    read_check(ADDR_MBIST_FAIL);
+
+    wait_cycle(effect + MBIST_FIRST_CHECK);
+    mbist_expect(held);
+    read_check(ADDR_MBIST);
+    read_check(ADDR_MBIST_FAIL);
+
+    test_mode = 1'b0;
+    at = cycle + 10;
+    core_reset(at, 4);
+    access_after_release(at + 4, ADDR_MBIST);
+    read_check(ADDR_MBIST_FAIL);
+  endtask
+
+  // Six pairs fill every strip, and only the two lines of the chosen
+  // macro's strip carry a word, with one bit set. After the last line gap
+  // strip s of an array holds lines N - 2s and N - 2s - 1 of the last pair
+  // N, and its last read is of word 0 or 1 of one of them.
+  task automatic mbist_held(input int macro, input int bit_index);
+    logic [55:0] held [5];
+    logic [55:0] word;
+    int          array;
+    int          strip;
+    int          skew;
+
+    for (int m = 0; m < 5; m++)
+      held[m] = m == macro ? 56'd1 << bit_index : 56'd0;
+    array = macro < 2 ? TRAIL : LEAD;
+    strip = macro < 2 ? macro : macro - 2;
+
+    skew = random_skew();
+    timeline = cycle + 100 - (MIN_PERIOD + 8);
+    for (int age = 5; age >= 0; age--) begin
+      timeline = timeline + MIN_PERIOD + 8;
+      for (int x = TRAIL; x <= LEAD; x++) begin
+        word = x == array && age / 2 == strip ? held[macro] : 56'd0;
+        plan_word_line(x, x == LEAD ? timeline + skew : timeline, word);
+      end
+    end
+
+    wait_cycle(timeline + MIN_PERIOD + 100);
+    note($sformatf("memory test in test mode on bit %0d held in macro %0d", bit_index, macro));
+    mbist_on_held(held);
+  endtask
+
+  // At d = 0 strip L2 reads neither of its lines within a line
+  // (specification, section 7.3), so in mid-line its capture register still
+  // holds a word read in the line gap. Its lines are zero in words 0 and 1
+  // and carry a word from word 2 on, and every other line is zero, so no
+  // compare of M1 fails.
+  task automatic mbist_read_skip();
+    logic [55:0] held [5];
+    int          skew;
+
+    for (int m = 0; m < 5; m++)
+      held[m] = 56'd0;
+    skew = random_skew();
+    timeline = cycle + 100 - (MIN_PERIOD + 8);
+    for (int age = 6; age >= 0; age--) begin
+      timeline = timeline + MIN_PERIOD + 8;
+      plan_word_line(TRAIL, timeline, 56'd0);
+      plan_word_line(LEAD, timeline + skew, age >= 5 ? 56'd1 << 30 : 56'd0, 8);
+    end
+
+    wait_cycle(timeline + LINE / 2);
+    note("memory test in test mode from the middle of a line at d = 0");
+    mbist_on_held(held);
+  endtask
+
   task automatic test_mbist();
     start_up();
     mbist_idle();
@@ -3340,6 +3475,173 @@
     mbist_reset(RESET_CORE);
     mbist_reset(RESET_REGISTER);
     mbist_reset(RESET_BOTH);
+
+    // single failing bits across the compare trees, at d = 0
+    configure(CTRL_ENABLE, 0, 0, 0);
+    mbist_held(0, 41);
+    mbist_held(1, 5);
+    mbist_held(1, 9);
+    mbist_held(1, 20);
+    mbist_held(1, 50);
+    mbist_held(2, 51);
+    mbist_held(3, 6);
+    mbist_held(4, 9);
+    mbist_held(4, 46);
+    mbist_read_skip();
+  endtask
+
+  // =========================================================================
+  // Test: the reload of a core reset, and a sol in the fifth cycle
+  // =========================================================================
+  // Both resets, then one COMMIT that the disabled core copies at once, so
+  // that the request and its acknowledge have each changed once.
+  task automatic commit_once_disabled();
+    at_both_resets();
+    for (int s = 0; s < COEFF_SETS; s++)
+      random_kernel(s);
+    load_kernels();
+    write_ok(ADDR_COMMIT, 1);
+    wait_cycle(cycle + 24);
+    read_check(ADDR_COMMIT);
+  endtask
+
+  // CONFIG, a new kernel in every shadow set and CTRL.ENABLE with no
+  // COMMIT, then 5 pairs at the shortest period at d = 0. The first output
+  // line shows the shadow sets copied at the first line start.
+  task automatic reload_lines(input string what);
+    int t0;
+    int skew;
+    int checked_from;
+    write_ok(ADDR_CONFIG, config_value(0, int'($urandom_range(4)), int'($urandom_range(4))));
+    for (int s = 0; s < COEFF_SETS; s++)
+      random_kernel(s);
+    load_kernels();
+    write_ok(ADDR_CTRL, CTRL_ENABLE);
+    read_check(ADDR_COMMIT);
+    skew = random_skew();
+    t0 = cycle + 100;
+    for (int n = 0; n < 5; n++)
+      plan_pair(t0 + n * MIN_PERIOD, t0 + n * MIN_PERIOD + skew,
+                int'($urandom_range(7)), int'($urandom_range(7)));
+    checked_from = pairs_checked;
+    wait_cycle(t0 + 4 * MIN_PERIOD + LINE + 100);
+    if (pairs_checked < checked_from + LINE)
+      fail($sformatf("%s: %0d pairs of the first output line checked, expected %0d",
+                     what, pairs_checked - checked_from, LINE));
+    note($sformatf("reload after %s checked on the first output line", what));
+  endtask
+
+  // Both resets at their shortest, the register reset asserted lag cycles
+  // after the core reset, so that the core reset is released while the
+  // register reset is still held. parity 1 asserts rst_n in a cycle that
+  // ends on an axi_clk edge.
+  task automatic reload_after_resets(input int parity, input int lag);
+    int    at;
+    string what;
+    commit_once_disabled();
+    at = cycle + 20;
+    if (at % 2 != parity)
+      at++;
+    core_reset(at, 4);
+    axi_reset(at + lag, 8);
+    wait_cycle(at + lag + 8 + HOLD + 20);
+    what = $sformatf("both resets, rst_n from cycle %0d (%s axi_clk edge at its end), axi_rst_n %0d cycles later",
+                     at, at % 2 == 0 ? "no" : "an", lag);
+    reload_lines(what);
+  endtask
+
+  // A COMMIT write handed over in the first cycles of a core reset, taking
+  // effect on the last edge of the core's synchronous reset (after = 0) or
+  // on the first edge after it (after = 1). The first line start still
+  // makes the reload, whatever the disabled core copied before it.
+  task automatic reload_after_commit_in_reset(input int after);
+    int         at;
+    int         effect;
+    int         offer;
+    logic [1:0] resp;
+    commit_once_disabled();
+    at = cycle + 20;
+    if ((at + 6 + after) % 2 != 0)
+      at++;
+    effect = at + 6 + after;
+    offer = effect - 4 - accept_latency;
+    if (offer % 2 != 0)
+      offer--;
+    wait_cycle(at - 20);
+    core_reset(at, 4);
+    wait_cycle(offer);
+    axi_write(ADDR_COMMIT, 1, resp, 15, -1, 0, 0, 1'b1);
+    if (mon_aw_edge + 4 != effect)
+      bench_fault($sformatf("COMMIT took effect on edge %0d, aimed at edge %0d", mon_aw_edge + 4, effect));
+    wait_cycle(at + 4 + HOLD + 40);
+    read_check(ADDR_COMMIT);
+    reload_lines($sformatf("a core reset with a COMMIT taking effect %0d edges after rst_n", 6 + after));
+  endtask
+
+  // A clean pair, then a pair whose other sol arrives in the fifth cycle
+  // with a COMMIT taking effect between: SKEW ends the pair, the request
+  // stays pending and shadow writes are refused until the next line start.
+  task automatic fifth_cycle_sol(input int effect_after);
+    int first;
+    logic [1:0] resp;
+    timeline = cycle + 100 - (MIN_PERIOD + 8);
+    next_pair(0);
+    timeline = timeline + MIN_PERIOD + 8;
+    if (timeline % 2 != 0)
+      timeline++;
+    first = timeline;
+    void'(plan_line(TRAIL, first, int'($urandom_range(7))));
+    void'(plan_line(LEAD, first + JOIN_WINDOW + 1, int'($urandom_range(7))));
+    write_at(line_start_edge(first) + effect_after, ADDR_COMMIT, 1);
+    wait_cycle(first + 40);
+    if (last_error_detection < first)
+      bench_fault("the SKEW of the fifth-cycle sol was not seen by the model");
+    read_check(ADDR_COMMIT);
+    axi_write(coeff_address(int'($urandom_range(COEFF_SETS - 1)), int'($urandom_range(TAPS - 1))),
+              'h0A5, resp);
+    read_check(ADDR_COMMIT);
+    status_check_clear();
+    next_pair(0);
+    wait_cycle(line_start_edge(timeline) + 2 * COPY_GUARD);
+    read_check(ADDR_COMMIT);
+    wait_cycle(timeline + LINE + 100);
+  endtask
+
+  // A pair opened while ENABLE is 0, with the ENABLE write taking effect
+  // in its join window and the other array's sol after it, at d = 1 and a
+  // trailing shift: the pair stays ignored, and output resumes with the
+  // fifth accepted pair after it (specification, section 2.2).
+  task automatic enable_in_join_window();
+    int first;
+    configure(0, 1, 2, int'($urandom_range(4)));
+    timeline = cycle + 100;
+    if (timeline % 2 != 0)
+      timeline++;
+    first = timeline;
+    void'(plan_line(LEAD, first, int'($urandom_range(7))));
+    void'(plan_line(TRAIL, first + 3, int'($urandom_range(7))));
+    write_at(first + 4, ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_ENABLE);
+    for (int n = 0; n < 6; n++)
+      next_pair(random_skew());
+    wait_cycle(timeline + LINE + 100);
+    read_check(ADDR_STATUS);
+  endtask
+
+  // Run after test_commit, in the same bench run
+  task automatic test_commit_reset();
+    for (int parity = 0; parity < 2; parity++)
+      for (int lag = 0; lag <= 3; lag++)
+        reload_after_resets(parity, lag);
+    reload_after_commit_in_reset(0);
+    reload_after_commit_in_reset(1);
+
+    for (int s = 0; s < COEFF_SETS; s++)
+      random_kernel(s);
+    load_kernels();
+    configure(CTRL_ENABLE | CTRL_IRQ_ENABLE, 0, int'($urandom_range(4)), int'($urandom_range(4)));
+    fifth_cycle_sol(2);
+    fifth_cycle_sol(4);
+    enable_in_join_window();
   endtask
 
   // =========================================================================
@@ -3440,7 +3742,7 @@
     case (test_name)
       "workload":  begin watchdog_cycles = 34000;  test_workload();       end
       "geometry":  begin watchdog_cycles = 46000;  test_geometry();       end
-      "commit":    begin watchdog_cycles = 32000;  test_commit();         end
+      "commit":    begin watchdog_cycles = 200000; test_commit(); test_commit_reset(); end
       "fullscale": begin watchdog_cycles = 34000;  test_fullscale();      end
       "framing":   begin watchdog_cycles = 106000; test_framing();       end
       "axi":       begin watchdog_cycles = 24000;  test_axi();            end
@@ -3448,7 +3750,7 @@
       "golden":    begin watchdog_cycles = 34000;  test_golden();         end
       "bypass":    begin watchdog_cycles = 20000;  test_mode = 1'b1; test_bypass(); end
       "reset_sweep": begin watchdog_cycles = 320000; test_reset_sweep(); end
-      "mbist":     begin watchdog_cycles = 120000; test_mbist();          end
+      "mbist":     begin watchdog_cycles = 560000; test_mbist();          end
       default:     bench_fault({"unknown test ", test_name});
     endcase
     finish_run();
