// ============================================================================
// ec_error_select.sv : rotating error select and broadcast
// ============================================================================

module ec_error_select
  import ec_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    filled,
  input  logic                    adapt_enable,
  input  logic [6:0]              level,
  input  logic [PHASES-1:0][16:0] stage2_y,
  input  logic [PHASES-1:0][1:0]  stage2_tentative,
  output logic                    err_valid,
  output logic [4:0]              err_phase,
  output logic [9:0]              err_value,
  output logic [1:0]              err_decision
);

  logic [PHASES-1:0]  phase_select;
  logic [16:0]        chosen_y;
  logic [1:0]         chosen_tentative;
  logic [4:0]         chosen_phase;
  logic signed [12:0] coarse;
  logic signed [12:0] level_wide;
  logic               above_zero;
  logic               above_high;
  logic               above_low;
  logic signed [17:0] wide_y;
  logic signed [17:0] level_16;
  logic signed [17:0] level_32;
  logic signed [17:0] error;
  logic signed [15:0] scaled;
  logic               overflow;
  logic [9:0]         saturated;
  logic               load_valid;
  logic               error_valid;
  logic [4:0]         error_phase;
  logic [9:0]         error_value;
  logic [1:0]         error_tentative;

  // Phase rotation
  always_ff @(posedge clk) begin
    if (reset)
      phase_select <= PHASES'(1);
    else
      phase_select <= {phase_select[PHASES-2:0], phase_select[PHASES-1]};
  end

  // Phase select
  always_comb begin
    chosen_y         = '0;
    chosen_tentative = '0;
    chosen_phase     = '0;
    for (int p = 0; p < PHASES; p++) begin
      chosen_y         |= stage2_y[p] & {17{phase_select[p]}};
      chosen_tentative |= stage2_tentative[p] & {2{phase_select[p]}};
      chosen_phase     |= 5'(p) & {5{phase_select[p]}};
    end
  end

  // Final slice of the chosen phase
  assign coarse     = {chosen_y[16], chosen_y[16:5]};
  assign level_wide = {6'b000000, level};
  assign above_zero = !chosen_y[16];
  assign above_high = coarse >= level_wide;
  assign above_low  = coarse >= -level_wide;

  // Error e = y - 16 L level(d)
  assign wide_y   = {chosen_y[16], chosen_y};
  assign level_16 = {7'b0000000, level, 4'b0000};
  assign level_32 = {6'b000000, level, 5'b00000};

  always_comb begin
    if (above_high)
      error = wide_y - level_32 - level_16;
    else if (above_zero)
      error = wide_y - level_16;
    else if (above_low)
      error = wide_y + level_16;
    else
      error = wide_y + level_32 + level_16;
  end

  assign scaled    = 16'(error >>> 2);
  assign overflow  = scaled[15:9] != {7{scaled[9]}};
  assign saturated = overflow ? {scaled[15], {9{!scaled[15]}}} : scaled[9:0];

  // Error register
  assign load_valid = filled && adapt_enable && !reset;

  always_ff @(posedge clk) begin
    error_valid <= load_valid;
  end

  always_ff @(posedge clk) begin
    error_phase     <= chosen_phase;
    error_value     <= saturated;
    error_tentative <= chosen_tentative;
  end

  // North channel register
  always_ff @(posedge clk) begin
    if (reset)
      err_valid <= 1'b0;
    else
      err_valid <= error_valid;
  end

  always_ff @(posedge clk) begin
    err_phase    <= error_phase;
    err_value    <= error_value;
    err_decision <= error_tentative;
  end

endmodule
