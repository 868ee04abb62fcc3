// ============================================================================
// ec_config_bus.sv : configuration bus repeater in the north channel
// ============================================================================

module ec_config_bus (
  input  logic        clk,
  input  logic        reset,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [9:0]  bus_addr,
  input  logic [23:0] bus_wdata,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [9:0]  cfg_addr,
  output logic [23:0] cfg_wdata
);

  always_ff @(posedge clk) begin
    if (reset)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= bus_valid;
  end

  always_ff @(posedge clk) begin
    cfg_write <= bus_write;
    cfg_addr  <= bus_addr;
    cfg_wdata <= bus_wdata;
  end

endmodule
