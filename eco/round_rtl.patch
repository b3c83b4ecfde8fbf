--- a/rtl/lane/ec_output.sv
+++ b/rtl/lane/ec_output.sv
@@ -45,11 +45,14 @@
     end
   end
 
-  // rx - (acc >>> 10), saturated to 12 bits
+  // rx - ((acc + 2^9) >>> 10), saturated to 12 bits. Bit 9 of the
+  // accumulator rounds the estimate half up, so the cancelled samples
+  // carry no constant offset of half an LSB.
   always_comb begin
     for (int phase = 0; phase < 3; phase++) begin
       difference[phase * 20 +: 20] = 20'($signed(rx_result[phase * 10 +: 10])) -
-                                     20'($signed(acc[phase * 29 + 10 +: 19]));
+                                     20'($signed(acc[phase * 29 + 10 +: 19])) -
+                                     20'(acc[phase * 29 + 9]);
       error_negative[phase] = difference[phase * 20 + 19];
     end
   end
--- a/rtl/top/ec_cfg_regs.sv
+++ b/rtl/top/ec_cfg_regs.sv
@@ -56,8 +56,10 @@
   localparam logic [1:0]  CODE_MALFORMED  = 2'd2;
   localparam logic [7:0]  STEP_RESET      = 8'h10;
 
-  // 0xEC000000 plus the lanes' coefficients per cycle
-  localparam logic [31:0] BLOCK_ID        = 32'hEC00_0000 | 32'(COEFS_PER_CYCLE);
+  // 0xEC000000, the revision in bits 15:8 and the lanes' coefficients
+  // per cycle
+  localparam logic [7:0]  REVISION        = 8'h01;
+  localparam logic [31:0] BLOCK_ID        = 32'hEC00_0000 | {16'd0, REVISION, 8'd0} | 32'(COEFS_PER_CYCLE);
 
   logic [2:0]       lane;
   logic             port;
