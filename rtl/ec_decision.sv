// ============================================================================
// ec_decision.sv : three-stage decision pipeline for 25 phases
// ============================================================================

module ec_decision
  import ec_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     filled,
  input  logic [6:0]               level,
  input  logic [PHASES-1:0][7:0]   rx_sample,
  input  logic [PHASES-1:0][15:0]  linear_sum,
  input  logic [PHASES-1:0][15:0]  cross_sum,
  output logic [PHASES-1:0][16:0]  stage2_y,
  output logic [PHASES-1:0][1:0]   stage2_tentative,
  output logic [PHASES-1:0][7:0]   out_sample,
  output logic [PHASES-1:0][1:0]   out_decision,
  output logic                     out_valid
);

  // y_t and y are kept in 17 bits, because |16 r - P| <= 34,815 and
  // |y| <= 59,391.
  logic [PHASES-1:0][7:0]  rx_word;
  logic [PHASES-1:0][16:0] stage1_y;
  logic [PHASES-1:0][1:0]  stage1_tentative;
  logic [PHASES-1:0][15:0] stage1_cross;
  logic                    load_valid;

  // Input register
  always_ff @(posedge clk) begin
    rx_word <= rx_sample;
  end

  for (genvar p = 0; p < PHASES; p++) begin : g_phase

    // ------------------------------------------------------------------------
    // Stage 1 : y_t = 16 r - P and tentative slice
    // ------------------------------------------------------------------------
    logic signed [9:0]  sample_low;
    logic signed [9:0]  sample_high;
    logic signed [16:0] partial_sum;
    logic signed [16:0] tentative_y;
    logic signed [16:0] scaled_low;
    logic signed [16:0] scaled_high;
    logic [1:0]         tentative_gray;

    // y_t < 32 L is tested as 16 (r - 2L) < P, so that the compares run
    // beside the subtract rather than after it.
    assign sample_low  = {{2{rx_word[p][7]}}, rx_word[p]} - {2'b00, level, 1'b0};
    assign sample_high = {{2{rx_word[p][7]}}, rx_word[p]} + {2'b00, level, 1'b0};
    assign partial_sum = {linear_sum[p][15], linear_sum[p]};

    assign tentative_y = {{5{rx_word[p][7]}}, rx_word[p], 4'b0000} - partial_sum;
    assign scaled_low  = {{3{sample_low[9]}}, sample_low, 4'b0000};
    assign scaled_high = {{3{sample_high[9]}}, sample_high, 4'b0000};

    assign tentative_gray[POSITIVE_BIT] = !tentative_y[16];
    assign tentative_gray[SMALL_BIT]    = scaled_low < partial_sum && scaled_high >= partial_sum;

    always_ff @(posedge clk) begin
      stage1_y[p]         <= tentative_y;
      stage1_tentative[p] <= tentative_gray;
      stage1_cross[p]     <= cross_sum[p];
    end

    // ------------------------------------------------------------------------
    // Stage 2 : y = y_t - ((level(d_t) Q + 2) >>> 2)
    // ------------------------------------------------------------------------
    logic               negative;
    logic               three;
    logic signed [18:0] cross_once;
    logic signed [18:0] cross_twice;
    logic signed [18:0] invert;
    logic signed [16:0] product_y;

    assign negative = !stage1_tentative[p][POSITIVE_BIT];
    assign three    = !stage1_tentative[p][SMALL_BIT];

    // The rounded product is subtracted as (4 y_t - z + 1) >>> 2. For a
    // positive level both addends are inverted, and their two +1 carries
    // ride in the low bits of 4 y_t.
    assign cross_once  = {{3{stage1_cross[p][15]}}, stage1_cross[p]};
    assign cross_twice = three ? {{2{stage1_cross[p][15]}}, stage1_cross[p], 1'b0} : 19'sd0;
    assign invert      = {19{!negative}};
    assign product_y   = 17'(({stage1_y[p], !negative, 1'b1} + (cross_once ^ invert) + (cross_twice ^ invert)) >> 2);

    always_ff @(posedge clk) begin
      stage2_y[p]         <= product_y;
      stage2_tentative[p] <= stage1_tentative[p];
    end

    // ------------------------------------------------------------------------
    // Stage 3 : final slice and cleaned sample
    // ------------------------------------------------------------------------
    logic signed [12:0] coarse;
    logic signed [12:0] level_wide;
    logic [1:0]         final_gray;
    logic signed [12:0] rounded;
    logic               overflow;
    logic [7:0]         saturated;

    // y >= 32 L holds exactly when floor(y / 32) >= L.
    assign coarse     = {stage2_y[p][16], stage2_y[p][16:5]};
    assign level_wide = {6'b000000, level};

    assign final_gray[POSITIVE_BIT] = !stage2_y[p][16];
    assign final_gray[SMALL_BIT]    = coarse < level_wide && coarse >= -level_wide;

    assign rounded   = 13'((stage2_y[p] + 17'd8) >> 4);
    assign overflow  = rounded[12:7] != {6{rounded[7]}};
    assign saturated = overflow ? {rounded[12], {7{!rounded[12]}}} : rounded[7:0];

    always_ff @(posedge clk) begin
      out_sample[p]   <= load_valid ? saturated : 8'd0;
      out_decision[p] <= load_valid ? final_gray : 2'd0;
    end

  end

  // Output valid
  assign load_valid = filled && !reset;

  always_ff @(posedge clk) begin
    out_valid <= load_valid;
  end

endmodule
