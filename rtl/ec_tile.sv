// ============================================================================
// ec_tile.sv : echo canceller tile
// ============================================================================

module ec_tile
  import ec_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [WORD_WIDTH-1:0]         ft_in,
  output logic [WORD_WIDTH-1:0]         ft_out,
  input  logic [PHASES*PSUM_WIDTH-1:0]  psl_in,
  output logic [PHASES*PSUM_WIDTH-1:0]  psl_out,
  input  logic [PHASES*PSUM_WIDTH-1:0]  psx_in,
  output logic [PHASES*PSUM_WIDTH-1:0]  psx_out,

  input  logic                          err_valid,
  input  logic [PHASE_WIDTH-1:0]        err_phase,
  input  logic [ERROR_WIDTH-1:0]        err_value,
  input  logic [SYMBOL_WIDTH-1:0]       err_decision,

  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [9:0]                    cfg_addr,
  input  logic [ACC_WIDTH-1:0]          cfg_wdata,
  input  logic [TILE_WIDTH-1:0]         tile_id,
  output logic                          cfg_rvalid,
  output logic [31:0]                   cfg_rdata,

  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out
);

  // --------------------------------------------------------------------------
  // Reset register and feedthrough
  // --------------------------------------------------------------------------
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    ft_out <= ft_in;
  end

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  logic [WORDS_WIDTH-1:0]                   delay_words;
  logic [OFFSET_WIDTH-1:0]                  delay_offset;
  logic [FAMILIES-1:0][STEP_WIDTH-1:0]      steps;
  logic                                     holdoff_clear;
  logic [COEFFICIENTS-1:0]                  acc_write;
  logic [COEFFICIENTS-1:0]                  power_write;
  logic [ACC_WIDTH-1:0]                     write_data;
  logic [COEFFICIENTS-1:0][ACC_WIDTH-1:0]   accumulators;
  logic [COEFFICIENTS-1:0][POWER_WIDTH-1:0] powers;

  ec_tile_config u_config (
    .clk           (clk),
    .reset         (reset),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .tile_id       (tile_id),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .accumulators  (accumulators),
    .powers        (powers),
    .delay_words   (delay_words),
    .delay_offset  (delay_offset),
    .steps         (steps),
    .holdoff_clear (holdoff_clear),
    .acc_write     (acc_write),
    .power_write   (power_write),
    .write_data    (write_data)
  );

  // --------------------------------------------------------------------------
  // History
  // --------------------------------------------------------------------------
  logic [POINTER_WIDTH-1:0]           write_pointer;
  logic [ENTRIES-1:0][WORD_WIDTH-1:0] entries;

  ec_history u_history (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_word    (ft_in),
    .write_pointer (write_pointer),
    .entries       (entries)
  );

  // --------------------------------------------------------------------------
  // Read addresses
  // --------------------------------------------------------------------------
  // The entry of age a is write_pointer - a. The datapath reads ages W-31 and
  // W-30, the adaptation ages W+delta-23+tile and one more.
  logic [POINTER_WIDTH-1:0] datapath_newer_address;
  logic [POINTER_WIDTH-1:0] datapath_older_address;
  logic                     phase_behind;
  logic [POINTER_WIDTH-1:0] adapt_base_address;
  logic [POINTER_WIDTH-1:0] adapt_behind_address;
  logic [POINTER_WIDTH-1:0] adapt_newer_address;
  logic [POINTER_WIDTH-1:0] adapt_older_address;

  assign datapath_newer_address = POINTER_WIDTH'(write_pointer + ~delay_words);
  assign datapath_older_address = datapath_newer_address - 1'b1;

  // Both candidates are formed ahead of err_phase, which arrives late from
  // the north channel, so the phase compare only drives the final select.
  assign adapt_base_address   = datapath_newer_address + POINTER_WIDTH'(24) - POINTER_WIDTH'(tile_id);
  assign adapt_behind_address = adapt_base_address - 1'b1;

  assign phase_behind        = (err_phase < delay_offset);
  assign adapt_newer_address = phase_behind ? adapt_behind_address : adapt_base_address;
  assign adapt_older_address = phase_behind ? adapt_base_address - POINTER_WIDTH'(2) : adapt_behind_address;

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  logic [WORD_WIDTH-1:0] datapath_newer_word;
  logic [WORD_WIDTH-1:0] datapath_older_word;
  logic [WORD_WIDTH-1:0] adapt_newer_word;
  logic [WORD_WIDTH-1:0] adapt_older_word;

  ec_read_port u_read_datapath_newer (
    .clk     (clk),
    .entries (entries),
    .address (datapath_newer_address),
    .word    (datapath_newer_word)
  );

  ec_read_port u_read_datapath_older (
    .clk     (clk),
    .entries (entries),
    .address (datapath_older_address),
    .word    (datapath_older_word)
  );

  ec_read_port u_read_adapt_newer (
    .clk     (clk),
    .entries (entries),
    .address (adapt_newer_address),
    .word    (adapt_newer_word)
  );

  ec_read_port u_read_adapt_older (
    .clk     (clk),
    .entries (entries),
    .address (adapt_older_address),
    .word    (adapt_older_word)
  );

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  logic [WINDOW_SYMBOLS-1:0][SYMBOL_WIDTH-1:0] window;

  ec_window u_window (
    .clk        (clk),
    .offset     (delay_offset),
    .newer_word (datapath_newer_word),
    .older_word (datapath_older_word),
    .window     (window)
  );

  // --------------------------------------------------------------------------
  // Adaptation and terms
  // --------------------------------------------------------------------------
  logic [TAPS-1:0][3:0][TERM_L_WIDTH-1:0] terms_l;
  logic [TAPS-1:0][TERM_X_WIDTH-1:0]      terms_x1;
  logic [TAPS-1:0][TERM_X_WIDTH-1:0]      terms_x3;
  logic [TAPS-1:0][COEF_WIDTH-1:0]        coef_a;
  logic [TAPS-1:0][COEF_WIDTH-1:0]        coef_b;
  logic [TAPS-1:0][COEF_WIDTH-1:0]        coef_c;

  ec_adapt u_adapt (
    .clk           (clk),
    .reset         (reset),
    .err_valid     (err_valid),
    .err_phase     (err_phase),
    .err_value     (err_value),
    .err_decision  (err_decision),
    .holdoff_clear (holdoff_clear),
    .offset        (delay_offset),
    .phase_behind  (phase_behind),
    .newer_word    (adapt_newer_word),
    .older_word    (adapt_older_word),
    .steps         (steps),
    .acc_write     (acc_write),
    .power_write   (power_write),
    .write_data    (write_data),
    .accumulators  (accumulators),
    .powers        (powers)
  );

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_coef
    assign coef_a[tap] = accumulators[tap][ACC_WIDTH-1 -: COEF_WIDTH];
    assign coef_b[tap] = accumulators[TAPS + tap][ACC_WIDTH-1 -: COEF_WIDTH];
    assign coef_c[tap] = accumulators[2*TAPS + tap][ACC_WIDTH-1 -: COEF_WIDTH];
  end

  ec_terms u_terms (
    .clk      (clk),
    .coef_a   (coef_a),
    .coef_b   (coef_b),
    .coef_c   (coef_c),
    .terms_l  (terms_l),
    .terms_x1 (terms_x1),
    .terms_x3 (terms_x3)
  );

  // --------------------------------------------------------------------------
  // Tap arithmetic, one phase at a time
  // --------------------------------------------------------------------------
  // Tap k of phase p uses window symbol p + TAPS - 1 - k
  for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
    logic [TAPS-1:0][SYMBOL_WIDTH-1:0] symbols;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_symbol
      assign symbols[tap] = window[phase + TAPS - 1 - tap];
    end

    ec_phase_sum u_sum (
      .clk      (clk),
      .symbols  (symbols),
      .terms_l  (terms_l),
      .terms_x1 (terms_x1),
      .terms_x3 (terms_x3),
      .psl_in   (psl_in[phase*PSUM_WIDTH +: PSUM_WIDTH]),
      .psx_in   (psx_in[phase*PSUM_WIDTH +: PSUM_WIDTH]),
      .psl_out  (psl_out[phase*PSUM_WIDTH +: PSUM_WIDTH]),
      .psx_out  (psx_out[phase*PSUM_WIDTH +: PSUM_WIDTH])
    );
  end

endmodule
