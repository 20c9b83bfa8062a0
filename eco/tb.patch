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
@@ -406,7 +406,7 @@
 
   // Memory test. MBIST_CYCLES counts the clk edges from the effect edge of
   // a START to the edge on which BUSY falls.
-  localparam int MBIST_CYCLES = 20485;
+  localparam int MBIST_CYCLES = 108549;
 
   bit         mbist_busy         = 1'b0;
   bit         mbist_done         = 1'b0;
@@ -3448,7 +3448,7 @@
       "golden":    begin watchdog_cycles = 34000;  test_golden();         end
       "bypass":    begin watchdog_cycles = 20000;  test_mode = 1'b1; test_bypass(); end
       "reset_sweep": begin watchdog_cycles = 320000; test_reset_sweep(); end
-      "mbist":     begin watchdog_cycles = 120000; test_mbist();          end
+      "mbist":     begin watchdog_cycles = 480000; test_mbist();          end
       default:     bench_fault({"unknown test ", test_name});
     endcase
     finish_run();
