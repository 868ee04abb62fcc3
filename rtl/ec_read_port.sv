// ============================================================================
// ec_read_port.sv : registered 32-to-1 history read port
// ============================================================================

module ec_read_port
  import ec_pkg::*;
(
  input  logic                               clk,
  input  logic [ENTRIES-1:0][WORD_WIDTH-1:0] entries,
  input  logic [POINTER_WIDTH-1:0]           address,
  output logic [WORD_WIDTH-1:0]              word
);

  always_ff @(posedge clk) begin
    word <= entries[address];
  end

endmodule
