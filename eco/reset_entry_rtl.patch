--- a/rtl/top/ec_clock_pipe.sv
+++ b/rtl/top/ec_clock_pipe.sv
@@ -6,6 +6,7 @@
   output logic lane_rst_n,
   output logic lane_sync,
   output logic divider_rst,
+  output logic reset_early,
   output logic divider_sync,
   output logic aligned
 );
@@ -41,6 +42,7 @@
   assign lane_rst_n   = reset_stage3;
   assign lane_sync    = sync_stage3;
   assign divider_rst  = !reset_stage4;
+  assign reset_early  = !reset_stage1;
   assign divider_sync = sync_stage4;
 
   // We wait 64 clk_mac cycles (16 clk_sym cycles) after the first pulse
--- a/rtl/top/ec_startup.sv
+++ b/rtl/top/ec_startup.sv
@@ -2,21 +2,33 @@
 module ec_startup (
   input  logic       clk,
   input  logic       divider_rst,
+  input  logic       reset_early,
   input  logic       aligned,
   input  logic [7:0] lane_clearing,
   output logic       reset,
+  output logic       divider_reset,
   output logic       clear_active,
   output logic [7:0] clear_address,
   output logic       init_done
 );
 
   logic clear_busy;
+  logic reset_held;
 
   // top reset into clk_sym
+  // In reset the divider's gate passes every clk_mac edge, and the reset
+  // tree of the clk_sym registers is too slow for that. So we take the
+  // reset three clk_mac cycles early, on the last clk_sym edge at or before
+  // the lanes' dividers enter reset, let the registers take it on the next
+  // one, and only then put our own divider into reset. Release is as
+  // before, since divider_rst holds the reset until the dividers leave it.
   always_ff @(posedge clk) begin
-    reset <= divider_rst;
+    reset      <= divider_rst || reset_early;
+    reset_held <= reset;
   end
 
+  assign divider_reset = divider_rst && reset && reset_held;
+
   // backup clear, then wait for lanes and sync
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/rtl/top/ec_top.sv
+++ b/rtl/top/ec_top.sv
@@ -37,6 +37,8 @@
   logic             lane_rst_n;
   logic             lane_sync;
   logic             divider_rst;
+  logic             reset_early;
+  logic             divider_reset;
   logic             divider_sync;
   logic             aligned;
   logic             clk_sym;
@@ -106,13 +108,14 @@
     .lane_rst_n   (lane_rst_n),
     .lane_sync    (lane_sync),
     .divider_rst  (divider_rst),
+    .reset_early  (reset_early),
     .divider_sync (divider_sync),
     .aligned      (aligned)
   );
 
   ec_divider u_clocks (
     .clk_mac   (clk_mac),
-    .rst       (divider_rst),
+    .rst       (divider_reset),
     .sync      (divider_sync),
     .test_mode (test_mode),
     .clk_upd   (),
@@ -124,9 +127,11 @@
   ec_startup u_startup (
     .clk           (clk_sym),
     .divider_rst   (divider_rst),
+    .reset_early   (reset_early),
     .aligned       (aligned),
     .lane_clearing (lane_clearing),
     .reset         (reset),
+    .divider_reset (divider_reset),
     .clear_active  (clear_active),
     .clear_address (clear_address),
     .init_done     (init_done)
