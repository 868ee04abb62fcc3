// ============================================================================
// ec_pkg.sv : tile sizes, number formats and symbol helpers
// ============================================================================

package ec_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int TAPS           = 3;
  localparam int PHASES         = 25;
  localparam int ENTRIES        = 32;
  localparam int SYMBOL_WIDTH   = 2;
  localparam int WORD_WIDTH     = PHASES * SYMBOL_WIDTH;
  localparam int POINTER_WIDTH  = 5;
  localparam int PHASE_WIDTH    = 5;
  localparam int WORDS_WIDTH    = 6;
  localparam int OFFSET_WIDTH   = 5;
  localparam int TILE_WIDTH     = 4;

  localparam int CARRY_SYMBOLS  = TAPS - 1;
  localparam int SPAN_SYMBOLS   = 2 * PHASES + CARRY_SYMBOLS;
  localparam int WINDOW_SYMBOLS = PHASES - 1 + TAPS;

  // --------------------------------------------------------------------------
  // Number formats
  // --------------------------------------------------------------------------
  localparam int COEF_WIDTH     = 12;
  localparam int ACC_WIDTH      = 24;
  localparam int POWER_WIDTH    = 16;
  localparam int SHIFT_WIDTH    = 4;
  localparam int STEP_WIDTH     = 4;
  localparam int ERROR_WIDTH    = 10;
  localparam int PSUM_WIDTH     = 16;
  localparam int TERM_L_WIDTH   = 16;
  localparam int TERM_X_WIDTH   = 14;

  localparam int FAMILIES       = 3;
  localparam int COEFFICIENTS   = FAMILIES * TAPS;

  // Product of the error and a regressor of magnitude 9 or less
  localparam int PRODUCT_WIDTH  = ERROR_WIDTH + 4;
  localparam int GRADIENT_WIDTH = PRODUCT_WIDTH + (1 << STEP_WIDTH) - 1;

  // --------------------------------------------------------------------------
  // Widths of the local sums, with the incoming partial sum added
  // --------------------------------------------------------------------------
  function automatic int bits_for(input int count);
    int bits;
    bits = 0;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic int max_of(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  localparam int SUM_L_WIDTH = max_of(TERM_L_WIDTH + bits_for(TAPS), PSUM_WIDTH) + 1;
  localparam int SUM_X_WIDTH = max_of(TERM_X_WIDTH + bits_for(TAPS), PSUM_WIDTH) + 1;

  // --------------------------------------------------------------------------
  // Reset values
  // --------------------------------------------------------------------------
  localparam logic [WORDS_WIDTH-1:0] DELAY_WORDS_RESET = 6'd32;
  localparam logic [POWER_WIDTH-1:0] POWER_RESET       = 16'd256;
  localparam logic [SHIFT_WIDTH-1:0] SHIFT_RESET       = 4'd8;
  localparam logic [4:0]             HOLDOFF_CYCLES    = 5'd20;

  // --------------------------------------------------------------------------
  // Gray-coded PAM4 symbols: 00 = -3, 01 = -1, 11 = +1, 10 = +3
  // --------------------------------------------------------------------------
  // Bit 1 is clear for a negative level and bit 0 for a magnitude of 3
  localparam int POSITIVE_BIT = 1;
  localparam int SMALL_BIT    = 0;

  // Index of the most significant one, 0 for a zero value
  function automatic logic [SHIFT_WIDTH-1:0] leading_one(input logic [POWER_WIDTH-1:0] value);
    logic [SHIFT_WIDTH-1:0] position;
    position = '0;
    for (int bit_index = 0; bit_index < POWER_WIDTH; bit_index++) begin
      if (value[bit_index]) begin
        position = SHIFT_WIDTH'(bit_index);
      end
    end
    return position;
  endfunction

endpackage
