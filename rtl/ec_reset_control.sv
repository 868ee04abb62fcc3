// ============================================================================
// ec_reset_control.sv : compute reset synchronizer, stretch and pipeline
// ============================================================================

module ec_reset_control (
  input  logic clk,
  input  logic rst_n,
  output logic rq1,
  output logic rq2
);

  logic       rs2;
  logic [5:0] rcount;
  logic       rq0;

  // Synchronizer (rs1, rs2)
  ec_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rs2)
  );

  // Stretch counter
  always_ff @(posedge clk) begin
    if (!rs2)
      rcount <= '0;
    else if (rcount != 6'd32)
      rcount <= rcount + 6'd1;
  end

  // Reset pipeline
  always_ff @(posedge clk) begin
    rq0 <= !rs2 || rcount != 6'd32;
    rq1 <= rq0;
    rq2 <= rq1;
  end

endmodule
