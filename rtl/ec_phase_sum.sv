// ============================================================================
// ec_phase_sum.sv : one phase's tap selects and partial sums
// ============================================================================

module ec_phase_sum
  import ec_pkg::*;
(
  input  logic                                       clk,
  input  logic [TAPS-1:0][SYMBOL_WIDTH-1:0]          symbols,
  input  logic [TAPS-1:0][3:0][TERM_L_WIDTH-1:0]     terms_l,
  input  logic [TAPS-1:0][TERM_X_WIDTH-1:0]          terms_x1,
  input  logic [TAPS-1:0][TERM_X_WIDTH-1:0]          terms_x3,
  input  logic [PSUM_WIDTH-1:0]                      psl_in,
  input  logic [PSUM_WIDTH-1:0]                      psx_in,
  output logic [PSUM_WIDTH-1:0]                      psl_out,
  output logic [PSUM_WIDTH-1:0]                      psx_out
);

  logic [TAPS-1:0][SUM_L_WIDTH-1:0] operands_l;
  logic [TAPS-1:0][SUM_X_WIDTH-1:0] operands_x;
  logic [TAPS-1:0]                  negate;

  logic [TAPS-1:1][SUM_L_WIDTH-1:0] chain_sum_l;
  logic [TAPS-1:1][SUM_L_WIDTH-1:0] chain_carry_l;
  logic [TAPS-1:1][SUM_X_WIDTH-1:0] chain_sum_x;
  logic [TAPS-1:1][SUM_X_WIDTH-1:0] chain_carry_x;

  logic [SUM_L_WIDTH-1:0]           local_sum_l;
  logic [SUM_L_WIDTH-1:0]           local_carry_l;
  logic [SUM_X_WIDTH-1:0]           local_sum_x;
  logic [SUM_X_WIDTH-1:0]           local_carry_x;
  logic [1:0]                       local_negate;

  // --------------------------------------------------------------------------
  // Term selects
  // --------------------------------------------------------------------------
  // The cross term is selected by magnitude and inverted for a negative
  // symbol. The +1 of each negation enters the sums as a free carry bit.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic [TERM_X_WIDTH-1:0] magnitude;

    assign operands_l[tap] = SUM_L_WIDTH'(signed'(terms_l[tap][symbols[tap]]));
    assign magnitude       = !symbols[tap][SMALL_BIT] ? terms_x3[tap] : terms_x1[tap];
    assign negate[tap]     = !symbols[tap][POSITIVE_BIT];
    assign operands_x[tap] = SUM_X_WIDTH'(signed'(magnitude)) ^ {SUM_X_WIDTH{negate[tap]}};
  end

  // --------------------------------------------------------------------------
  // Carry-save local sums
  // --------------------------------------------------------------------------
  assign chain_sum_l[1]   = operands_l[0];
  assign chain_carry_l[1] = operands_l[1];
  assign chain_sum_x[1]   = operands_x[0];
  assign chain_carry_x[1] = operands_x[1];

  for (genvar tap = 2; tap < TAPS; tap++) begin : g_compress
    assign chain_sum_l[tap]   = chain_sum_l[tap-1] ^ chain_carry_l[tap-1] ^ operands_l[tap];
    assign chain_carry_l[tap] = {(chain_sum_l[tap-1][SUM_L_WIDTH-2:0] & chain_carry_l[tap-1][SUM_L_WIDTH-2:0])
                               | (chain_sum_l[tap-1][SUM_L_WIDTH-2:0] & operands_l[tap][SUM_L_WIDTH-2:0])
                               | (chain_carry_l[tap-1][SUM_L_WIDTH-2:0] & operands_l[tap][SUM_L_WIDTH-2:0]),
                                 1'b0};

    assign chain_sum_x[tap]   = chain_sum_x[tap-1] ^ chain_carry_x[tap-1] ^ operands_x[tap];
    assign chain_carry_x[tap] = {(chain_sum_x[tap-1][SUM_X_WIDTH-2:0] & chain_carry_x[tap-1][SUM_X_WIDTH-2:0])
                               | (chain_sum_x[tap-1][SUM_X_WIDTH-2:0] & operands_x[tap][SUM_X_WIDTH-2:0])
                               | (chain_carry_x[tap-1][SUM_X_WIDTH-2:0] & operands_x[tap][SUM_X_WIDTH-2:0]),
                                 negate[tap-2]};
  end

  // --------------------------------------------------------------------------
  // L stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    local_sum_l   <= chain_sum_l[TAPS-1];
    local_carry_l <= chain_carry_l[TAPS-1];
    local_sum_x   <= chain_sum_x[TAPS-1];
    local_carry_x <= chain_carry_x[TAPS-1];
    local_negate  <= negate[TAPS-1 -: 2];
  end

  // --------------------------------------------------------------------------
  // S stage: add the incoming partial sums and saturate
  // --------------------------------------------------------------------------
  logic [SUM_L_WIDTH-1:0] incoming_l;
  logic [SUM_L_WIDTH-1:0] final_sum_l;
  logic [SUM_L_WIDTH-1:0] final_carry_l;
  logic [SUM_L_WIDTH-1:0] total_l;
  logic                   overflow_l;

  logic [SUM_X_WIDTH-1:0] incoming_x;
  logic [SUM_X_WIDTH-1:0] final_sum_x;
  logic [SUM_X_WIDTH-1:0] final_carry_x;
  logic [SUM_X_WIDTH-1:0] total_x;
  logic                   overflow_x;

  assign incoming_l    = SUM_L_WIDTH'(signed'(psl_in));
  assign final_sum_l   = incoming_l ^ local_sum_l ^ local_carry_l;
  assign final_carry_l = {(incoming_l[SUM_L_WIDTH-2:0] & local_sum_l[SUM_L_WIDTH-2:0])
                        | (incoming_l[SUM_L_WIDTH-2:0] & local_carry_l[SUM_L_WIDTH-2:0])
                        | (local_sum_l[SUM_L_WIDTH-2:0] & local_carry_l[SUM_L_WIDTH-2:0]),
                          1'b0};
  assign total_l       = final_sum_l + final_carry_l;
  assign overflow_l    = !((&total_l[SUM_L_WIDTH-1:PSUM_WIDTH-1]) || !(|total_l[SUM_L_WIDTH-1:PSUM_WIDTH-1]));

  assign incoming_x    = SUM_X_WIDTH'(signed'(psx_in));
  assign final_sum_x   = incoming_x ^ local_sum_x ^ local_carry_x;
  assign final_carry_x = {(incoming_x[SUM_X_WIDTH-2:0] & local_sum_x[SUM_X_WIDTH-2:0])
                        | (incoming_x[SUM_X_WIDTH-2:0] & local_carry_x[SUM_X_WIDTH-2:0])
                        | (local_sum_x[SUM_X_WIDTH-2:0] & local_carry_x[SUM_X_WIDTH-2:0]),
                          local_negate[0]};
  assign total_x       = final_sum_x + final_carry_x + SUM_X_WIDTH'(local_negate[1]);
  assign overflow_x    = !((&total_x[SUM_X_WIDTH-1:PSUM_WIDTH-1]) || !(|total_x[SUM_X_WIDTH-1:PSUM_WIDTH-1]));

  always_ff @(posedge clk) begin
    if (overflow_l) begin
      psl_out <= {total_l[SUM_L_WIDTH-1], {(PSUM_WIDTH - 1){!total_l[SUM_L_WIDTH-1]}}};
    end else begin
      psl_out <= total_l[PSUM_WIDTH-1:0];
    end

    if (overflow_x) begin
      psx_out <= {total_x[SUM_X_WIDTH-1], {(PSUM_WIDTH - 1){!total_x[SUM_X_WIDTH-1]}}};
    end else begin
      psx_out <= total_x[PSUM_WIDTH-1:0];
    end
  end

endmodule
