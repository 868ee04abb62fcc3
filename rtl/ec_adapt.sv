// ============================================================================
// ec_adapt.sv : tile coefficient adaptation
// ============================================================================

module ec_adapt
  import ec_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,

  input  logic                                         err_valid,
  input  logic [PHASE_WIDTH-1:0]                       err_phase,
  input  logic [ERROR_WIDTH-1:0]                       err_value,
  input  logic [SYMBOL_WIDTH-1:0]                      err_decision,
  input  logic                                         holdoff_clear,
  input  logic [OFFSET_WIDTH-1:0]                      offset,
  input  logic                                         phase_behind,
  input  logic [WORD_WIDTH-1:0]                        newer_word,
  input  logic [WORD_WIDTH-1:0]                        older_word,

  input  logic [FAMILIES-1:0][STEP_WIDTH-1:0]          steps,
  input  logic [COEFFICIENTS-1:0]                      acc_write,
  input  logic [COEFFICIENTS-1:0]                      power_write,
  input  logic [ACC_WIDTH-1:0]                         write_data,

  output logic [COEFFICIENTS-1:0][ACC_WIDTH-1:0]       accumulators,
  output logic [COEFFICIENTS-1:0][POWER_WIDTH-1:0]     powers
);

  localparam int SUM_WIDTH   = GRADIENT_WIDTH + 1;
  localparam int DELTA_WIDTH = POWER_WIDTH + 2;
  localparam int MAX_STEP    = (1 << STEP_WIDTH) - 1;
  localparam int RIGHT_WIDTH = SHIFT_WIDTH + 1;

  localparam logic [RIGHT_WIDTH-1:0] RIGHT_RESET = RIGHT_WIDTH'(MAX_STEP) + RIGHT_WIDTH'(SHIFT_RESET);

  // --------------------------------------------------------------------------
  // Error register, loaded with the adaptation reads
  // --------------------------------------------------------------------------
  logic                         error_valid;
  logic [ERROR_WIDTH-1:0]       error_value;
  logic [SYMBOL_WIDTH-1:0]      error_decision;
  logic [PHASE_WIDTH-1:0]       error_base;
  logic [PHASE_WIDTH-1:0]       phase_base;

  assign phase_base = err_phase - offset + (phase_behind ? PHASE_WIDTH'(PHASES) : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= err_valid && holdoff_clear;
    end
  end

  always_ff @(posedge clk) begin
    error_value    <= err_value;
    error_decision <= err_decision;
    error_base     <= phase_base;
  end

  // --------------------------------------------------------------------------
  // Regressor symbols
  // --------------------------------------------------------------------------
  // Symbol k of the error's phase sits at PHASES + base - k of the two words
  logic [2*PHASES-1:0][SYMBOL_WIDTH-1:0] regressor_span;
  logic [PHASE_WIDTH:0]                  regressor_shift;
  // verilator lint_off UNUSEDSIGNAL
  logic [2*PHASES-1:0][SYMBOL_WIDTH-1:0] regressor_aligned;
  // verilator lint_on UNUSEDSIGNAL
  logic [TAPS-1:0][SYMBOL_WIDTH-1:0]     regressor_window;
  logic [TAPS-1:0][SYMBOL_WIDTH-1:0]     regressors;

  assign regressor_span    = {newer_word, older_word};
  assign regressor_shift   = (PHASE_WIDTH + 1)'(PHASES - (TAPS - 1)) + (PHASE_WIDTH + 1)'(error_base);
  assign regressor_aligned = regressor_span >> (SYMBOL_WIDTH * regressor_shift);
  assign regressor_window  = regressor_aligned[TAPS-1:0];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_regressor
    assign regressors[tap] = regressor_window[TAPS - 1 - tap];
  end

  // --------------------------------------------------------------------------
  // Error multiples
  // --------------------------------------------------------------------------
  // Every regressor has a magnitude of 1, 3 or 9, so the products are
  // selected from six shared multiples of the error.
  logic signed [PRODUCT_WIDTH-1:0] error_one;
  logic signed [PRODUCT_WIDTH-1:0] error_three;
  logic signed [PRODUCT_WIDTH-1:0] error_nine;
  logic signed [PRODUCT_WIDTH-1:0] minus_one;
  logic signed [PRODUCT_WIDTH-1:0] minus_three;
  logic signed [PRODUCT_WIDTH-1:0] minus_nine;

  assign error_one   = PRODUCT_WIDTH'(signed'(error_value));
  assign error_three = error_one + (error_one <<< 1);
  assign error_nine  = error_one + (error_one <<< 3);

  assign minus_one   = -error_one;
  assign minus_three = -error_three;
  assign minus_nine  = -error_nine;

  // --------------------------------------------------------------------------
  // G stage: gradients
  // --------------------------------------------------------------------------
  // The magnitude index (0, 1, 2 for 1, 3, 9) also selects the power target
  // 1, 9 or 81 of the regressor.
  logic [COEFFICIENTS-1:0][1:0]                magnitude_index;
  logic [COEFFICIENTS-1:0]                     negative;
  logic [COEFFICIENTS-1:0][PRODUCT_WIDTH-1:0]  product_next;
  logic [COEFFICIENTS-1:0][RIGHT_WIDTH-1:0]    right_shift_next;

  logic                                        gradient_valid;
  logic [COEFFICIENTS-1:0][PRODUCT_WIDTH-1:0]  products;
  logic [COEFFICIENTS-1:0][RIGHT_WIDTH-1:0]    right_shifts;
  logic [COEFFICIENTS-1:0][1:0]                power_class;

  logic decision_three;
  logic decision_negative;

  assign decision_three    = !error_decision[SMALL_BIT];
  assign decision_negative = !error_decision[POSITIVE_BIT];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_regressor_class
    logic symbol_three;
    logic symbol_negative;

    assign symbol_three    = !regressors[tap][SMALL_BIT];
    assign symbol_negative = !regressors[tap][POSITIVE_BIT];

    // Linear: u = s
    assign magnitude_index[tap]          = {1'b0, symbol_three};
    assign negative[tap]                 = symbol_negative;

    // Square law: u = s^2
    assign magnitude_index[TAPS + tap]   = {symbol_three, 1'b0};
    assign negative[TAPS + tap]          = 1'b0;

    // Signal beat: u = d s
    assign magnitude_index[2*TAPS + tap] = {decision_three && symbol_three, decision_three ^ symbol_three};
    assign negative[2*TAPS + tap]        = decision_negative ^ symbol_negative;
  end

  // The step and the normalization shift are folded into one right shift of
  // the product by MAX_STEP - step + sh. It is loaded at the G edge from the
  // step and power registers, so it uses the step of the G stage and the sh
  // that the shift register holds in the U cycle.
  for (genvar coef = 0; coef < COEFFICIENTS; coef++) begin : g_gradient
    logic signed [PRODUCT_WIDTH-1:0] plus;
    logic signed [PRODUCT_WIDTH-1:0] minus;

    assign plus    = magnitude_index[coef][1] ? error_nine
                   : magnitude_index[coef][0] ? error_three
                   : error_one;
    assign minus   = magnitude_index[coef][1] ? minus_nine
                   : magnitude_index[coef][0] ? minus_three
                   : minus_one;

    assign product_next[coef]     = negative[coef] ? minus : plus;
    assign right_shift_next[coef] = RIGHT_WIDTH'(MAX_STEP) - RIGHT_WIDTH'(steps[coef / TAPS])
                                  + RIGHT_WIDTH'(leading_one(powers[coef]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gradient_valid <= 1'b0;
      right_shifts   <= {COEFFICIENTS{RIGHT_RESET}};
    end else begin
      gradient_valid <= error_valid;
      right_shifts   <= right_shift_next;
    end
  end

  always_ff @(posedge clk) begin
    products    <= product_next;
    power_class <= magnitude_index;
  end

  // --------------------------------------------------------------------------
  // U stage: accumulators and power estimates
  // --------------------------------------------------------------------------
  for (genvar coef = 0; coef < COEFFICIENTS; coef++) begin : g_update
    logic signed [GRADIENT_WIDTH-1:0] scaled;
    logic signed [SUM_WIDTH-1:0]      sum;
    logic                             overflow;
    logic [ACC_WIDTH-1:0]             acc_next;
    logic signed [DELTA_WIDTH-1:0]    target;
    logic signed [DELTA_WIDTH-1:0]    delta;
    logic [POWER_WIDTH-1:0]           power_next;

    assign scaled   = signed'({products[coef], MAX_STEP'(0)}) >>> right_shifts[coef];
    assign sum      = SUM_WIDTH'(signed'(accumulators[coef])) + SUM_WIDTH'(scaled);
    assign overflow = !((&sum[SUM_WIDTH-1:ACC_WIDTH-1]) || !(|sum[SUM_WIDTH-1:ACC_WIDTH-1]));
    assign acc_next = overflow ? {sum[SUM_WIDTH-1], {(ACC_WIDTH - 1){!sum[SUM_WIDTH-1]}}}
                               : sum[ACC_WIDTH-1:0];

    always_comb begin
      case (power_class[coef])
        2'd0:    target = DELTA_WIDTH'(256);
        2'd1:    target = DELTA_WIDTH'(2304);
        default: target = DELTA_WIDTH'(20736);
      endcase
    end

    assign delta      = (target - signed'(DELTA_WIDTH'(powers[coef]))) >>> 4;
    assign power_next = POWER_WIDTH'(signed'(DELTA_WIDTH'(powers[coef])) + delta);

    always_ff @(posedge clk) begin
      if (reset) begin
        accumulators[coef] <= '0;
      end else if (acc_write[coef]) begin
        accumulators[coef] <= write_data;
      end else if (gradient_valid) begin
        accumulators[coef] <= acc_next;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        powers[coef] <= POWER_RESET;
      end else if (power_write[coef]) begin
        powers[coef] <= write_data[POWER_WIDTH-1:0];
      end else if (gradient_valid) begin
        powers[coef] <= power_next;
      end
    end
  end

endmodule
