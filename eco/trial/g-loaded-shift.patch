--- a/rtl/ec_adapt.sv
+++ b/rtl/ec_adapt.sv
@@ -109,11 +109,14 @@
   logic [COEFFICIENTS-1:0]                     negative;
   logic [COEFFICIENTS-1:0][PRODUCT_WIDTH-1:0]  product_next;
   logic [COEFFICIENTS-1:0][RIGHT_WIDTH-1:0]    right_shift_next;
+  logic [COEFFICIENTS-1:0][RIGHT_WIDTH-1:0]    right_shift_load;
+  logic [COEFFICIENTS-1:0]                     increment_next;
 
   logic                                        gradient_valid;
   logic [COEFFICIENTS-1:0][PRODUCT_WIDTH-1:0]  products;
   logic [COEFFICIENTS-1:0][RIGHT_WIDTH-1:0]    right_shifts;
   logic [COEFFICIENTS-1:0][1:0]                power_class;
+  logic [COEFFICIENTS-1:0]                     increments;
 
   logic decision_three;
   logic decision_negative;
@@ -159,21 +162,74 @@
     assign product_next[coef]     = negative[coef] ? minus : plus;
     assign right_shift_next[coef] = RIGHT_WIDTH'(MAX_STEP) - RIGHT_WIDTH'(steps[coef / TAPS])
                                   + RIGHT_WIDTH'(leading_one(powers[coef]));
+    assign right_shift_load[coef] = reset ? RIGHT_RESET : right_shift_next[coef];
+  end
+
+  // The scaled gradient rounds to nearest with ties away from zero: the
+  // increment is the first bit shifted out, unless the product is negative
+  // and every bit below that one is clear. The U stage's adder and shifter
+  // leave no room for it, so it is formed here and travels with its
+  // product. Only a shift of 16 or more drops a bit of the product, and
+  // then the first bit out is product bit shift - 16. Every product is an
+  // odd multiple of the error, so the bits below it are tested on the
+  // error, and the first bit is taken from the three positive multiples
+  // ahead of the regressor select. A negated multiple has that bit inverted
+  // exactly when a bit below it is set, and the product's sign bit tells
+  // whether it was negated. The shift is read as the register loads it,
+  // reset included, because the increment is not used until an update is
+  // valid.
+  localparam int INDEX_WIDTH = RIGHT_WIDTH - 1;
+  localparam int BITS        = 1 << INDEX_WIDTH;
+
+  logic [BITS-1:0] wide_one;
+  logic [BITS-1:0] wide_three;
+  logic [BITS-1:0] wide_nine;
+
+  assign wide_one   = BITS'(error_one);
+  assign wide_three = BITS'(error_three);
+  assign wide_nine  = BITS'(error_nine);
+
+  for (genvar coef = 0; coef < COEFFICIENTS; coef++) begin : g_increment
+    logic                   dropping;
+    logic [INDEX_WIDTH-1:0] index;
+    logic [BITS-1:0]        below;
+    logic [2:0]             firsts;
+    logic                   rest;
+    logic                   first;
+    logic                   product_sign;
+    logic                   negated;
+
+    assign dropping     = right_shift_load[coef][RIGHT_WIDTH-1];
+    assign index        = right_shift_load[coef][INDEX_WIDTH-1:0];
+    assign below        = (BITS'(1) << index) - BITS'(1);
+
+    assign firsts[0]    = wide_one[index];
+    assign firsts[1]    = wide_three[index];
+    assign firsts[2]    = wide_nine[index];
+    assign rest         = |(wide_one & below);
+
+    assign product_sign = product_next[coef][PRODUCT_WIDTH-1];
+    assign negated      = product_sign ^ error_one[PRODUCT_WIDTH-1];
+    assign first        = (magnitude_index[coef][1] ? firsts[2]
+                        : magnitude_index[coef][0] ? firsts[1]
+                        : firsts[0]) ^ (negated && rest);
+
+    assign increment_next[coef] = dropping && first && (!product_sign || rest);
   end
 
   always_ff @(posedge clk) begin
     if (reset) begin
       gradient_valid <= 1'b0;
-      right_shifts   <= {COEFFICIENTS{RIGHT_RESET}};
     end else begin
       gradient_valid <= error_valid;
-      right_shifts   <= right_shift_next;
     end
   end
 
   always_ff @(posedge clk) begin
-    products    <= product_next;
-    power_class <= magnitude_index;
+    right_shifts <= right_shift_load;
+    products     <= product_next;
+    increments   <= increment_next;
+    power_class  <= magnitude_index;
   end
 
   // --------------------------------------------------------------------------
@@ -189,7 +245,7 @@
     logic [POWER_WIDTH-1:0]           power_next;
 
     assign scaled   = signed'({products[coef], MAX_STEP'(0)}) >>> right_shifts[coef];
-    assign sum      = SUM_WIDTH'(signed'(accumulators[coef])) + SUM_WIDTH'(scaled);
+    assign sum      = SUM_WIDTH'(signed'(accumulators[coef])) + SUM_WIDTH'(scaled) + SUM_WIDTH'(increments[coef]);
     assign overflow = !((&sum[SUM_WIDTH-1:ACC_WIDTH-1]) || !(|sum[SUM_WIDTH-1:ACC_WIDTH-1]));
     assign acc_next = overflow ? {sum[SUM_WIDTH-1], {(ACC_WIDTH - 1){!sum[SUM_WIDTH-1]}}}
                                : sum[ACC_WIDTH-1:0];
