--- a/rtl/clock_controller.sv
+++ b/rtl/clock_controller.sv
@@ -21,9 +21,12 @@
   end
 
   // CAPTURE WINDOW
-  // Loaded with two while shifting, so the counter needs no reset.
+  // Loaded with two while shifting and cleared outside test mode, so the counter needs no reset and is known at
+  // test-mode entry.
   always_ff @(posedge pll_clk) begin
-    if (scan_en_sync) begin
+    if (!test_mode) begin
+      pulses_left <= 2'd0;
+    end else if (scan_en_sync) begin
       pulses_left <= 2'd2;
     end else if (pulses_left != 2'd0) begin
       pulses_left <= pulses_left - 2'd1;
