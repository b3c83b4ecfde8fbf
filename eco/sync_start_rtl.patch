--- a/rtl/top/ec_clock_pipe.sv
+++ b/rtl/top/ec_clock_pipe.sv
@@ -31,8 +31,14 @@
   end
 
   // north capture and sync pipeline
+  // A pulse sampled at edge R or R + 1, R being the first edge that samples
+  // rst_n high, reaches stage 4 while the dividers and pulse_seen are still
+  // in reset. Stage 4 then feeds it back into the capture stage, so that it
+  // comes round again four clk_mac cycles later, on the same grid, and every
+  // divider and pulse_seen take it on one edge. A pulse sampled before R
+  // reaches stage 4 before reset_stage2 rises and is dropped.
   always_ff @(posedge clk_mac) begin
-    sync_capture <= sync_pulse;
+    sync_capture <= sync_pulse || (sync_stage4 && reset_stage2 && !reset_stage4);
     sync_stage2  <= sync_capture;
     sync_stage3  <= sync_stage2;
     sync_stage4  <= sync_stage3;
