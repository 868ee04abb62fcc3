// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain of a netlist
// ============================================================================

`timescale 1ns/10ps

// The tile's module name, which a derivative gives with +define+TILE=NAME
`ifndef TILE
`define TILE ec_tile
`endif
`define SCAN_NAME(module_name) `"scan_shift module_name`"

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int    CHAINS = 9;
  localparam string NAME   = "scan_shift arvika_ec";
`else
  localparam int    CHAINS = 8;
  localparam string NAME   = `SCAN_NAME(`TILE);
`endif
  localparam int MARGIN = 200;
  localparam real HALF  = 5.0;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int lengths    [CHAINS];
  int inversions [CHAINS];
  int cycles;

  // --------------------------------------------------------------------------
  // Netlist under test
  // --------------------------------------------------------------------------

  // Functional inputs float. With scan_en at 1 every scan flop takes SI, and
  // the cell models give a known result for an unknown D.
`ifdef SCAN_TOP
  arvika_ec dut (
    .clk      (clk),
    .hclk     (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `TILE dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Chain lengths from the netlist trace
  // --------------------------------------------------------------------------

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("inversion%0d=%%d", chain), inversions[chain])) begin
        $display("FAIL %s: no length or inversion for chain %0d", NAME, chain);
        $fatal(1);
      end
      if (lengths[chain] < 1) begin
        $display("FAIL %s: chain %0d has no flops", NAME, chain);
        $fatal(1);
      end
      if (lengths[chain] + MARGIN > cycles) cycles = lengths[chain] + MARGIN;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Data changes and is sampled on the falling edge, away from the rising
  // edge that every chain flop uses.
  logic [CHAINS-1:0] sent     [];
  logic [CHAINS-1:0] received [];
  int errors [CHAINS];
  int unknown [CHAINS];

  initial begin
    clk     = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #(HALF);
    sent     = new[cycles];
    received = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      received[cycle] = scan_out;
      sent[cycle]     = CHAINS'($urandom());
      scan_in         = sent[cycle];
      #(HALF) clk = 1'b1;
      #(HALF) clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]  = 0;
      unknown[chain] = 0;
      for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
        logic expected;
        expected = sent[cycle - lengths[chain]][chain] ^ inversions[chain][0];
        if ($isunknown(received[cycle][chain])) begin
          unknown[chain]++;
        end else if (received[cycle][chain] !== expected) begin
          errors[chain]++;
        end
      end
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown",
               chain, lengths[chain], cycles - lengths[chain], errors[chain], unknown[chain]);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || unknown[chain] != 0) begin
        $display("FAIL %s: chain %0d gives %0d wrong and %0d unknown bits",
                 NAME, chain, errors[chain], unknown[chain]);
        $fatal(1);
      end
    end
    $display("PASS %s", NAME);
    $finish;
  end

endmodule
