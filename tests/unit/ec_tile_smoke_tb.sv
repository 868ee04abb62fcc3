// ============================================================================
// ec_tile_smoke_tb.sv : tile smoke test, datapath and one adaptation pass
// ============================================================================

`timescale 1ns/1ps

module ec_tile_smoke_tb;

  import ec_pkg::*;

  localparam int TILE   = 2;
  localparam int WORDS  = 33;
  localparam int OFFSET = 23;
  localparam int DELAY  = 25 * WORDS + OFFSET;
  localparam int CYCLES = 2048;

  // --------------------------------------------------------------------------
  // Tile and stimulus
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [49:0] ft_in = 'x;
  logic [49:0] ft_out;
  logic [399:0] psl_in = '0;
  logic [399:0] psl_out;
  logic [399:0] psx_in = '0;
  logic [399:0] psx_out;
  logic        err_valid = 1'b0;
  logic [4:0]  err_phase = '0;
  logic [9:0]  err_value = '0;
  logic [1:0]  err_decision = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [23:0] cfg_wdata = '0;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  ec_tile dut (
    .clk, .rst_n, .ft_in, .ft_out, .psl_in, .psl_out, .psx_in, .psx_out,
    .err_valid, .err_phase, .err_value, .err_decision,
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .tile_id(4'(TILE)),
    .cfg_rvalid, .cfg_rdata, .scan_en(1'b0), .scan_in(8'h00), .scan_out
  );

  always #5 clk = !clk;

  // --------------------------------------------------------------------------
  // Cycle record
  // --------------------------------------------------------------------------
  // Inputs change at the falling edge after edge e and are held during
  // cycle e, as if a register loaded them at edge e.
  int          edge_count = 0;
  logic [49:0] ft_history [CYCLES];
  logic [399:0] psl_history [CYCLES];
  logic [399:0] psx_history [CYCLES];
  bit          checking = 1'b0;
  int          passed = 0;
  int          failed = 0;

  int acc_model [COEFFICIENTS];
  int power_model [COEFFICIENTS];

  always @(posedge clk) edge_count <= edge_count + 1;

  function automatic int level(input logic [1:0] gray);
    case (gray)
      2'b00:   return -3;
      2'b01:   return -1;
      2'b11:   return 1;
      default: return 3;
    endcase
  endfunction

  // Symbol j of the transmit stream; word m reaches this tile's ft_in in
  // cycle m + 27 - TILE
  function automatic int symbol(input int j);
    logic [49:0] word;
    word = ft_history[j / 25 + 27 - TILE];
    return level(word[2 * (j % 25) +: 2]);
  endfunction

  function automatic int coefficient(input int acc);
    return acc >>> 12;
  endfunction

  function automatic int saturate(input int value, input int bits);
    int limit;
    limit = 1 << (bits - 1);
    if (value >= limit) return limit - 1;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic int leading_one_model(input int value);
    int position;
    position = 0;
    for (int b = 0; b < 16; b++) if (value[b]) position = b;
    return position;
  endfunction

  // --------------------------------------------------------------------------
  // Datapath check
  // --------------------------------------------------------------------------
  // psl_out in cycle e is word e + TILE, formed from psl_in of cycle e - 1
  always @(negedge clk) begin
    if (checking) begin
      for (int p = 0; p < 25; p++) begin
        int j;
        int sum_l;
        int sum_x;
        int expect_l;
        int expect_x;
        j = 25 * (edge_count + TILE) + p - DELAY;
        sum_l = signed'(psl_history[edge_count - 1][16*p +: 16]);
        sum_x = signed'(psx_history[edge_count - 1][16*p +: 16]);
        for (int k = 0; k < TAPS; k++) begin
          int s;
          s = symbol(j - k);
          sum_l += coefficient(acc_model[k]) * s + coefficient(acc_model[TAPS + k]) * s * s;
          sum_x += coefficient(acc_model[2*TAPS + k]) * s;
        end
        expect_l = saturate(sum_l, 16);
        expect_x = saturate(sum_x, 16);
        if (signed'(psl_out[16*p +: 16]) == expect_l && signed'(psx_out[16*p +: 16]) == expect_x) begin
          passed++;
        end else begin
          failed++;
          $error("cycle %0d phase %0d: psl %0d psx %0d, expected %0d %0d", edge_count, p,
                 signed'(psl_out[16*p +: 16]), signed'(psx_out[16*p +: 16]), expect_l, expect_x);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control outputs known after reset
  // --------------------------------------------------------------------------
  // Entries 1 to 31 of the history are still unknown for a while after reset
  bit out_of_reset = 1'b0;

  always @(negedge clk) begin
    if (out_of_reset && $isunknown({cfg_rvalid, cfg_rdata})) begin
      failed++;
      $error("cycle %0d: unknown read-back register", edge_count);
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    ft_in  <= rst_n ? 50'({$urandom, $urandom}) : 'x;
    psl_in <= {13{$urandom}};
    psx_in <= {13{$urandom}};
  end

  always @(posedge clk) begin
    ft_history[edge_count]  <= ft_in;
    psl_history[edge_count] <= psl_in;
    psx_history[edge_count] <= psx_in;
  end

  // The read-back register answers exactly two edges after the access
  task automatic access(input bit write, input int word, input int data, output int value);
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr  <= {4'(TILE), 6'(word)};
    cfg_wdata <= 24'(data);
    @(negedge clk);
    cfg_valid <= 1'b0;
    if (cfg_rvalid) $error("read-back register answered early");
    @(negedge clk);
    if (!cfg_rvalid) begin
      failed++;
      $error("no answer to the access of word %0d", word);
    end
    value = cfg_rdata;
  endtask

  task automatic write_register(input int word, input int data);
    int ignored;
    access(1'b1, word, data, ignored);
  endtask

  task automatic check_register(input int word, input int expected);
    int value;
    access(1'b0, word, 0, value);
    if (value == expected) begin
      passed++;
    end else begin
      failed++;
      $error("word %0d reads %0h, expected %0h", word, value, expected);
    end
  endtask

  // One error, broadcast as the north channel register would in cycle E+1
  task automatic adapt(input int phase, input int value, input logic [1:0] decision);
    int word;
    int step;
    @(negedge clk);
    word = edge_count - 4;
    err_valid    <= 1'b1;
    err_phase    <= 5'(phase);
    err_value    <= 10'(value);
    err_decision <= decision;
    @(negedge clk);
    err_valid <= 1'b0;
    for (int k = 0; k < TAPS; k++) begin
      int s;
      int u [3];
      s = symbol(25 * word + phase - DELAY - k);
      u[0] = s;
      u[1] = s * s;
      u[2] = level(decision) * s;
      for (int f = 0; f < 3; f++) begin
        int coef;
        coef = f * TAPS + k;
        step = 4 * f + 5;
        acc_model[coef] = saturate(acc_model[coef] + (((value * u[f]) <<< step) >>> leading_one_model(power_model[coef])), 24);
        power_model[coef] = power_model[coef] + ((256 * u[f] * u[f] - power_model[coef]) >>> 4);
      end
    end
    repeat (8) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int value;

    repeat (40) @(negedge clk);
    out_of_reset = 1'b1;
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);

    for (int coef = 0; coef < COEFFICIENTS; coef++) begin
      acc_model[coef] = 0;
      power_model[coef] = 256;
    end
    check_register(6'h00, 32);
    check_register(16, 256);

    // Fixed coefficients, some at full scale, and an offset near the end
    write_register(6'h00, (OFFSET << 8) | WORDS);
    for (int coef = 0; coef < COEFFICIENTS; coef++) begin
      acc_model[coef] = int'(signed'(24'($urandom)));
    end
    acc_model[0] = -2048 * 4096;
    acc_model[TAPS] = -2048 * 4096;
    acc_model[2*TAPS] = 2047 * 4096 + 4095;
    for (int coef = 0; coef < COEFFICIENTS; coef++) begin
      write_register(4 + 4 * (coef / TAPS) + coef % TAPS, acc_model[coef]);
    end
    check_register(6'h00, (OFFSET << 8) | WORDS);
    check_register(4, acc_model[0]);
    check_register(4 + 8 + 1, acc_model[2*TAPS + 1]);

    // Datapath against the cycle record
    repeat (80) @(negedge clk);
    checking = 1'b1;
    repeat (200) @(negedge clk);
    checking = 1'b0;

    // Adaptation: steps 5, 9, 13 for a, b and c
    write_register(6'h01, (13 << 16) | (9 << 8) | 5);
    adapt(3, 100, 2'b10);
    adapt(22, -7, 2'b01);
    adapt(24, -512, 2'b00);
    adapt(0, 511, 2'b11);
    for (int coef = 0; coef < COEFFICIENTS; coef++) begin
      check_register(4 + 4 * (coef / TAPS) + coef % TAPS, acc_model[coef]);
      check_register(16 + 4 * (coef / TAPS) + coef % TAPS, power_model[coef]);
    end

    $display("ec_tile smoke: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ec_tile smoke test failed");
    $finish;
  end

endmodule
