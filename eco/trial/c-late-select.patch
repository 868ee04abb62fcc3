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
@@ -161,6 +163,93 @@
                                   + RIGHT_WIDTH'(leading_one(powers[coef]));
   end
 
+  // The scaled gradient rounds to nearest with ties away from zero: the
+  // increment is the first bit shifted out, unless the product is negative
+  // and every bit below that one is clear. The U stage's adder and shifter
+  // leave no room for it, so it is formed here and travels with its
+  // product. Only a shift of 16 or more drops a bit of the product, that is
+  // a leading one of the power estimate at sh > step, and then the first
+  // bit out is product bit sh - step - 1. The shift register's sum is not
+  // waited for: the leading one is taken as a one-hot word, and moving it
+  // down by step + 1 places marks the first bit out directly. Every product
+  // is an odd multiple of the error, so the bits below it are tested on the
+  // error, and the first bit is taken from the three positive multiples
+  // ahead of the regressor select. A negated multiple has that bit inverted
+  // exactly when a bit below it is set. The product's sign is not waited
+  // for either: a product of a nonzero error has the error's sign, inverted
+  // when the multiple is negated, and a zero error marks no bit, so its
+  // increment is 0 whichever sign is taken. The increment is not used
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
+    logic [BITS-1:1]   leading;
+    logic [MARKS-1:0]  out_mark;
+    logic [2:0]        firsts;
+    logic              rest;
+    logic              error_sign;
+    logic [2:0]        kept;
+    logic [2:0]        negated;
+    logic              kept_bit;
+    logic              negated_bit;
+
+    // One-hot leading one of the power estimate. An estimate below 2 has
+    // none above bit 0, and bit 0 is never dropped.
+    for (genvar k = 1; k < BITS; k++) begin : g_leading
+      if (k == BITS - 1) begin : g_top
+        assign leading[k] = powers[coef][k];
+      end else begin : g_below_top
+        assign leading[k] = powers[coef][k] && !(|powers[coef][BITS-1:k+1]);
+      end
+    end
+
+    // Bit k marks product bit k as the first bit out; none is marked when
+    // no bit is dropped
+    assign out_mark     = leading[BITS-1:1] >> steps[coef / TAPS];
+
+    assign firsts[0]    = |(out_mark & wide_one);
+    assign firsts[1]    = |(out_mark & wide_three);
+    assign firsts[2]    = |(out_mark & wide_nine);
+    assign rest         = |(out_mark & wide_below);
+    // The regressor's magnitude and sign come late, from the symbol
+    // select, so the increment is formed for each magnitude and for either
+    // sign first, and they select it last. With the product's sign equal to
+    // the error's (not negated), a product of sign 0 rounds up on its first
+    // bit out and one of sign 1 only when a bit below is set too. Negated,
+    // the first bit out is the multiple's inverted when a bit below is set.
+    assign error_sign   = error_one[PRODUCT_WIDTH-1];
+    for (genvar m = 0; m < 3; m++) begin : g_candidate
+      assign kept[m]    = error_sign ? rest && firsts[m] : firsts[m];
+      assign negated[m] = error_sign ? firsts[m] ^ rest  : rest && !firsts[m];
+    end
+    assign kept_bit     = magnitude_index[coef][1] ? kept[2]
+                        : magnitude_index[coef][0] ? kept[1]
+                        : kept[0];
+    assign negated_bit  = magnitude_index[coef][1] ? negated[2]
+                        : magnitude_index[coef][0] ? negated[1]
+                        : negated[0];
+    assign increment_next[coef] = negative[coef] ? negated_bit : kept_bit;
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       gradient_valid <= 1'b0;
@@ -173,6 +262,7 @@
 
   always_ff @(posedge clk) begin
     products    <= product_next;
+    increments  <= increment_next;
     power_class <= magnitude_index;
   end
 
@@ -189,7 +279,7 @@
     logic [POWER_WIDTH-1:0]           power_next;
 
     assign scaled   = signed'({products[coef], MAX_STEP'(0)}) >>> right_shifts[coef];
-    assign sum      = SUM_WIDTH'(signed'(accumulators[coef])) + SUM_WIDTH'(scaled);
+    assign sum      = SUM_WIDTH'(signed'(accumulators[coef])) + SUM_WIDTH'(scaled) + SUM_WIDTH'(increments[coef]);
     assign overflow = !((&sum[SUM_WIDTH-1:ACC_WIDTH-1]) || !(|sum[SUM_WIDTH-1:ACC_WIDTH-1]));
     assign acc_next = overflow ? {sum[SUM_WIDTH-1], {(ACC_WIDTH - 1){!sum[SUM_WIDTH-1]}}}
                                : sum[ACC_WIDTH-1:0];
