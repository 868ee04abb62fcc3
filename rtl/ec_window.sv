// ============================================================================
// ec_window.sv : carry register and datapath window shifter
// ============================================================================

module ec_window
  import ec_pkg::*;
(
  input  logic                                        clk,
  input  logic [OFFSET_WIDTH-1:0]                     offset,
  input  logic [WORD_WIDTH-1:0]                       newer_word,
  input  logic [WORD_WIDTH-1:0]                       older_word,
  output logic [WINDOW_SYMBOLS-1:0][SYMBOL_WIDTH-1:0] window
);

  logic [OFFSET_WIDTH-1:0]                     read_offset;
  logic [CARRY_SYMBOLS-1:0][SYMBOL_WIDTH-1:0]  carry;
  logic [SPAN_SYMBOLS-1:0][SYMBOL_WIDTH-1:0]   span;
  logic [OFFSET_WIDTH:0]                       span_shift;
  // verilator lint_off UNUSEDSIGNAL
  logic [SPAN_SYMBOLS-1:0][SYMBOL_WIDTH-1:0]   span_aligned;
  // verilator lint_on UNUSEDSIGNAL
  logic [WINDOW_SYMBOLS-1:0][SYMBOL_WIDTH-1:0] window_next;

  // --------------------------------------------------------------------------
  // R stage: offset and carry
  // --------------------------------------------------------------------------
  // The offset travels with the words read under it, so a delay write takes
  // effect at one read edge for both the entry choice and the alignment.
  always_ff @(posedge clk) begin
    read_offset <= offset;
    carry       <= older_word[WORD_WIDTH-1 -: CARRY_SYMBOLS * SYMBOL_WIDTH];
  end

  // --------------------------------------------------------------------------
  // A stage: window
  // --------------------------------------------------------------------------
  assign span       = {newer_word, older_word, carry};
  assign span_shift = (OFFSET_WIDTH + 1)'(PHASES) - {1'b0, read_offset};

  assign span_aligned = span >> (SYMBOL_WIDTH * span_shift);
  assign window_next  = span_aligned[WINDOW_SYMBOLS-1:0];

  always_ff @(posedge clk) begin
    window <= window_next;
  end

endmodule
