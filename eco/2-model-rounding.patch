--- a/model/ec_model_pkg.sv
+++ b/model/ec_model_pkg.sv
@@ -56,6 +56,17 @@
     return -3;
   endfunction
 
+  // value / 2^amount to the nearest integer, ties away from zero
+  function automatic int round_shift(input int value, input logic [3:0] amount);
+    int half;
+    if (amount == 4'd0)
+      return value;
+    half = 1 << (amount - 4'd1);
+    if (value < 0)
+      return -((half - value) >>> amount);
+    return (value + half) >>> amount;
+  endfunction
+
   function automatic logic [3:0] lead(input logic [15:0] value);
     for (int b = 15; b > 0; b--)
       if (value[b])
--- a/model/ec_model_tile.sv
+++ b/model/ec_model_tile.sv
@@ -308,7 +308,7 @@
       if (gradient_valid) begin
         for (int f = 0; f < 3; f++) begin
           for (int k = 0; k < TAPS; k++) begin
-            accumulator[f][k] <= 24'(saturate(int'(accumulator[f][k]) + (gradient[f][k] >>> shift[f][k]), 24));
+            accumulator[f][k] <= 24'(saturate(int'(accumulator[f][k]) + round_shift(gradient[f][k], shift[f][k]), 24));
             power[f][k]       <= 16'(int'(power[f][k]) + ((target[f][k] - int'(power[f][k])) >>> 4));
           end
         end
