// ============================================================================
// ec_terms.sv : precomputed tap term registers
// ============================================================================

module ec_terms
  import ec_pkg::*;
(
  input  logic                                   clk,
  input  logic [TAPS-1:0][COEF_WIDTH-1:0]        coef_a,
  input  logic [TAPS-1:0][COEF_WIDTH-1:0]        coef_b,
  input  logic [TAPS-1:0][COEF_WIDTH-1:0]        coef_c,
  output logic [TAPS-1:0][3:0][TERM_L_WIDTH-1:0] terms_l,
  output logic [TAPS-1:0][TERM_X_WIDTH-1:0]      terms_x1,
  output logic [TAPS-1:0][TERM_X_WIDTH-1:0]      terms_x3
);

  // Terms are indexed by the Gray code of the symbol
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic signed [TERM_L_WIDTH-1:0] linear;
    logic signed [TERM_L_WIDTH-1:0] linear3;
    logic signed [TERM_L_WIDTH-1:0] square;
    logic signed [TERM_L_WIDTH-1:0] square9;
    logic signed [TERM_X_WIDTH-1:0] cross_one;
    logic signed [TERM_X_WIDTH-1:0] cross_three;

    assign linear  = TERM_L_WIDTH'(signed'(coef_a[tap]));
    assign linear3 = linear + (linear <<< 1);
    assign square  = TERM_L_WIDTH'(signed'(coef_b[tap]));
    assign square9 = square + (square <<< 3);
    assign cross_one   = TERM_X_WIDTH'(signed'(coef_c[tap]));
    assign cross_three  = cross_one + (cross_one <<< 1);

    always_ff @(posedge clk) begin
      terms_l[tap][2'b00] <= square9 - linear3;
      terms_l[tap][2'b01] <= square - linear;
      terms_l[tap][2'b11] <= square + linear;
      terms_l[tap][2'b10] <= square9 + linear3;
      terms_x1[tap]       <= cross_one;
      terms_x3[tap]       <= cross_three;
    end
  end

endmodule
