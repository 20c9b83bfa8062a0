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
@@ -1033,6 +1055,8 @@
     mbist_end_edge   = -NEVER;
     mbist_hold_from  = NEVER;
     mbist_hold_until = -NEVER;
+    mbist_fail_bits  = 5'd0;
+    mbist_first_fail = 32'd0;
   endfunction
 
   // =========================================================================
@@ -3333,6 +3357,111 @@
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
@@ -3340,6 +3469,19 @@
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
   endtask
 
   // =========================================================================
@@ -3448,7 +3590,7 @@
       "golden":    begin watchdog_cycles = 34000;  test_golden();         end
       "bypass":    begin watchdog_cycles = 20000;  test_mode = 1'b1; test_bypass(); end
       "reset_sweep": begin watchdog_cycles = 320000; test_reset_sweep(); end
-      "mbist":     begin watchdog_cycles = 120000; test_mbist();          end
+      "mbist":     begin watchdog_cycles = 560000; test_mbist();          end
       default:     bench_fault({"unknown test ", test_name});
     endcase
     finish_run();
