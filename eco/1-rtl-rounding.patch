--- a/rtl/ec_adapt.sv
+++ b/rtl/ec_adapt.sv
@@ -109,11 +109,13 @@
   logic [COEFFICIENTS-1:0]                     negative;
   logic [COEFFICIENTS-1:0][PRODUCT_WIDTH-1:0]  product_next;
   logic [COEFFICIENTS-1:0][RIGHT_WIDTH-1:0]    right_shift_next;
+  logic [COEFFICIENTS-1:0]                     increment_next;
 
   logic                                        gradient_valid;
   logic [COEFFICIENTS-1:0][PRODUCT_WIDTH-1:0]  products;
   logic [COEFFICIENTS-1:0][RIGHT_WIDTH-1:0]    right_shifts;
   logic [COEFFICIENTS-1:0][1:0]                power_class;
+  logic [COEFFICIENTS-1:0]                     increments;
 
   logic decision_three;
   logic decision_negative;
@@ -161,6 +163,69 @@
                                   + RIGHT_WIDTH'(leading_one(powers[coef]));
   end
 
+  // The scaled gradient rounds to nearest with ties away from zero: the
+  // increment is the first bit shifted out, unless the product is negative
+  // and every bit below that one is clear. The U stage's adder and shifter
+  // leave no room for it, so it is formed here and travels with its
+  // product. A bit of the product is shifted out only where sh > step, and
+  // the first one out is then product bit sh - step - 1. Every product is
+  // an odd multiple of the error, so it has the error's trailing zeros, and
+  // the first bit is taken from the three positive multiples ahead of the
+  // regressor select. A negated multiple has that bit inverted exactly when
+  // a bit below it is set, and the product's sign bit tells whether it was
+  // negated. The shift is formed here from the power estimate, because the
+  // shift register's own input settles late.
+  localparam int INDEX_WIDTH = SHIFT_WIDTH;
+  localparam int BITS        = 1 << INDEX_WIDTH;
+
+  logic [BITS-1:0]        wide_one;
+  logic [BITS-1:0]        wide_three;
+  logic [BITS-1:0]        wide_nine;
+  logic [INDEX_WIDTH-1:0] error_zeros;
+
+  assign wide_one   = BITS'(error_one);
+  assign wide_three = BITS'(error_three);
+  assign wide_nine  = BITS'(error_nine);
+
+  // Trailing zeros of the error, all ones for an error of zero
+  always_comb begin
+    error_zeros = '1;
+    for (int bit_index = PRODUCT_WIDTH - 1; bit_index >= 0; bit_index--) begin
+      if (error_one[bit_index]) begin
+        error_zeros = INDEX_WIDTH'(bit_index);
+      end
+    end
+  end
+
+  for (genvar coef = 0; coef < COEFFICIENTS; coef++) begin : g_increment
+    logic [INDEX_WIDTH:0]   excess;
+    logic                   dropping;
+    logic [INDEX_WIDTH-1:0] index;
+    logic [2:0]             firsts;
+    logic                   rest;
+    logic                   first;
+    logic                   product_sign;
+    logic                   negated;
+
+    assign excess       = (INDEX_WIDTH + 1)'(leading_one(powers[coef])) - (INDEX_WIDTH + 1)'(steps[coef / TAPS])
+                        - (INDEX_WIDTH + 1)'(1);
+    assign dropping     = !excess[INDEX_WIDTH];
+    assign index        = excess[INDEX_WIDTH-1:0];
+
+    assign firsts[0]    = wide_one[index];
+    assign firsts[1]    = wide_three[index];
+    assign firsts[2]    = wide_nine[index];
+    assign rest         = error_zeros < index;
+
+    assign product_sign = product_next[coef][PRODUCT_WIDTH-1];
+    assign negated      = product_sign ^ error_one[PRODUCT_WIDTH-1];
+    assign first        = (magnitude_index[coef][1] ? firsts[2]
+                        : magnitude_index[coef][0] ? firsts[1]
+                        : firsts[0]) ^ (negated && rest);
+
+    assign increment_next[coef] = dropping && first && (!product_sign || rest);
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       gradient_valid <= 1'b0;
@@ -173,6 +238,7 @@
 
   always_ff @(posedge clk) begin
     products    <= product_next;
+    increments  <= increment_next;
     power_class <= magnitude_index;
   end
 
@@ -189,7 +255,7 @@
     logic [POWER_WIDTH-1:0]           power_next;
 
     assign scaled   = signed'({products[coef], MAX_STEP'(0)}) >>> right_shifts[coef];
-    assign sum      = SUM_WIDTH'(signed'(accumulators[coef])) + SUM_WIDTH'(scaled);
+    assign sum      = SUM_WIDTH'(signed'(accumulators[coef])) + SUM_WIDTH'(scaled) + SUM_WIDTH'(increments[coef]);
     assign overflow = !((&sum[SUM_WIDTH-1:ACC_WIDTH-1]) || !(|sum[SUM_WIDTH-1:ACC_WIDTH-1]));
     assign acc_next = overflow ? {sum[SUM_WIDTH-1], {(ACC_WIDTH - 1){!sum[SUM_WIDTH-1]}}}
                                : sum[ACC_WIDTH-1:0];
