--- a/rtl/ec_adapt.sv
+++ b/rtl/ec_adapt.sv
@@ -31,6 +31,7 @@
   localparam int DELTA_WIDTH = POWER_WIDTH + 2;
   localparam int MAX_STEP    = (1 << STEP_WIDTH) - 1;
   localparam int RIGHT_WIDTH = SHIFT_WIDTH + 1;
+  localparam int WIDE_WIDTH  = GRADIENT_WIDTH + 2;
 
   localparam logic [RIGHT_WIDTH-1:0] RIGHT_RESET = RIGHT_WIDTH'(MAX_STEP) + RIGHT_WIDTH'(SHIFT_RESET);
 
@@ -114,6 +115,8 @@
   logic [COEFFICIENTS-1:0][PRODUCT_WIDTH-1:0]  products;
   logic [COEFFICIENTS-1:0][RIGHT_WIDTH-1:0]    right_shifts;
   logic [COEFFICIENTS-1:0][1:0]                power_class;
+  logic [COEFFICIENTS-1:0]                     increment_next;
+  logic [COEFFICIENTS-1:0]                     increments;
 
   logic decision_three;
   logic decision_negative;
@@ -141,6 +144,24 @@
     assign negative[2*TAPS + tap]        = decision_negative ^ symbol_negative;
   end
 
+  // The scaled gradient rounds to nearest with ties away from zero. The
+  // increment is the first bit shifted out, except for a negative value
+  // whose lower bits are all clear. The value is widened so that the first
+  // bit shifted out exists for every shift up to 30.
+  function automatic logic round_increment(input logic [PRODUCT_WIDTH-1:0] product,
+                                           input logic [RIGHT_WIDTH-1:0]   shift);
+    logic [WIDE_WIDTH-1:0] value;
+    logic [WIDE_WIDTH-1:0] below;
+    logic                  half;
+    logic                  rest;
+
+    value = WIDE_WIDTH'(signed'({product, MAX_STEP'(0)}));
+    below = (WIDE_WIDTH'(1) << shift) - WIDE_WIDTH'(1);
+    half  = shift != '0 && value[shift - RIGHT_WIDTH'(1)];
+    rest  = |(value & (below >> 1));
+    return half && (!value[WIDE_WIDTH-1] || rest);
+  endfunction
+
   // The step and the normalization shift are folded into one right shift of
   // the product by MAX_STEP - step + sh. It is loaded at the G edge from the
   // step and power registers, so it uses the step of the G stage and the sh
@@ -159,6 +180,10 @@
     assign product_next[coef]     = negative[coef] ? minus : plus;
     assign right_shift_next[coef] = RIGHT_WIDTH'(MAX_STEP) - RIGHT_WIDTH'(steps[coef / TAPS])
                                   + RIGHT_WIDTH'(leading_one(powers[coef]));
+
+    // The U stage's adder and shifter leave no room for the increment, so it
+    // is formed here and travels with its product.
+    assign increment_next[coef]   = round_increment(product_next[coef], right_shift_next[coef]);
   end
 
   always_ff @(posedge clk) begin
@@ -173,6 +198,7 @@
 
   always_ff @(posedge clk) begin
     products    <= product_next;
+    increments  <= increment_next;
     power_class <= magnitude_index;
   end
 
@@ -189,7 +215,7 @@
     logic [POWER_WIDTH-1:0]           power_next;
 
     assign scaled   = signed'({products[coef], MAX_STEP'(0)}) >>> right_shifts[coef];
-    assign sum      = SUM_WIDTH'(signed'(accumulators[coef])) + SUM_WIDTH'(scaled);
+    assign sum      = SUM_WIDTH'(signed'(accumulators[coef])) + SUM_WIDTH'(scaled) + SUM_WIDTH'(increments[coef]);
     assign overflow = !((&sum[SUM_WIDTH-1:ACC_WIDTH-1]) || !(|sum[SUM_WIDTH-1:ACC_WIDTH-1]));
     assign acc_next = overflow ? {sum[SUM_WIDTH-1], {(ACC_WIDTH - 1){!sum[SUM_WIDTH-1]}}}
                                : sum[ACC_WIDTH-1:0];
