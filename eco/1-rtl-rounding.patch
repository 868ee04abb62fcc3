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
@@ -161,6 +163,80 @@
                                   + RIGHT_WIDTH'(leading_one(powers[coef]));
   end
 
+  // The scaled gradient rounds to nearest with ties away from zero: the
+  // increment is the first bit shifted out, unless the product is negative
+  // and every bit below that one is clear. The U stage's adder and shifter
+  // leave no room for it, so it is formed here and travels with its
+  // product. Only a shift of 16 or more drops a bit of the product, that is
+  // a leading one of the power estimate at sh > step, and then the first
+  // bit out is product bit sh - step - 1. The shift register's sum is not
+  // waited for: the position sh - step - 1 is formed from the leading one
+  // and the step alone and decoded to a one-hot mark of the first bit out,
+  // which costs less area than moving a one-hot leading one by the step
+  // for every coefficient. Every product
+  // is an odd multiple of the error, so the bits below it are tested on the
+  // error, and the first bit is taken from the three positive multiples
+  // ahead of the regressor select. A negated multiple has that bit inverted
+  // exactly when a bit below it is set. Whether the multiple was negated is
+  // the product's sign against the error's, and the product's sign, which
+  // comes last, selects between the two results. The increment is not used
+  // until an update is valid, so reset does not enter it.
+  localparam int BITS  = POWER_WIDTH;
+  localparam int MARKS = BITS - 1;
+
+  logic [MARKS-1:0] wide_one;
+  logic [MARKS-1:0] wide_three;
+  logic [MARKS-1:0] wide_nine;
+  logic [MARKS-1:0] wide_below;
+
+  assign wide_one   = MARKS'(error_one);
+  assign wide_three = MARKS'(error_three);
+  assign wide_nine  = MARKS'(error_nine);
+
+  // Bit k is set when a bit of the error below bit k is set
+  for (genvar k = 0; k < MARKS; k++) begin : g_below
+    if (k == 0) begin : g_none
+      assign wide_below[k] = 1'b0;
+    end else begin : g_some
+      assign wide_below[k] = |wide_one[k-1:0];
+    end
+  end
+
+  for (genvar coef = 0; coef < COEFFICIENTS; coef++) begin : g_increment
+    logic [SHIFT_WIDTH:0] gap;
+    logic [MARKS-1:0]  out_mark;
+    logic [2:0]        firsts;
+    logic              first_bit;
+    logic              rest;
+    logic              error_sign;
+    logic              product_sign;
+
+    // Bit k of the mark is set when product bit k is the first bit out;
+    // none is set unless sh > step. An estimate below 2 has its leading one
+    // at bit 0, which drops nothing.
+    assign gap          = (SHIFT_WIDTH + 1)'(leading_one(powers[coef]))
+                        - (SHIFT_WIDTH + 1)'(steps[coef / TAPS]) - (SHIFT_WIDTH + 1)'(1);
+    assign out_mark     = gap[SHIFT_WIDTH] ? '0 : MARKS'(1) << gap[SHIFT_WIDTH-1:0];
+
+    assign firsts[0]    = |(out_mark & wide_one);
+    assign firsts[1]    = |(out_mark & wide_three);
+    assign firsts[2]    = |(out_mark & wide_nine);
+    assign rest         = |(out_mark & wide_below);
+    assign first_bit    = magnitude_index[coef][1] ? firsts[2]
+                        : magnitude_index[coef][0] ? firsts[1]
+                        : firsts[0];
+
+    // A product of sign 0 rounds up on its first bit out, which is the
+    // multiple's inverted when the error is negative and a bit below is
+    // set. A product of sign 1 rounds up only when a bit below is set too,
+    // and its first bit out is then the multiple's inverted when the error
+    // is positive.
+    assign error_sign   = error_one[PRODUCT_WIDTH-1];
+    assign product_sign = product_next[coef][PRODUCT_WIDTH-1];
+    assign increment_next[coef] = product_sign ? rest && (first_bit == error_sign)
+                                               : first_bit ^ (error_sign && rest);
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       gradient_valid <= 1'b0;
@@ -173,6 +249,7 @@
 
   always_ff @(posedge clk) begin
     products    <= product_next;
+    increments  <= increment_next;
     power_class <= magnitude_index;
   end
 
@@ -189,7 +266,7 @@
     logic [POWER_WIDTH-1:0]           power_next;
 
     assign scaled   = signed'({products[coef], MAX_STEP'(0)}) >>> right_shifts[coef];
-    assign sum      = SUM_WIDTH'(signed'(accumulators[coef])) + SUM_WIDTH'(scaled);
+    assign sum      = SUM_WIDTH'(signed'(accumulators[coef])) + SUM_WIDTH'(scaled) + SUM_WIDTH'(increments[coef]);
     assign overflow = !((&sum[SUM_WIDTH-1:ACC_WIDTH-1]) || !(|sum[SUM_WIDTH-1:ACC_WIDTH-1]));
     assign acc_next = overflow ? {sum[SUM_WIDTH-1], {(ACC_WIDTH - 1){!sum[SUM_WIDTH-1]}}}
                                : sum[ACC_WIDTH-1:0];
