// ============================================================================
// ec_tx_bus.sv : transmit input register and westward bus
// ============================================================================

module ec_tx_bus
  import ec_pkg::*;
#(
  parameter int STAGES = 16
) (
  input  logic                  clk,
  input  logic [WORD_WIDTH-1:0] tx_symbol,
  output logic [WORD_WIDTH-1:0] west_word
);

  logic [WORD_WIDTH-1:0] tx_word;
  logic [WORD_WIDTH-1:0] bus_stage [STAGES];

  always_ff @(posedge clk) begin
    tx_word      <= tx_symbol;
    bus_stage[0] <= tx_word;
    for (int s = 1; s < STAGES; s++)
      bus_stage[s] <= bus_stage[s-1];
  end

  assign west_word = bus_stage[STAGES-1];

endmodule
