// ============================================================================
// ec_model_pkg.sv : arithmetic of the reference model
// ============================================================================

package ec_model_pkg;

  // ==========================================================================
  // Symbols
  // ==========================================================================

  function automatic int level(input logic [1:0] code);
    case (code)
      2'b00:   return -3;
      2'b01:   return -1;
      2'b11:   return 1;
      default: return 3;
    endcase
  endfunction

  function automatic logic [1:0] gray(input int value);
    if (value < -1)
      return 2'b00;
    else if (value < 0)
      return 2'b01;
    else if (value < 2)
      return 2'b11;
    else
      return 2'b10;
  endfunction

  // ==========================================================================
  // Operators
  // ==========================================================================

  function automatic int saturate(input int value, input int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low  = -(1 << (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int slice(input int value, input logic [6:0] slicer_level);
    int threshold;
    threshold = 32 * int'(slicer_level);
    if (value >= threshold)
      return 3;
    if (value >= 0)
      return 1;
    if (value >= -threshold)
      return -1;
    return -3;
  endfunction

  function automatic logic [3:0] lead(input logic [15:0] value);
    for (int b = 15; b > 0; b--)
      if (value[b])
        return 4'(b);
    return 4'd0;
  endfunction

endpackage
