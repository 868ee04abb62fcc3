--- a/rtl/ec_adapt.sv
+++ b/rtl/ec_adapt.sv
@@ -31,6 +31,7 @@
   localparam int DELTA_WIDTH = POWER_WIDTH + 2;
   localparam int MAX_STEP    = (1 << STEP_WIDTH) - 1;
   localparam int RIGHT_WIDTH = SHIFT_WIDTH + 1;
+  localparam int WIDE_WIDTH  = GRADIENT_WIDTH + 2;
 
   localparam logic [RIGHT_WIDTH-1:0] RIGHT_RESET = RIGHT_WIDTH'(MAX_STEP) + RIGHT_WIDTH'(SHIFT_RESET);
 
@@ -179,8 +180,27 @@
   // --------------------------------------------------------------------------
   // U stage: accumulators and power estimates
   // --------------------------------------------------------------------------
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
   for (genvar coef = 0; coef < COEFFICIENTS; coef++) begin : g_update
     logic signed [GRADIENT_WIDTH-1:0] scaled;
+    logic                             increment;
     logic signed [SUM_WIDTH-1:0]      sum;
     logic                             overflow;
     logic [ACC_WIDTH-1:0]             acc_next;
@@ -189,7 +209,8 @@
     logic [POWER_WIDTH-1:0]           power_next;
 
     assign scaled   = signed'({products[coef], MAX_STEP'(0)}) >>> right_shifts[coef];
-    assign sum      = SUM_WIDTH'(signed'(accumulators[coef])) + SUM_WIDTH'(scaled);
+    assign increment = round_increment(products[coef], right_shifts[coef]);
+    assign sum      = SUM_WIDTH'(signed'(accumulators[coef])) + SUM_WIDTH'(scaled) + SUM_WIDTH'(increment);
     assign overflow = !((&sum[SUM_WIDTH-1:ACC_WIDTH-1]) || !(|sum[SUM_WIDTH-1:ACC_WIDTH-1]));
     assign acc_next = overflow ? {sum[SUM_WIDTH-1], {(ACC_WIDTH - 1){!sum[SUM_WIDTH-1]}}}
                                : sum[ACC_WIDTH-1:0];
