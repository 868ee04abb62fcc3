// ============================================================================
// ec_history.sv : tile history register file
// ============================================================================

module ec_history
  import ec_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,
  input  logic [WORD_WIDTH-1:0]                  write_word,
  output logic [POINTER_WIDTH-1:0]               write_pointer,
  output logic [ENTRIES-1:0][WORD_WIDTH-1:0]     entries
);

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // The entries are not reset. Each one is written through its own clock
  // gate, so the flops need no load multiplexer.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                  write_enable;
    logic                  entry_clk;
    logic [WORD_WIDTH-1:0] word;

    assign write_enable = (write_pointer == POINTER_WIDTH'(entry));

    ec_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_word;
    end

    assign entries[entry] = word;
  end

endmodule
