diff -ruN a/rtl/sre_axi_regs.sv b/rtl/sre_axi_regs.sv
--- a/rtl/sre_axi_regs.sv
+++ b/rtl/sre_axi_regs.sv
@@ -40,6 +40,10 @@
   output logic [COEFF_SETS*90-1:0]  shadow_coeffs,
   output logic                      commit_toggle,
   input  logic                      commit_ack_toggle,
+  // The core loads commit_ack_toggle on this edge; the core's synchronous
+  // reset
+  input  logic                      commit_ack_load,
+  input  logic                      core_sync_reset_n,
   input  logic [8:0]                status_errors,
   input  logic [2:0]                history_count,
   output logic [8:0]                status_clear,
@@ -50,14 +54,15 @@
   input  logic                      mbist_first_valid,
   input  logic [2:0]                mbist_first_macro,
   input  logic [5:0]                mbist_first_bit,
-  input  logic [9:0]                mbist_first_address
+  input  logic [9:0]                mbist_first_address,
+  input  logic [2:0]                mbist_first_background
 );
 
   // ---------------------------------------------------------------------------
   // Register map
   // ---------------------------------------------------------------------------
 
-  localparam logic [31:0] ID_VALUE    = 32'h5352_4501;
+  localparam logic [31:0] ID_VALUE    = 32'h5352_4502;
   localparam logic [9:0]  WORD_ID     = 10'h000;
   localparam logic [9:0]  WORD_CTRL   = 10'h001;
   localparam logic [9:0]  WORD_CONFIG = 10'h002;
@@ -234,13 +239,20 @@
     end
   end
 
-  // Reset loads the acknowledge so that no commit is pending afterwards.
-  // While the core is in reset too, the acknowledge loads this toggle, so
-  // a constant breaks the loop and both settle at zero.
+  // A register reset clears the request and makes none. It loads the
+  // acknowledge, unless the core loads the acknowledge with this toggle on
+  // the same edge, where the toggle keeps its value. On an edge of the
+  // core's synchronous reset the toggle is set to zero: the core loads the
+  // acknowledge with it on its next clk edge, in reset or on the first edge
+  // after it, and takes no copy in between, so both settle at zero.
   // A COMMIT write while one is pending makes no second copy.
   always_ff @(posedge axi_clk) begin
     if (!sync_reset_n) begin
-      commit_toggle <= commit_ack_toggle & ~core_in_reset;
+      if (!core_sync_reset_n) begin
+        commit_toggle <= 1'b0;
+      end else if (!commit_ack_load) begin
+        commit_toggle <= commit_ack_toggle;
+      end
     end else if (write_commit && request_strobe[0] && request_data[0] && !pending) begin
       commit_toggle <= ~commit_toggle;
     end
@@ -350,8 +362,8 @@
       WORD_STATUS: read_value = {13'd0, history_count, 7'd0, status_errors};
       WORD_PARAM:  read_value = 32'(COEFF_SETS);
       WORD_MBIST:  read_value = {19'd0, mbist_fail, 6'd0, mbist_done, mbist_busy};
-      WORD_MFAIL:  read_value = {mbist_first_valid, 4'd0, mbist_first_macro, 2'd0, mbist_first_bit,
-                                 6'd0, mbist_first_address};
+      WORD_MFAIL:  read_value = {mbist_first_valid, 1'b0, mbist_first_background, mbist_first_macro, 2'd0,
+                                 mbist_first_bit, 6'd0, mbist_first_address};
       default: begin
         read_error = !read_coeff;
         for (int s = 0; s < COEFF_SETS; s++) begin
diff -ruN a/rtl/sre_coeff_bank.sv b/rtl/sre_coeff_bank.sv
--- a/rtl/sre_coeff_bank.sv
+++ b/rtl/sre_coeff_bank.sv
@@ -12,6 +12,8 @@
   input  logic [COEFF_SETS*90-1:0]   shadow_coeffs,
   input  logic                       commit_toggle,
   output logic                       commit_ack_toggle,
+  output logic                       commit_ack_load,
+  input  logic                       core_in_reset,
   input  logic                       line_start,
   input  logic                       core_enabled,
   input  logic                       lane_load,
@@ -29,25 +31,32 @@
   logic reset_pending;
   logic copy;
 
-  assign pending = commit_toggle != commit_ack_toggle;
-  assign copy    = (pending & (line_start | ~core_enabled)) | (reset_pending & line_start);
+  // The first edge after the synchronous reset (core_in_reset high) loads
+  // the acknowledge as the reset does and makes no copy, so that a request
+  // that a register reset set to zero on the reset's last edge is taken up
+  // here.
+  assign pending         = commit_toggle != commit_ack_toggle;
+  assign copy            = ((pending & (line_start | ~core_enabled)) | (reset_pending & line_start)) & ~core_in_reset;
+  assign commit_ack_load = ~sync_reset_n | core_in_reset | copy;
 
   // Read by the register file, so it takes the synchronous reset. Loading
   // the request toggle in reset cancels a commit that the core reset
-  // already covers with its own reload.
+  // already covers with its own reload. The register file sees the load
+  // enable, so that a register reset on the same edge keeps the two
+  // toggles equal.
   always_ff @(posedge clk) begin
-    if (!sync_reset_n) begin
-      commit_ack_toggle <= commit_toggle;
-    end else if (copy) begin
+    if (commit_ack_load) begin
       commit_ack_toggle <= commit_toggle;
     end
   end
 
+  // The reload of a core reset belongs to the first line start after it.
+  // A copy made before it, while the core is disabled, does not end it.
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       reset_pending <= 1'b1;
     end else if (copy) begin
-      reset_pending <= 1'b0;
+      reset_pending <= reset_pending & ~line_start;
     end
   end
 
diff -ruN a/rtl/sre_control.sv b/rtl/sre_control.sv
--- a/rtl/sre_control.sv
+++ b/rtl/sre_control.sv
@@ -100,9 +100,10 @@
   assign trail_sol_taken = trail_sol & ~blocked;
   assign lead_sol_taken  = lead_sol & ~blocked;
 
-  // Ages 1 to 4 form the join window, age 5 is the skew check
+  // Ages 1 to 4 form the join window, age 5 is the skew check. A sol at
+  // age 5 opens no pair.
   assign pair_open       = (pair_age != 3'd0) & (pair_age <= JOIN_CYCLES);
-  assign opening         = (trail_sol_taken | lead_sol_taken) & ~pair_open;
+  assign opening         = (trail_sol_taken | lead_sol_taken) & (pair_age == 3'd0);
   assign ignored_opening = opening & ~ctrl_enable;
   assign line_start      = opening;
 
diff -ruN a/rtl/sre_line_store.sv b/rtl/sre_line_store.sv
--- a/rtl/sre_line_store.sv
+++ b/rtl/sre_line_store.sv
@@ -29,11 +29,11 @@
   input  logic        test_enable,
   input  logic        test_write,
   input  logic [9:0]  test_address,
-  input  logic        data_even,
-  input  logic        data_odd,
+  input  logic        data_value,
+  input  logic [2:0]  data_background,
   input  logic        check,
-  input  logic        expect_even,
-  input  logic        expect_odd,
+  input  logic        expect_value,
+  input  logic [2:0]  expect_background,
   output logic [4:0]  compare_fail,
   output logic [29:0] compare_bit
 );
@@ -142,193 +142,193 @@
   // verilator lint_on UNUSEDSIGNAL
 
   sre_line_strip #(.LIVE_INPUT(1'b1)) u_trail0 (
-    .clk           (clk),
-    .reset_n       (reset_n),
-    .scan_en       (scan_en),
-    .test_mode     (test_mode),
-    .read_a        (read_a),
-    .read_b        (read_b),
-    .load_a        (load_a),
-    .load_b        (load_b),
-    .word          (word),
-    .half_b        (half_b),
-    .use_a         (1'b1),
-    .use_b         (1'b1),
-    .write_slot    (load_b),
-    .live_half     (parity),
-    .live_sol      (trail_sol),
-    .live_data     (trail_data),
-    .cascade_data  (56'd0),
-    .capture       (capture_trail0),
-    .advance       (trail_advance),
-    .preset        (preset),
-    .sample_a      (trail_samples[0*14 +: 14]),
-    .sample_b      (trail_samples[1*14 +: 14]),
-    .first_a       (trail_firsts[0*14 +: 14]),
-    .first_b       (trail_firsts[1*14 +: 14]),
-    .test_select   (test_select),
-    .test_enable   (test_enable),
-    .test_write    (test_write),
-    .test_address  (test_address),
-    .data_even     (data_even),
-    .data_odd      (data_odd),
-    .check         (check),
-    .expect_even   (expect_even),
-    .expect_odd    (expect_odd),
-    .test_fail     (compare_fail[0]),
-    .test_fail_bit (compare_bit[0*6 +: 6])
+    .clk               (clk),
+    .reset_n           (reset_n),
+    .scan_en           (scan_en),
+    .test_mode         (test_mode),
+    .read_a            (read_a),
+    .read_b            (read_b),
+    .load_a            (load_a),
+    .load_b            (load_b),
+    .word              (word),
+    .half_b            (half_b),
+    .use_a             (1'b1),
+    .use_b             (1'b1),
+    .write_slot        (load_b),
+    .live_half         (parity),
+    .live_sol          (trail_sol),
+    .live_data         (trail_data),
+    .cascade_data      (56'd0),
+    .capture           (capture_trail0),
+    .advance           (trail_advance),
+    .preset            (preset),
+    .sample_a          (trail_samples[0*14 +: 14]),
+    .sample_b          (trail_samples[1*14 +: 14]),
+    .first_a           (trail_firsts[0*14 +: 14]),
+    .first_b           (trail_firsts[1*14 +: 14]),
+    .test_select       (test_select),
+    .test_enable       (test_enable),
+    .test_write        (test_write),
+    .test_address      (test_address),
+    .data_value        (data_value),
+    .data_background   (data_background),
+    .check             (check),
+    .expect_value      (expect_value),
+    .expect_background (expect_background),
+    .test_fail         (compare_fail[0]),
+    .test_fail_bit     (compare_bit[0*6 +: 6])
   );
 
   sre_line_strip #(.LIVE_INPUT(1'b0)) u_trail1 (
-    .clk           (clk),
-    .reset_n       (reset_n),
-    .scan_en       (scan_en),
-    .test_mode     (test_mode),
-    .read_a        (read_a),
-    .read_b        (read_b),
-    .load_a        (load_a),
-    .load_b        (load_b),
-    .word          (word),
-    .half_b        (half_b),
-    .use_a         (1'b1),
-    .use_b         (1'b1),
-    .write_slot    (load_b),
-    .live_half     (parity),
-    .live_sol      (1'b0),
-    .live_data     (14'd0),
-    .cascade_data  (capture_trail0),
-    .capture       (capture_trail1),
-    .advance       (trail_advance),
-    .preset        (preset),
-    .sample_a      (trail_samples[2*14 +: 14]),
-    .sample_b      (trail_samples[3*14 +: 14]),
-    .first_a       (trail_firsts[2*14 +: 14]),
-    .first_b       (trail_firsts[3*14 +: 14]),
-    .test_select   (test_select),
-    .test_enable   (test_enable),
-    .test_write    (test_write),
-    .test_address  (test_address),
-    .data_even     (data_even),
-    .data_odd      (data_odd),
-    .check         (check),
-    .expect_even   (expect_even),
-    .expect_odd    (expect_odd),
-    .test_fail     (compare_fail[1]),
-    .test_fail_bit (compare_bit[1*6 +: 6])
+    .clk               (clk),
+    .reset_n           (reset_n),
+    .scan_en           (scan_en),
+    .test_mode         (test_mode),
+    .read_a            (read_a),
+    .read_b            (read_b),
+    .load_a            (load_a),
+    .load_b            (load_b),
+    .word              (word),
+    .half_b            (half_b),
+    .use_a             (1'b1),
+    .use_b             (1'b1),
+    .write_slot        (load_b),
+    .live_half         (parity),
+    .live_sol          (1'b0),
+    .live_data         (14'd0),
+    .cascade_data      (capture_trail0),
+    .capture           (capture_trail1),
+    .advance           (trail_advance),
+    .preset            (preset),
+    .sample_a          (trail_samples[2*14 +: 14]),
+    .sample_b          (trail_samples[3*14 +: 14]),
+    .first_a           (trail_firsts[2*14 +: 14]),
+    .first_b           (trail_firsts[3*14 +: 14]),
+    .test_select       (test_select),
+    .test_enable       (test_enable),
+    .test_write        (test_write),
+    .test_address      (test_address),
+    .data_value        (data_value),
+    .data_background   (data_background),
+    .check             (check),
+    .expect_value      (expect_value),
+    .expect_background (expect_background),
+    .test_fail         (compare_fail[1]),
+    .test_fail_bit     (compare_bit[1*6 +: 6])
   );
 
   sre_line_strip #(.LIVE_INPUT(1'b1)) u_lead0 (
-    .clk           (clk),
-    .reset_n       (reset_n),
-    .scan_en       (scan_en),
-    .test_mode     (test_mode),
-    .read_a        (read_a),
-    .read_b        (read_b),
-    .load_a        (load_a),
-    .load_b        (load_b),
-    .word          (word),
-    .half_b        (half_b),
-    .use_a         (lead0_use_a),
-    .use_b         (1'b1),
-    .write_slot    (load_b),
-    .live_half     (parity),
-    .live_sol      (lead_sol),
-    .live_data     (lead_data),
-    .cascade_data  (56'd0),
-    .capture       (capture_lead0),
-    .advance       (lead_advance),
-    .preset        (preset),
-    .sample_a      (lead_samples[0*14 +: 14]),
-    .sample_b      (lead_samples[1*14 +: 14]),
-    .first_a       (lead_firsts[0*14 +: 14]),
-    .first_b       (lead_firsts[1*14 +: 14]),
-    .test_select   (test_select),
-    .test_enable   (test_enable),
-    .test_write    (test_write),
-    .test_address  (test_address),
-    .data_even     (data_even),
-    .data_odd      (data_odd),
-    .check         (check),
-    .expect_even   (expect_even),
-    .expect_odd    (expect_odd),
-    .test_fail     (compare_fail[2]),
-    .test_fail_bit (compare_bit[2*6 +: 6])
+    .clk               (clk),
+    .reset_n           (reset_n),
+    .scan_en           (scan_en),
+    .test_mode         (test_mode),
+    .read_a            (read_a),
+    .read_b            (read_b),
+    .load_a            (load_a),
+    .load_b            (load_b),
+    .word              (word),
+    .half_b            (half_b),
+    .use_a             (lead0_use_a),
+    .use_b             (1'b1),
+    .write_slot        (load_b),
+    .live_half         (parity),
+    .live_sol          (lead_sol),
+    .live_data         (lead_data),
+    .cascade_data      (56'd0),
+    .capture           (capture_lead0),
+    .advance           (lead_advance),
+    .preset            (preset),
+    .sample_a          (lead_samples[0*14 +: 14]),
+    .sample_b          (lead_samples[1*14 +: 14]),
+    .first_a           (lead_firsts[0*14 +: 14]),
+    .first_b           (lead_firsts[1*14 +: 14]),
+    .test_select       (test_select),
+    .test_enable       (test_enable),
+    .test_write        (test_write),
+    .test_address      (test_address),
+    .data_value        (data_value),
+    .data_background   (data_background),
+    .check             (check),
+    .expect_value      (expect_value),
+    .expect_background (expect_background),
+    .test_fail         (compare_fail[2]),
+    .test_fail_bit     (compare_bit[2*6 +: 6])
   );
 
   sre_line_strip #(.LIVE_INPUT(1'b0)) u_lead1 (
-    .clk           (clk),
-    .reset_n       (reset_n),
-    .scan_en       (scan_en),
-    .test_mode     (test_mode),
-    .read_a        (read_a),
-    .read_b        (read_b),
-    .load_a        (load_a),
-    .load_b        (load_b),
-    .word          (word),
-    .half_b        (half_b),
-    .use_a         (1'b1),
-    .use_b         (1'b1),
-    .write_slot    (load_b),
-    .live_half     (parity),
-    .live_sol      (1'b0),
-    .live_data     (14'd0),
-    .cascade_data  (capture_lead0),
-    .capture       (capture_lead1),
-    .advance       (lead_advance),
-    .preset        (preset),
-    .sample_a      (lead_samples[2*14 +: 14]),
-    .sample_b      (lead_samples[3*14 +: 14]),
-    .first_a       (lead_firsts[2*14 +: 14]),
-    .first_b       (lead_firsts[3*14 +: 14]),
-    .test_select   (test_select),
-    .test_enable   (test_enable),
-    .test_write    (test_write),
-    .test_address  (test_address),
-    .data_even     (data_even),
-    .data_odd      (data_odd),
-    .check         (check),
-    .expect_even   (expect_even),
-    .expect_odd    (expect_odd),
-    .test_fail     (compare_fail[3]),
-    .test_fail_bit (compare_bit[3*6 +: 6])
+    .clk               (clk),
+    .reset_n           (reset_n),
+    .scan_en           (scan_en),
+    .test_mode         (test_mode),
+    .read_a            (read_a),
+    .read_b            (read_b),
+    .load_a            (load_a),
+    .load_b            (load_b),
+    .word              (word),
+    .half_b            (half_b),
+    .use_a             (1'b1),
+    .use_b             (1'b1),
+    .write_slot        (load_b),
+    .live_half         (parity),
+    .live_sol          (1'b0),
+    .live_data         (14'd0),
+    .cascade_data      (capture_lead0),
+    .capture           (capture_lead1),
+    .advance           (lead_advance),
+    .preset            (preset),
+    .sample_a          (lead_samples[2*14 +: 14]),
+    .sample_b          (lead_samples[3*14 +: 14]),
+    .first_a           (lead_firsts[2*14 +: 14]),
+    .first_b           (lead_firsts[3*14 +: 14]),
+    .test_select       (test_select),
+    .test_enable       (test_enable),
+    .test_write        (test_write),
+    .test_address      (test_address),
+    .data_value        (data_value),
+    .data_background   (data_background),
+    .check             (check),
+    .expect_value      (expect_value),
+    .expect_background (expect_background),
+    .test_fail         (compare_fail[3]),
+    .test_fail_bit     (compare_bit[3*6 +: 6])
   );
 
   sre_line_strip #(.LIVE_INPUT(1'b0)) u_lead2 (
-    .clk           (clk),
-    .reset_n       (reset_n),
-    .scan_en       (scan_en),
-    .test_mode     (test_mode),
-    .read_a        (read_a),
-    .read_b        (read_b),
-    .load_a        (load_a),
-    .load_b        (load_b),
-    .word          (word),
-    .half_b        (half_b),
-    .use_a         (lead2_use_a),
-    .use_b         (lead2_use_b),
-    .write_slot    (load_b),
-    .live_half     (parity),
-    .live_sol      (1'b0),
-    .live_data     (14'd0),
-    .cascade_data  (capture_lead1),
-    .capture       (capture_lead2),
-    .advance       (lead_advance),
-    .preset        (preset),
-    .sample_a      (lead_samples[4*14 +: 14]),
-    .sample_b      (lead_samples[5*14 +: 14]),
-    .first_a       (lead_firsts[4*14 +: 14]),
-    .first_b       (lead_firsts[5*14 +: 14]),
-    .test_select   (test_select),
-    .test_enable   (test_enable),
-    .test_write    (test_write),
-    .test_address  (test_address),
-    .data_even     (data_even),
-    .data_odd      (data_odd),
-    .check         (check),
-    .expect_even   (expect_even),
-    .expect_odd    (expect_odd),
-    .test_fail     (compare_fail[4]),
-    .test_fail_bit (compare_bit[4*6 +: 6])
+    .clk               (clk),
+    .reset_n           (reset_n),
+    .scan_en           (scan_en),
+    .test_mode         (test_mode),
+    .read_a            (read_a),
+    .read_b            (read_b),
+    .load_a            (load_a),
+    .load_b            (load_b),
+    .word              (word),
+    .half_b            (half_b),
+    .use_a             (lead2_use_a),
+    .use_b             (lead2_use_b),
+    .write_slot        (load_b),
+    .live_half         (parity),
+    .live_sol          (1'b0),
+    .live_data         (14'd0),
+    .cascade_data      (capture_lead1),
+    .capture           (capture_lead2),
+    .advance           (lead_advance),
+    .preset            (preset),
+    .sample_a          (lead_samples[4*14 +: 14]),
+    .sample_b          (lead_samples[5*14 +: 14]),
+    .first_a           (lead_firsts[4*14 +: 14]),
+    .first_b           (lead_firsts[5*14 +: 14]),
+    .test_select       (test_select),
+    .test_enable       (test_enable),
+    .test_write        (test_write),
+    .test_address      (test_address),
+    .data_value        (data_value),
+    .data_background   (data_background),
+    .check             (check),
+    .expect_value      (expect_value),
+    .expect_background (expect_background),
+    .test_fail         (compare_fail[4]),
+    .test_fail_bit     (compare_bit[4*6 +: 6])
   );
 
 endmodule
diff -ruN a/rtl/sre_line_strip.sv b/rtl/sre_line_strip.sv
--- a/rtl/sre_line_strip.sv
+++ b/rtl/sre_line_strip.sv
@@ -41,11 +41,11 @@
   input  logic        test_enable,
   input  logic        test_write,
   input  logic [9:0]  test_address,
-  input  logic        data_even,
-  input  logic        data_odd,
+  input  logic        data_value,
+  input  logic [2:0]  data_background,
   input  logic        check,
-  input  logic        expect_even,
-  input  logic        expect_odd,
+  input  logic        expect_value,
+  input  logic [2:0]  expect_background,
   output logic        test_fail,
   output logic [5:0]  test_fail_bit
 );
@@ -150,12 +150,38 @@
     end
   end
 
-  // The test writes the even bits of a word with one value and the odd
-  // bits with another, and leaves bits [63:56] at zero as the pixel path does
-  logic [55:0] test_word;
+  // The test word is formed beside the macro from the compare unit's copy
+  // of the broadcast value and background. Background 0 is solid, and
+  // background k from 1 to 6 sets bit i of the word to bit k-1 of i. The
+  // value inverts the word, and bits [63:56] stay at zero as the pixel path
+  // leaves them.
+  //
+  // At most one stripe is selected, so the stripes of index bits [2:0] and
+  // those of index bits [5:3] never both set a bit: bit i is the low term of
+  // i[2:0], which carries the value, exclusive-or the high term of i[5:3].
+  // The eight low and seven high terms are shared, each by at most eight
+  // bits of the word.
+  logic        test_value;
+  logic [2:0]  test_background;
+  logic [5:0]  test_stripe;
+  (* keep *) logic [7:0]  test_low;
+  (* keep *) logic [6:0]  test_high;
+  (* keep *) logic [55:0] test_word;
+
+  for (genvar k = 0; k < 6; k++) begin : g_test_stripe
+    assign test_stripe[k] = test_background == 3'(k + 1);
+  end
+
+  for (genvar j = 0; j < 8; j++) begin : g_test_low
+    assign test_low[j] = test_value ^ (|(test_stripe[2:0] & 3'(j)));
+  end
+
+  for (genvar j = 0; j < 7; j++) begin : g_test_high
+    assign test_high[j] = |(test_stripe[5:3] & 3'(j));
+  end
 
   for (genvar i = 0; i < 56; i++) begin : g_test_word
-    assign test_word[i] = (i % 2 == 0) ? data_even : data_odd;
+    assign test_word[i] = test_low[i % 8] ^ test_high[i / 8];
   end
 
   sre_sram_1024x64 u_sram (
@@ -200,16 +226,20 @@
   end
 
   sre_mbist_compare u_compare (
-    .clk         (clk),
-    .reset_n     (reset_n),
-    .scan_en     (scan_en),
-    .test_select (test_select),
-    .check       (check),
-    .expect_even (expect_even),
-    .expect_odd  (expect_odd),
-    .capture     (capture),
-    .fail        (test_fail),
-    .fail_bit    (test_fail_bit)
+    .clk               (clk),
+    .reset_n           (reset_n),
+    .scan_en           (scan_en),
+    .test_select       (test_select),
+    .check             (check),
+    .data_value        (data_value),
+    .data_background   (data_background),
+    .expect_value      (expect_value),
+    .expect_background (expect_background),
+    .capture           (capture),
+    .test_value        (test_value),
+    .test_background   (test_background),
+    .fail              (test_fail),
+    .fail_bit          (test_fail_bit)
   );
 
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/sre_mbist.sv b/rtl/sre_mbist.sv
--- a/rtl/sre_mbist.sv
+++ b/rtl/sre_mbist.sv
@@ -1,5 +1,5 @@
 // ===========================================================================
-// sre_mbist.sv  March C- memory test controller
+// sre_mbist.sv  Word-oriented memory test controller
 // ===========================================================================
 
 module sre_mbist (
@@ -14,11 +14,11 @@
   output logic        test_enable,
   output logic        test_write,
   output logic [9:0]  test_address,
-  output logic        data_even,
-  output logic        data_odd,
+  output logic        data_value,
+  output logic [2:0]  data_background,
   output logic        check,
-  output logic        expect_even,
-  output logic        expect_odd,
+  output logic        expect_value,
+  output logic [2:0]  expect_background,
 
   input  logic [4:0]  compare_fail,
   input  logic [29:0] compare_bit,
@@ -29,10 +29,13 @@
   output logic        first_valid,
   output logic [2:0]  first_macro,
   output logic [5:0]  first_bit,
-  output logic [9:0]  first_address
+  output logic [9:0]  first_address,
+  output logic [2:0]  first_background
 );
 
-  localparam logic [2:0] LAST_ELEMENT = 3'd5;
+  localparam logic [2:0] LAST_ELEMENT    = 3'd5;
+  localparam logic [2:0] LAST_BACKGROUND = 3'd6;
+  localparam logic [3:0] LAST_STEP       = 4'd15;
 
   // ---------------------------------------------------------------------------
   // Start
@@ -62,6 +65,7 @@
   // on the free clock
   logic       recording;
   logic [9:0] address_record;
+  logic [2:0] background_record;
   logic [2:0] lowest_macro;
   logic [5:0] lowest_bit;
 
@@ -103,20 +107,23 @@
 
   always_ff @(posedge clk) begin
     if (!sync_reset_n) begin
-      first_valid   <= 1'b0;
-      first_macro   <= '0;
-      first_bit     <= '0;
-      first_address <= '0;
+      first_valid      <= 1'b0;
+      first_macro      <= '0;
+      first_bit        <= '0;
+      first_address    <= '0;
+      first_background <= '0;
     end else if (start_now) begin
-      first_valid   <= 1'b0;
-      first_macro   <= '0;
-      first_bit     <= '0;
-      first_address <= '0;
+      first_valid      <= 1'b0;
+      first_macro      <= '0;
+      first_bit        <= '0;
+      first_address    <= '0;
+      first_background <= '0;
     end else if (recording) begin
-      first_valid   <= 1'b1;
-      first_macro   <= lowest_macro;
-      first_bit     <= lowest_bit;
-      first_address <= address_record;
+      first_valid      <= 1'b1;
+      first_macro      <= lowest_macro;
+      first_bit        <= lowest_bit;
+      first_address    <= address_record;
+      first_background <= background_record;
     end
   end
 
@@ -134,79 +141,111 @@
   );
 
   // ---------------------------------------------------------------------------
-  // March sequence
+  // Sequence
   // ---------------------------------------------------------------------------
 
-  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
-  // down(r1,w0), up(r0), first on the solid background, then on the
-  // alternating one.
+  // March C- on the solid background (background 0): up(w0), up(r0,w1),
+  // up(r1,w0), down(r0,w1), down(r1,w0), up(r0). Then one ascending element
+  // on each stripe background k from 1 to 6, whose sixteen steps at each
+  // address write and read back, in turn, B, 1, ~B, 0, ~B, 1, B and 0. That
+  // walk takes every transition between a solid word and B or ~B once, so
+  // that each pair of bits that B sets apart sees every aggressor transition
+  // and state with the victim holding either value.
   logic       starting;
   logic       running;
-  logic       background;
+  logic [2:0] background;
   logic [2:0] element;
-  logic       second;
+  logic [3:0] step;
   logic [9:0] address;
   logic [1:0] drain;
 
+  logic march;
   logic two_ops;
   logic descending;
   logic last_address;
   logic last_element;
-  logic step_address;
+  logic last_step;
   logic keep_address;
 
+  assign march        = background == 3'd0;
   assign two_ops      = (element != 3'd0) & (element != LAST_ELEMENT);
-  assign descending   = (element == 3'd3) | (element == 3'd4);
+  assign descending   = march & ((element == 3'd3) | (element == 3'd4));
   assign last_address = descending ? (address == 10'd0) : (address == 10'd1023);
   assign last_element = element == LAST_ELEMENT;
-  assign step_address = ~two_ops | second;
+  assign last_step    = march ? (~two_ops | step[0]) : (step == LAST_STEP);
 
   // Elements 3 and 5 begin where elements 2 and 4 ended
-  assign keep_address = (element == 3'd2) | (element == 3'd4);
+  assign keep_address = march & ((element == 3'd2) | (element == 3'd4));
 
-  always_ff @(posedge test_clock or negedge reset_n) begin
-    if (!reset_n) begin
-      starting   <= 1'b0;
-      running    <= 1'b0;
-      background <= 1'b0;
-      element    <= '0;
-      second     <= 1'b0;
-      address    <= '0;
-      drain      <= '0;
-    end else if (start_now) begin
-      starting   <= 1'b1;
-      running    <= 1'b0;
-      background <= 1'b0;
-      element    <= '0;
-      second     <= 1'b0;
-      address    <= '0;
-      drain      <= '0;
+  logic       starting_next;
+  logic       running_next;
+  logic [2:0] background_next;
+  logic [2:0] element_next;
+  logic [3:0] step_next;
+  logic [9:0] address_next;
+  logic [1:0] drain_next;
+
+  always_comb begin
+    starting_next   = starting;
+    running_next    = running;
+    background_next = background;
+    element_next    = element;
+    step_next       = step;
+    address_next    = address;
+    drain_next      = drain;
+    if (start_now) begin
+      starting_next   = 1'b1;
+      running_next    = 1'b0;
+      background_next = '0;
+      element_next    = '0;
+      step_next       = '0;
+      address_next    = '0;
+      drain_next      = '0;
     end else if (starting) begin
-      starting <= 1'b0;
-      running  <= 1'b1;
+      starting_next = 1'b0;
+      running_next  = 1'b1;
     end else if (running) begin
-      if (!step_address) begin
-        second <= 1'b1;
+      if (!last_step) begin
+        step_next = step + 4'd1;
       end else begin
-        second <= 1'b0;
+        step_next = '0;
         if (!last_address) begin
-          address <= descending ? address - 10'd1 : address + 10'd1;
+          address_next = descending ? address - 10'd1 : address + 10'd1;
         end else begin
-          if (!keep_address) address <= descending ? address - 10'd1 : address + 10'd1;
-          if (!last_element) begin
-            element <= element + 3'd1;
+          if (!keep_address) address_next = descending ? address - 10'd1 : address + 10'd1;
+          if (march && !last_element) begin
+            element_next = element + 3'd1;
+          end else if (background != LAST_BACKGROUND) begin
+            element_next    = '0;
+            background_next = background + 3'd1;
           end else begin
-            element    <= '0;
-            background <= 1'b1;
-            if (background) begin
-              running <= 1'b0;
-              drain   <= 2'd3;
-            end
+            running_next = 1'b0;
+            drain_next   = 2'd3;
           end
         end
       end
     end else if (drain != 2'd0) begin
-      drain <= drain - 2'd1;
+      drain_next = drain - 2'd1;
+    end
+  end
+
+  always_ff @(posedge test_clock or negedge reset_n) begin
+    if (!reset_n) begin
+      starting   <= 1'b0;
+      running    <= 1'b0;
+      background <= '0;
+      element    <= '0;
+      step       <= '0;
+      address    <= '0;
+      drain      <= '0;
+    end else begin
+      starting   <= starting_next;
+      running    <= running_next;
+      background <= background_next;
+      element    <= element_next;
+      step       <= step_next;
+      address    <= address_next;
+      drain      <= drain_next;
     end
   end
 
@@ -216,18 +255,37 @@
   // Access
   // ---------------------------------------------------------------------------
 
-  logic write_value;
-  logic read_value;
-
-  assign write_value = (element == 3'd1) | (element == 3'd3);
-  assign read_value  = (element == 3'd2) | (element == 3'd4);
+  // Word of an access as {value, background}. March C- writes 1 in
+  // elements 1 and 3 and reads 1 in elements 2 and 4. A stripe element's
+  // step pair p (step[3:1]) writes and then reads one word: the stripe
+  // background when p is even, else a solid word.
+  function automatic logic [3:0] word_of(input logic [2:0] element_now, input logic [2:0] background_now,
+                                         input logic [3:0] step_now, input logic write);
+    logic [2:0] pair_now;
+    pair_now = step_now[3:1];
+    if (background_now == 3'd0) begin
+      if (write) begin
+        word_of = {(element_now == 3'd1) | (element_now == 3'd3), 3'd0};
+      end else begin
+        word_of = {(element_now == 3'd2) | (element_now == 3'd4), 3'd0};
+      end
+    end else if (!pair_now[0]) begin
+      word_of = {pair_now[1] ^ pair_now[2], background_now};
+    end else begin
+      word_of = {~pair_now[1], 3'd0};
+    end
+  endfunction
 
   assign test_select  = busy;
   assign test_enable  = running;
-  assign test_write   = running & ((element == 3'd0) | second);
+  assign test_write   = running & (march ? ((element == 3'd0) | step[0]) : ~step[0]);
   assign test_address = address;
-  assign data_even    = write_value;
-  assign data_odd     = write_value ^ background;
+
+  // Each strip registers the written word's value and background, so they
+  // are sent a cycle ahead, from the next state. Flat synthesis would
+  // otherwise build one 56-bit pattern for all five strips and run it
+  // across the die.
+  assign {data_value, data_background} = word_of(element_next, background_next, step_next, 1'b1);
 
   // ---------------------------------------------------------------------------
   // Compare pipeline
@@ -235,34 +293,39 @@
 
   // The macro samples the access at the end of its cycle, the strip captures
   // the word one edge later, and the compare unit registers its result on
-  // the edge after that.
+  // the edge after that. The failure record keeps the background of the
+  // element in which the read was made, so a solid word read in a stripe
+  // element records that stripe.
   logic       check_issued;
-  logic       expect_even_issued;
-  logic       expect_odd_issued;
   logic [9:0] address_issued;
   logic [9:0] address_compared;
+  logic [2:0] background_issued;
+  logic [2:0] background_compared;
 
+  // The expected word goes out one stage ahead of check, since each
+  // compare unit registers it
   always_ff @(posedge test_clock or negedge reset_n) begin
     if (!reset_n) begin
-      check_issued       <= 1'b0;
-      expect_even_issued <= 1'b0;
-      expect_odd_issued  <= 1'b0;
-      address_issued     <= '0;
-      check              <= 1'b0;
-      expect_even        <= 1'b0;
-      expect_odd         <= 1'b0;
-      address_compared   <= '0;
-      address_record     <= '0;
+      check_issued        <= 1'b0;
+      expect_value        <= 1'b0;
+      expect_background   <= '0;
+      address_issued      <= '0;
+      check               <= 1'b0;
+      address_compared    <= '0;
+      address_record      <= '0;
+      background_issued   <= '0;
+      background_compared <= '0;
+      background_record   <= '0;
     end else begin
-      check_issued       <= running & ~test_write;
-      expect_even_issued <= read_value;
-      expect_odd_issued  <= read_value ^ background;
-      address_issued     <= address;
-      check              <= check_issued;
-      expect_even        <= expect_even_issued;
-      expect_odd         <= expect_odd_issued;
-      address_compared   <= address_issued;
-      address_record     <= address_compared;
+      check_issued                      <= running & ~test_write;
+      {expect_value, expect_background} <= word_of(element, background, step, 1'b0);
+      address_issued                    <= address;
+      check                             <= check_issued;
+      address_compared                  <= address_issued;
+      address_record                    <= address_compared;
+      background_issued                 <= background;
+      background_compared               <= background_issued;
+      background_record                 <= background_compared;
     end
   end
 
diff -ruN a/rtl/sre_mbist_compare.sv b/rtl/sre_mbist_compare.sv
--- a/rtl/sre_mbist_compare.sv
+++ b/rtl/sre_mbist_compare.sv
@@ -9,45 +9,109 @@
 
   input  logic        test_select,
   input  logic        check,
-  input  logic        expect_even,
-  input  logic        expect_odd,
+  input  logic        data_value,
+  input  logic [2:0]  data_background,
+  input  logic        expect_value,
+  input  logic [2:0]  expect_background,
   input  logic [55:0] capture,
 
+  output logic        test_value,
+  output logic [2:0]  test_background,
   output logic        fail,
   output logic [5:0]  fail_bit
 );
 
+  logic compare_clock;
+
+  sre_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (test_select),
+    .test_enable (scan_en),
+    .gated_clk   (compare_clock)
+  );
+
+  // The strip's own copies of the broadcast words: the next word to write,
+  // and the word that the read now in the capture register should hold
+  logic       expected_value;
+  logic [2:0] expected_background;
+
+  always_ff @(posedge compare_clock or negedge reset_n) begin
+    if (!reset_n) begin
+      test_value          <= 1'b0;
+      test_background     <= '0;
+      expected_value      <= 1'b0;
+      expected_background <= '0;
+    end else begin
+      test_value          <= data_value;
+      test_background     <= data_background;
+      expected_value      <= expect_value;
+      expected_background <= expect_background;
+    end
+  end
+
+  // Expected word, formed as the strip forms the test word: the low term
+  // of index bits [2:0], which carries the value, exclusive-or the high term
+  // of index bits [5:3], since at most one stripe is selected
+  logic [5:0]  expect_stripe;
+  (* keep *) logic [7:0]  expect_low;
+  (* keep *) logic [6:0]  expect_high;
+  logic [55:0] expected;
+
+  for (genvar k = 0; k < 6; k++) begin : g_expect_stripe
+    assign expect_stripe[k] = expected_background == 3'(k + 1);
+  end
+
+  for (genvar j = 0; j < 8; j++) begin : g_expect_low
+    assign expect_low[j] = expected_value ^ (|(expect_stripe[2:0] & 3'(j)));
+  end
+
+  for (genvar j = 0; j < 7; j++) begin : g_expect_high
+    assign expect_high[j] = |(expect_stripe[5:3] & 3'(j));
+  end
+
+  for (genvar i = 0; i < 56; i++) begin : g_expected
+    assign expected[i] = expect_low[i % 8] ^ expect_high[i / 8];
+  end
+
   // Compare against the expected word
   logic [55:0] mismatch;
   logic [5:0]  lowest;
 
-  for (genvar i = 0; i < 56; i++) begin : g_bit
-    assign mismatch[i] = capture[i] ^ ((i % 2 == 0) ? expect_even : expect_odd);
+  assign mismatch = capture ^ expected;
+
+  // Lowest failing bit, found by a tree of pairs rather than a priority
+  // chain, which takes the whole cycle after the expected word. Node n of
+  // the tree has children 2n and 2n+1, and leaf 64+i is bit i. A node keeps
+  // its lower child's bit number if that child found a failure, else its
+  // upper child's with the bit of its level set. The leaves take a mismatch
+  // only on a checked read, so that the tree stands still while the
+  // capture register follows the pixel path's reads; with no failure the
+  // tree gives bit 63, and the result is read only with a failure.
+  logic [127:1] found;
+  logic [5:0]   found_bit [128];
+
+  for (genvar i = 0; i < 64; i++) begin : g_leaf
+    assign found[64 + i]     = (i < 56) ? (check & mismatch[i % 56]) : 1'b0;
+    assign found_bit[64 + i] = '0;
   end
 
-  always_comb begin
-    lowest = '0;
-    for (int i = 55; i >= 0; i--) begin
-      if (mismatch[i]) lowest = 6'(i);
-    end
+  for (genvar n = 1; n < 64; n++) begin : g_node
+    localparam int DEPTH = $clog2(n + 1) - 1;
+    assign found[n]     = found[2 * n] | found[2 * n + 1];
+    assign found_bit[n] = found[2 * n] ? found_bit[2 * n] : (found_bit[2 * n + 1] | 6'(1 << (5 - DEPTH)));
   end
 
-  // Result register
-  logic compare_clock;
+  assign lowest = found_bit[1];
+  assign found_bit[0] = '0;
 
-  sre_clock_gate u_gate (
-    .clk         (clk),
-    .enable      (test_select),
-    .test_enable (scan_en),
-    .gated_clk   (compare_clock)
-  );
+  // Result register
 
   always_ff @(posedge compare_clock or negedge reset_n) begin
     if (!reset_n) begin
       fail     <= 1'b0;
       fail_bit <= '0;
     end else begin
-      fail     <= check & (|mismatch);
+      fail     <= found[1];
       fail_bit <= lowest;
     end
   end
diff -ruN a/rtl/tallapoosa_sre.sv b/rtl/tallapoosa_sre.sv
--- a/rtl/tallapoosa_sre.sv
+++ b/rtl/tallapoosa_sre.sv
@@ -91,6 +91,7 @@
   logic [COEFF_SETS*90-1:0] shadow_coeffs;
   logic                     commit_toggle;
   logic                     commit_ack_toggle;
+  logic                     commit_ack_load;
   logic [8:0]               status_errors;
   logic [2:0]               history_count;
   logic [8:0]               status_clear;
@@ -102,49 +103,53 @@
   logic [2:0]               mbist_first_macro;
   logic [5:0]               mbist_first_bit;
   logic [9:0]               mbist_first_address;
+  logic [2:0]               mbist_first_background;
 
   sre_axi_regs #(.COEFF_SETS(COEFF_SETS)) u_axi_regs (
-    .axi_clk             (axi_clk),
-    .reset_n             (axi_reset_n),
-    .sync_reset_n        (axi_sync_reset_n),
-    .core_in_reset       (core_in_reset),
-    .scan_en             (scan_en),
-    .s_axi_awaddr        (s_axi_awaddr),
-    .s_axi_awvalid       (s_axi_awvalid),
-    .s_axi_awready       (s_axi_awready),
-    .s_axi_wdata         (s_axi_wdata),
-    .s_axi_wstrb         (s_axi_wstrb),
-    .s_axi_wvalid        (s_axi_wvalid),
-    .s_axi_wready        (s_axi_wready),
-    .s_axi_bresp         (s_axi_bresp),
-    .s_axi_bvalid        (s_axi_bvalid),
-    .s_axi_bready        (s_axi_bready),
-    .s_axi_araddr        (s_axi_araddr),
-    .s_axi_arvalid       (s_axi_arvalid),
-    .s_axi_arready       (s_axi_arready),
-    .s_axi_rdata         (s_axi_rdata),
-    .s_axi_rresp         (s_axi_rresp),
-    .s_axi_rvalid        (s_axi_rvalid),
-    .s_axi_rready        (s_axi_rready),
-    .irq                 (irq),
-    .ctrl_enable         (ctrl_enable),
-    .cfg_delay           (cfg_delay),
-    .cfg_shift_trail     (cfg_shift_trail),
-    .cfg_shift_lead      (cfg_shift_lead),
-    .shadow_coeffs       (shadow_coeffs),
-    .commit_toggle       (commit_toggle),
-    .commit_ack_toggle   (commit_ack_toggle),
-    .status_errors       (status_errors),
-    .history_count       (history_count),
-    .status_clear        (status_clear),
-    .mbist_start         (mbist_start),
-    .mbist_busy          (mbist_busy),
-    .mbist_done          (mbist_done),
-    .mbist_fail          (mbist_fail),
-    .mbist_first_valid   (mbist_first_valid),
-    .mbist_first_macro   (mbist_first_macro),
-    .mbist_first_bit     (mbist_first_bit),
-    .mbist_first_address (mbist_first_address)
+    .axi_clk                (axi_clk),
+    .reset_n                (axi_reset_n),
+    .sync_reset_n           (axi_sync_reset_n),
+    .core_in_reset          (core_in_reset),
+    .scan_en                (scan_en),
+    .s_axi_awaddr           (s_axi_awaddr),
+    .s_axi_awvalid          (s_axi_awvalid),
+    .s_axi_awready          (s_axi_awready),
+    .s_axi_wdata            (s_axi_wdata),
+    .s_axi_wstrb            (s_axi_wstrb),
+    .s_axi_wvalid           (s_axi_wvalid),
+    .s_axi_wready           (s_axi_wready),
+    .s_axi_bresp            (s_axi_bresp),
+    .s_axi_bvalid           (s_axi_bvalid),
+    .s_axi_bready           (s_axi_bready),
+    .s_axi_araddr           (s_axi_araddr),
+    .s_axi_arvalid          (s_axi_arvalid),
+    .s_axi_arready          (s_axi_arready),
+    .s_axi_rdata            (s_axi_rdata),
+    .s_axi_rresp            (s_axi_rresp),
+    .s_axi_rvalid           (s_axi_rvalid),
+    .s_axi_rready           (s_axi_rready),
+    .irq                    (irq),
+    .ctrl_enable            (ctrl_enable),
+    .cfg_delay              (cfg_delay),
+    .cfg_shift_trail        (cfg_shift_trail),
+    .cfg_shift_lead         (cfg_shift_lead),
+    .shadow_coeffs          (shadow_coeffs),
+    .commit_toggle          (commit_toggle),
+    .commit_ack_toggle      (commit_ack_toggle),
+    .commit_ack_load        (commit_ack_load),
+    .core_sync_reset_n      (core_sync_reset_n),
+    .status_errors          (status_errors),
+    .history_count          (history_count),
+    .status_clear           (status_clear),
+    .mbist_start            (mbist_start),
+    .mbist_busy             (mbist_busy),
+    .mbist_done             (mbist_done),
+    .mbist_fail             (mbist_fail),
+    .mbist_first_valid      (mbist_first_valid),
+    .mbist_first_macro      (mbist_first_macro),
+    .mbist_first_bit        (mbist_first_bit),
+    .mbist_first_address    (mbist_first_address),
+    .mbist_first_background (mbist_first_background)
   );
 
   // ---------------------------------------------------------------------------
@@ -290,44 +295,44 @@
   logic        test_enable;
   logic        test_write;
   logic [9:0]  test_address;
-  logic        data_even;
-  logic        data_odd;
+  logic        data_value;
+  logic [2:0]  data_background;
   logic        check;
-  logic        expect_even;
-  logic        expect_odd;
+  logic        expect_value;
+  logic [2:0]  expect_background;
   logic [4:0]  compare_fail;
   logic [29:0] compare_bit;
 
   sre_line_store u_line_store (
-    .clk            (clk),
-    .reset_n        (core_reset_n),
-    .scan_en        (scan_en),
-    .test_mode      (test_mode),
-    .schedule_begin (schedule_begin),
-    .parity         (parity),
-    .delay          (pair_delay),
-    .trail_advance  (trail_advance),
-    .lead_advance   (lead_advance),
-    .preset         (preset),
-    .trail_sol      (trail_sol),
-    .trail_data     (trail_data),
-    .lead_sol       (lead_sol),
-    .lead_data      (lead_data),
-    .trail_samples  (trail_samples),
-    .trail_firsts   (trail_firsts),
-    .lead_samples   (lead_samples),
-    .lead_firsts    (lead_firsts),
-    .test_select    (test_select),
-    .test_enable    (test_enable),
-    .test_write     (test_write),
-    .test_address   (test_address),
-    .data_even      (data_even),
-    .data_odd       (data_odd),
-    .check          (check),
-    .expect_even    (expect_even),
-    .expect_odd     (expect_odd),
-    .compare_fail   (compare_fail),
-    .compare_bit    (compare_bit)
+    .clk               (clk),
+    .reset_n           (core_reset_n),
+    .scan_en           (scan_en),
+    .test_mode         (test_mode),
+    .schedule_begin    (schedule_begin),
+    .parity            (parity),
+    .delay             (pair_delay),
+    .trail_advance     (trail_advance),
+    .lead_advance      (lead_advance),
+    .preset            (preset),
+    .trail_sol         (trail_sol),
+    .trail_data        (trail_data),
+    .lead_sol          (lead_sol),
+    .lead_data         (lead_data),
+    .trail_samples     (trail_samples),
+    .trail_firsts      (trail_firsts),
+    .lead_samples      (lead_samples),
+    .lead_firsts       (lead_firsts),
+    .test_select       (test_select),
+    .test_enable       (test_enable),
+    .test_write        (test_write),
+    .test_address      (test_address),
+    .data_value        (data_value),
+    .data_background   (data_background),
+    .check             (check),
+    .expect_value      (expect_value),
+    .expect_background (expect_background),
+    .compare_fail      (compare_fail),
+    .compare_bit       (compare_bit)
   );
 
   // ---------------------------------------------------------------------------
@@ -335,29 +340,30 @@
   // ---------------------------------------------------------------------------
 
   sre_mbist u_mbist (
-    .clk           (clk),
-    .reset_n       (core_reset_n),
-    .sync_reset_n  (core_sync_reset_n),
-    .scan_en       (scan_en),
-    .start_request (mbist_start),
-    .test_select   (test_select),
-    .test_enable   (test_enable),
-    .test_write    (test_write),
-    .test_address  (test_address),
-    .data_even     (data_even),
-    .data_odd      (data_odd),
-    .check         (check),
-    .expect_even   (expect_even),
-    .expect_odd    (expect_odd),
-    .compare_fail  (compare_fail),
-    .compare_bit   (compare_bit),
-    .busy          (mbist_busy),
-    .done          (mbist_done),
-    .fail          (mbist_fail),
-    .first_valid   (mbist_first_valid),
-    .first_macro   (mbist_first_macro),
-    .first_bit     (mbist_first_bit),
-    .first_address (mbist_first_address)
+    .clk               (clk),
+    .reset_n           (core_reset_n),
+    .sync_reset_n      (core_sync_reset_n),
+    .scan_en           (scan_en),
+    .start_request     (mbist_start),
+    .test_select       (test_select),
+    .test_enable       (test_enable),
+    .test_write        (test_write),
+    .test_address      (test_address),
+    .data_value        (data_value),
+    .data_background   (data_background),
+    .check             (check),
+    .expect_value      (expect_value),
+    .expect_background (expect_background),
+    .compare_fail      (compare_fail),
+    .compare_bit       (compare_bit),
+    .busy              (mbist_busy),
+    .done              (mbist_done),
+    .fail              (mbist_fail),
+    .first_valid       (mbist_first_valid),
+    .first_macro       (mbist_first_macro),
+    .first_bit         (mbist_first_bit),
+    .first_address     (mbist_first_address),
+    .first_background  (mbist_first_background)
   );
 
   // ---------------------------------------------------------------------------
@@ -404,6 +410,8 @@
     .shadow_coeffs     (shadow_coeffs),
     .commit_toggle     (commit_toggle),
     .commit_ack_toggle (commit_ack_toggle),
+    .commit_ack_load   (commit_ack_load),
+    .core_in_reset     (core_in_reset),
     .line_start        (line_start),
     .core_enabled      (core_enabled),
     .lane_load         (lane_load),
