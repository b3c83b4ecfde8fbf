--- a/rtl/top/ec_backup.sv
+++ b/rtl/top/ec_backup.sv
@@ -159,7 +159,9 @@
   assign word_index        = save_write ? beat_index : read_index;
   assign word_address      = base + {1'b0, word_index};
   assign host_write_enable = host_enable && host_write;
-  assign ram_enable        = clear_active || save_write || read_enable || host_enable;
+  // The SRAM stays idle in reset, when clk_sym runs at the clk_mac rate and
+  // the registers above are not yet cleared at the first such edge.
+  assign ram_enable        = !reset && (clear_active || save_write || read_enable || host_enable);
   assign ram_write         = clear_active || save_write || host_write_enable;
   assign ram_address       = clear_active               ? clear_address :
                              save_write || read_enable ? word_address  :
--- a/rtl/top/ec_startup.sv
+++ b/rtl/top/ec_startup.sv
@@ -5,6 +5,7 @@
   input  logic       aligned,
   input  logic [7:0] lane_clearing,
   output logic       reset,
+  output logic       sym_reset,
   output logic       clear_active,
   output logic [7:0] clear_address,
   output logic       init_done
@@ -13,13 +14,19 @@
   logic clear_busy;
 
   // top reset into clk_sym
+  // The divider's gates pass every clk_mac edge from the edge after
+  // divider_rst rises, before this register can take it. divider_rst
+  // itself therefore resets the clk_sym registers from that edge on, and
+  // the register holds them in reset up to the first clk_sym edge after
+  // divider_rst falls.
   always_ff @(posedge clk) begin
     reset <= divider_rst;
   end
+  assign sym_reset = reset || divider_rst;
 
   // backup clear, then wait for lanes and sync
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (sym_reset) begin
       clear_busy    <= 1'b1;
       clear_address <= '0;
       init_done     <= 1'b0;
@@ -37,6 +44,6 @@
   end
 
   // The SRAMs stay idle in reset, when clk_sym runs at the clk_mac rate.
-  assign clear_active = clear_busy && !reset;
+  assign clear_active = clear_busy && !sym_reset;
 
 endmodule
--- a/rtl/top/ec_top.sv
+++ b/rtl/top/ec_top.sv
@@ -41,6 +41,7 @@
   logic             aligned;
   logic             clk_sym;
   logic             reset;
+  (* keep *) logic  sym_reset;  // reset of the clk_sym registers, patched at its root
   logic             clear_active;
   logic [7:0]       clear_address;
   logic             init_done;
@@ -127,6 +128,7 @@
     .aligned       (aligned),
     .lane_clearing (lane_clearing),
     .reset         (reset),
+    .sym_reset     (sym_reset),
     .clear_active  (clear_active),
     .clear_address (clear_address),
     .init_done     (init_done)
@@ -135,7 +137,7 @@
   // west and east stages
   ec_west_stage u_west (
     .clk             (clk_sym),
-    .reset           (reset),
+    .reset           (sym_reset),
     .enable          (started),
     .west_rx_sample  (west_rx_sample),
     .west_tx_symbol  (west_tx_symbol),
@@ -147,7 +149,7 @@
 
   ec_east_stage u_east (
     .clk         (clk_sym),
-    .reset       (reset),
+    .reset       (sym_reset),
     .out_valid   (lane_out_valid),
     .out_sample  (lane_out_sample),
     .east_valid  (east_valid),
@@ -157,7 +159,7 @@
   // configuration
   ec_cfg_decoder u_decoder (
     .clk              (clk_sym),
-    .reset            (reset),
+    .reset            (sym_reset),
     .init_done        (init_done),
     .cfg_in_data      (cfg_in_data),
     .cfg_in_valid     (cfg_in_valid),
@@ -178,7 +180,7 @@
 
   ec_cfg_regs u_regs (
     .clk            (clk_sym),
-    .reset          (reset),
+    .reset          (sym_reset),
     .request        (request),
     .opcode         (opcode),
     .index          (index),
@@ -208,7 +210,7 @@
   // backup SRAMs, one per lane
   ec_backup u_backup0 (
     .clk            (clk_sym),
-    .reset          (reset),
+    .reset          (sym_reset),
     .clear_active   (clear_active),
     .clear_address  (clear_address),
     .rate           (backup_rate[0]),
@@ -234,7 +236,7 @@
 
   ec_backup u_backup1 (
     .clk            (clk_sym),
-    .reset          (reset),
+    .reset          (sym_reset),
     .clear_active   (clear_active),
     .clear_address  (clear_address),
     .rate           (backup_rate[1]),
@@ -260,7 +262,7 @@
 
   ec_backup u_backup2 (
     .clk            (clk_sym),
-    .reset          (reset),
+    .reset          (sym_reset),
     .clear_active   (clear_active),
     .clear_address  (clear_address),
     .rate           (backup_rate[2]),
@@ -286,7 +288,7 @@
 
   ec_backup u_backup3 (
     .clk            (clk_sym),
-    .reset          (reset),
+    .reset          (sym_reset),
     .clear_active   (clear_active),
     .clear_address  (clear_address),
     .rate           (backup_rate[3]),
@@ -312,7 +314,7 @@
 
   ec_backup u_backup4 (
     .clk            (clk_sym),
-    .reset          (reset),
+    .reset          (sym_reset),
     .clear_active   (clear_active),
     .clear_address  (clear_address),
     .rate           (backup_rate[4]),
@@ -338,7 +340,7 @@
 
   ec_backup u_backup5 (
     .clk            (clk_sym),
-    .reset          (reset),
+    .reset          (sym_reset),
     .clear_active   (clear_active),
     .clear_address  (clear_address),
     .rate           (backup_rate[5]),
@@ -364,7 +366,7 @@
 
   ec_backup u_backup6 (
     .clk            (clk_sym),
-    .reset          (reset),
+    .reset          (sym_reset),
     .clear_active   (clear_active),
     .clear_address  (clear_address),
     .rate           (backup_rate[6]),
@@ -390,7 +392,7 @@
 
   ec_backup u_backup7 (
     .clk            (clk_sym),
-    .reset          (reset),
+    .reset          (sym_reset),
     .clear_active   (clear_active),
     .clear_address  (clear_address),
     .rate           (backup_rate[7]),
