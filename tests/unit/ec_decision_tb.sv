// ============================================================================
// ec_decision_tb.sv : decision pipeline and error select unit test
// ============================================================================

`timescale 1ps/1ps

module ec_decision_tb;

  import ec_pkg::*;

  localparam int WORDS = 4096;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic                    clk    = 1'b0;
  logic                    reset  = 1'b1;
  logic                    filled = 1'b0;
  logic [6:0]              level  = 7'd32;
  logic [PHASES-1:0][7:0]  rx_sample;
  logic [PHASES-1:0][15:0] linear_sum;
  logic [PHASES-1:0][15:0] cross_sum;
  logic [PHASES-1:0][16:0] stage2_y;
  logic [PHASES-1:0][1:0]  stage2_tentative;
  logic [PHASES-1:0][7:0]  out_sample;
  logic [PHASES-1:0][1:0]  out_decision;
  logic                    out_valid;
  logic                    err_valid;
  logic [4:0]              err_phase;
  logic [9:0]              err_value;
  logic [1:0]              err_decision;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  ec_decision u_decision (
    .clk              (clk),
    .reset            (reset),
    .filled           (filled),
    .level            (level),
    .rx_sample        (rx_sample),
    .linear_sum       (linear_sum),
    .cross_sum        (cross_sum),
    .stage2_y         (stage2_y),
    .stage2_tentative (stage2_tentative),
    .out_sample       (out_sample),
    .out_decision     (out_decision),
    .out_valid        (out_valid)
  );

  ec_error_select u_error_select (
    .clk              (clk),
    .reset            (reset),
    .filled           (filled),
    .adapt_enable     (1'b1),
    .level            (level),
    .stage2_y         (stage2_y),
    .stage2_tentative (stage2_tentative),
    .err_valid        (err_valid),
    .err_phase        (err_phase),
    .err_value        (err_value),
    .err_decision     (err_decision)
  );

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------
  function automatic int slice(input int value, input int slicer_level);
    if (value >= 32 * slicer_level)
      return 3;
    if (value >= 0)
      return 1;
    if (value >= -32 * slicer_level)
      return -1;
    return -3;
  endfunction

  function automatic logic [1:0] gray(input int decision);
    case (decision)
      -3:      return 2'b00;
      -1:      return 2'b01;
      1:       return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  function automatic int saturate(input int value, input int bits);
    int top;
    top = (1 << (bits - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  function automatic int uniform(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // The level changes every 300 words, and words whose three stages see
  // different levels are not checked.
  int sample_in [WORDS][PHASES];
  int p_in      [WORDS][PHASES];
  int q_in      [WORDS][PHASES];
  int level_in  [WORDS];

  initial begin
    int block_level;
    for (int word = 0; word < WORDS; word++) begin
      if (word % 300 == 0) begin
        case ((word / 300) % 3)
          0:       block_level = 32;
          1:       block_level = uniform(0, 127);
          default: block_level = uniform(0, 8);
        endcase
      end
      level_in[word] = block_level;
      for (int phase = 0; phase < PHASES; phase++) begin
        sample_in[word][phase] = uniform(-128, 127);
        p_in[word][phase]      = ($urandom % 4 == 0) ? uniform(-32768, 32767) : uniform(-3000, 3000);
        q_in[word][phase]      = ($urandom % 4 == 0) ? uniform(-32768, 32767) : uniform(-3000, 3000);
        if ($urandom % 50 == 0)
          p_in[word][phase] = ($urandom % 2 == 0) ? 32767 : -32768;
        if ($urandom % 50 == 0)
          q_in[word][phase] = ($urandom % 2 == 0) ? 32767 : -32768;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int failures = 0;
  int checked  = 0;

  function automatic bit steady(input int word);
    return word + 3 < WORDS && level_in[word + 1] == level_in[word]
           && level_in[word + 2] == level_in[word] && level_in[word + 3] == level_in[word];
  endfunction

  task automatic expect_word(input int word, input int phase, output int y, output int tentative);
    int y_t;
    int product;
    y_t       = 16 * sample_in[word][phase] - p_in[word][phase];
    tentative = slice(y_t, level_in[word]);
    product   = tentative * q_in[word][phase];
    y         = y_t - ((product + 2) >>> 2);
  endtask

  // Word n enters at edge n, its partial sums are held in cycle n, its
  // outputs are loaded at edge n+3 and its error reaches the tiles at edge
  // n+4 for phase (n+3) mod 25.
  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset  = 1'b0;
    filled = 1'b1;

    for (int edge_index = 0; edge_index < WORDS + 6; edge_index++) begin
      if (edge_index < WORDS) begin
        level = 7'(level_in[edge_index]);
        for (int phase = 0; phase < PHASES; phase++)
          rx_sample[phase] = 8'(sample_in[edge_index][phase]);
      end

      @(posedge clk);
      #1;

      if (edge_index < WORDS) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          linear_sum[phase] = 16'(p_in[edge_index][phase]);
          cross_sum[phase]  = 16'(q_in[edge_index][phase]);
        end
      end

      if (edge_index >= 3 && steady(edge_index - 3)) begin
        automatic int word = edge_index - 3;
        for (int phase = 0; phase < PHASES; phase++) begin
          int y;
          int tentative;
          int decision;
          expect_word(word, phase, y, tentative);
          decision = slice(y, level_in[word]);
          checked++;
          if ($signed(out_sample[phase]) != saturate((y + 8) >>> 4, 8) || out_decision[phase] != gray(decision)
              || out_valid !== 1'b1) begin
            failures++;
            $display("FAIL word %0d phase %0d: %0d %b", word, phase, $signed(out_sample[phase]), out_decision[phase]);
          end
        end
      end

      if (edge_index >= 4 && steady(edge_index - 4)) begin
        automatic int word  = edge_index - 4;
        automatic int phase = (edge_index - 1) % PHASES;
        int y;
        int tentative;
        int error;
        expect_word(word, phase, y, tentative);
        error = y - 16 * level_in[word] * slice(y, level_in[word]);
        checked++;
        if (err_valid !== 1'b1 || int'(err_phase) != phase || $signed(err_value) != saturate(error >>> 2, 10)
            || err_decision != gray(tentative)) begin
          failures++;
          $display("FAIL error of word %0d phase %0d: %0d %0d", word, phase, err_phase, $signed(err_value));
        end
      end
    end

    if (failures == 0 && checked > 50000)
      $display("PASS ec_decision_tb, %0d checks", checked);
    else
      $error("%0d of %0d checks failed", failures, checked);
    $finish;
  end

endmodule
