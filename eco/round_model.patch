--- a/model/ec_model.sv
+++ b/model/ec_model.sv
@@ -188,7 +188,8 @@
     function new(int coefs = 12);
       coefs_per_cycle = coefs;
       row_taps        = coefs / 4;
-      id_value        = 32'hEC00_0000 + coefs;
+      // revision 0x01 in bits 15:8
+      id_value        = 32'hEC00_0100 + coefs;
       block_reset();
     endfunction
 
@@ -418,7 +419,8 @@
             acc += coef[lane][source][tap] * level(symbol_at(lane, source, base + phase - tap));
           end
         end
-        estimate   = acc >>> 10;
+        // rounds half up
+        estimate   = (acc + 512) >>> 10;
         difference = int'(signed'(rx[10 * phase +: 10])) - estimate;
         out        = sat(difference, 12);
         if (out != difference) output_saturations++;
