// ============================================================================
// ec_fill_counter.sv : output hold-off after compute reset
// ============================================================================

module ec_fill_counter (
  input  logic clk,
  input  logic reset,
  output logic filled
);

  // Word 64, the first output at a full count, is the first whose history
  // entries and pipeline stages were all written after reset.
  localparam logic [6:0] FULL = 7'd67;

  logic [6:0] count;

  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else if (count != FULL)
      count <= count + 7'd1;
  end

  assign filled = count == FULL;

endmodule
