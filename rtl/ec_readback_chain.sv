// ============================================================================
// ec_readback_chain.sv : registered OR chain of tile read-back
// ============================================================================

module ec_readback_chain #(
  parameter int TILES = 12
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [TILES-1:0]       tile_rvalid,
  input  logic [TILES-1:0][31:0] tile_rdata,
  output logic                   chain_rvalid,
  output logic [31:0]            chain_rdata
);

  logic [TILES:0]       link_valid;
  logic [TILES:0][31:0] link_data;

  // West end
  assign link_valid[TILES] = 1'b0;
  assign link_data[TILES]  = '0;

  // One register per tile, tile 0 nearest the top
  for (genvar i = 0; i < TILES; i++) begin : g_link
    always_ff @(posedge clk) begin
      if (reset) begin
        link_valid[i] <= 1'b0;
        link_data[i]  <= '0;
      end else begin
        link_valid[i] <= tile_rvalid[i] || link_valid[i+1];
        link_data[i]  <= tile_rdata[i] | link_data[i+1];
      end
    end
  end

  assign chain_rvalid = link_valid[0];
  assign chain_rdata  = link_data[0];

endmodule
