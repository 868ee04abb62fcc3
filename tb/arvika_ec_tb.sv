// ============================================================================
// arvika_ec_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1fs

module arvika_ec_tb;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================

  localparam int  TAPS        = ec_pkg::TAPS;
  localparam int  PHASES      = 25;
  localparam int  TILES       = 12;
  localparam int  MAX_TAPS    = 4;
  localparam int  HISTORY     = 4096;
  localparam int  TRANSFERS   = 4096;

  // The hclk grid is offset by 0.25 ps so that no hclk edge can fall on a clk
  // edge, which keeps every synchronizer sample well defined.
  localparam real HCLK_PERIOD = 4.0;
  localparam real HCLK_START  = 1.30025;
  localparam real HCLK_DRIVE  = 0.5;
  localparam real HRESET_SKEW = 0.1;

  localparam int  OKAY        = 0;
  localparam int  ERROR       = 1;
  localparam int  ANY         = 2;
  localparam int  AUTO        = 3;

  localparam int  MISMATCH_LIMIT = 20;

  // ==========================================================================
  // Run options
  // ==========================================================================

  real   period_ns;
  string test;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #(period_ns / 2.0);
    forever begin
      clk = ~clk;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(HCLK_START);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Ports of the design and of the model
  // ==========================================================================

  logic         rst_n     = 1'b0;
  logic [199:0] rx_sample = '0;
  logic [49:0]  tx_symbol = '0;

  logic         hresetn   = 1'b0;
  logic         hsel      = 1'b0;
  logic [15:0]  haddr     = '0;
  logic [1:0]   htrans    = 2'b00;
  logic         hwrite    = 1'b0;
  logic [2:0]   hsize     = 3'd2;
  logic [2:0]   hburst    = 3'd0;
  logic [3:0]   hprot     = 4'b0011;
  logic [31:0]  hwdata    = '0;
  logic         hready_hold = 1'b0;
  logic         hready;

  logic [199:0] dut_out_sample;
  logic [49:0]  dut_out_decision;
  logic         dut_out_valid;
  logic         dut_hreadyout;
  logic [31:0]  dut_hrdata;
  logic         dut_hresp;
  logic [8:0]   dut_scan_out;

  logic [199:0] ref_out_sample;
  logic [49:0]  ref_out_decision;
  logic         ref_out_valid;
  logic         ref_hreadyout;
  logic [31:0]  ref_hrdata;
  logic         ref_hresp;

  // Single slave on the bus, so the bus ready is its own ready. hready_hold
  // stands in for another slave that stretches its data phase.
  assign hready = dut_hreadyout & ~hready_hold;

  arvika_ec dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_sample    (rx_sample),
    .tx_symbol    (tx_symbol),
    .out_sample   (dut_out_sample),
    .out_decision (dut_out_decision),
    .out_valid    (dut_out_valid),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (dut_hreadyout),
    .hrdata       (dut_hrdata),
    .hresp        (dut_hresp),
    .scan_en      (1'b0),
    .scan_in      (9'h000),
    .scan_out     (dut_scan_out)
  );

  ec_model #(.TAPS(TAPS)) model (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_sample    (rx_sample),
    .tx_symbol    (tx_symbol),
    .out_sample   (ref_out_sample),
    .out_decision (ref_out_decision),
    .out_valid    (ref_out_valid),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (ref_hreadyout),
    .hrdata       (ref_hrdata),
    .hresp        (ref_hresp)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int mismatches = 0;

  task automatic fail(input string message);
    $display("%0.3f ns: %s", $realtime, message);
    mismatches++;
    if (mismatches >= MISMATCH_LIMIT) begin
      $display("BENCH FAIL: %0d mismatches", mismatches);
      $finish;
    end
  endtask

  // ==========================================================================
  // Edge counting and reset tracking
  // ==========================================================================

  // clk_edge counts clk rising edges, and the word driven after edge e is
  // captured at edge e+1, so a word's index is the edge that captures it.
  int clk_edge       = 0;
  int hclk_edge      = 0;
  int rst_low_edges  = 0;
  int rst_fall_edge  = -1;
  int rst_rise_edge  = -1;
  int hrst_low_edges = 0;
  bit clk_defined    = 1'b0;
  bit hclk_defined   = 1'b0;
  int valid_expect   = -1;
  int compute_resets = 0;
  event clk_counted;

  always @(posedge clk) begin
    clk_edge = clk_edge + 1;
    if (rst_n === 1'b0) begin
      if (rst_low_edges == 0) begin
        rst_fall_edge = clk_edge;
        rst_rise_edge = -1;
        compute_resets++;
        shadow_reset();
      end
      rst_low_edges++;
      if (rst_low_edges >= 8)
        clk_defined = 1'b1;
    end else begin
      if (rst_low_edges > 0)
        rst_rise_edge = clk_edge;
      rst_low_edges = 0;
    end

    // Registers are reset from the fifth edge after the first low sample,
    // and edge 0 comes 37 edges after the first high sample.
    if (rst_fall_edge >= 0 && clk_edge == rst_fall_edge + 5)
      valid_expect = 0;
    if (rst_rise_edge >= 0 && clk_edge == rst_rise_edge + 37 + 67)
      valid_expect = 1;
    -> clk_counted;
  end

  always @(posedge hclk) begin
    hclk_edge = hclk_edge + 1;
    if (hresetn === 1'b0) begin
      hrst_low_edges++;
      if (hrst_low_edges >= 3)
        hclk_defined = 1'b1;
    end else begin
      hrst_low_edges = 0;
    end
  end

  function automatic int edge_zero();
    return rst_rise_edge + 37;
  endfunction

  // ==========================================================================
  // Compare with the model
  // ==========================================================================

  function automatic string phase_text(input int phase);
    return $sformatf("[phase %0d]", phase);
  endfunction

  always @(negedge clk) begin
    if (clk_defined) begin
      if ($isunknown(dut_out_valid) || dut_out_valid !== ref_out_valid)
        fail($sformatf("clk cycle %0d: out_valid expected %b actual %b",
                       clk_edge, ref_out_valid, dut_out_valid));
      for (int p = 0; p < PHASES; p++) begin
        if ($isunknown(dut_out_sample[8*p +: 8]) ||
            dut_out_sample[8*p +: 8] !== ref_out_sample[8*p +: 8])
          fail($sformatf("clk cycle %0d: out_sample%s expected %0d actual %0d",
                         clk_edge, phase_text(p),
                         $signed(ref_out_sample[8*p +: 8]),
                         $signed(dut_out_sample[8*p +: 8])));
        if ($isunknown(dut_out_decision[2*p +: 2]) ||
            dut_out_decision[2*p +: 2] !== ref_out_decision[2*p +: 2])
          fail($sformatf("clk cycle %0d: out_decision%s expected %b actual %b",
                         clk_edge, phase_text(p),
                         ref_out_decision[2*p +: 2], dut_out_decision[2*p +: 2]));
      end
    end
  end

  always @(negedge hclk) begin
    if (hclk_defined) begin
      if ($isunknown(dut_hreadyout) || dut_hreadyout !== ref_hreadyout)
        fail($sformatf("hclk cycle %0d: hreadyout expected %b actual %b",
                       hclk_edge, ref_hreadyout, dut_hreadyout));
      if ($isunknown(dut_hresp) || dut_hresp !== ref_hresp)
        fail($sformatf("hclk cycle %0d: hresp expected %b actual %b",
                       hclk_edge, ref_hresp, dut_hresp));
      if ($isunknown(dut_hrdata) || dut_hrdata !== ref_hrdata)
        fail($sformatf("hclk cycle %0d: hrdata expected %h actual %h",
                       hclk_edge, ref_hrdata, dut_hrdata));
    end
  end

  // bus trace on +trace
  bit trace = 1'b0;

  initial trace = $test$plusargs("trace");

  always @(negedge hclk) begin
    if (trace)
      $display("hclk %0d: hresetn %b hsel %b htrans %b haddr %h hwrite %b hsize %0d hwdata %h hready %b | dut %b %b %h | model %b %b %h",
               hclk_edge, hresetn, hsel, htrans, haddr, hwrite, hsize, hwdata, hready,
               dut_hreadyout, dut_hresp, dut_hrdata, ref_hreadyout, ref_hresp, ref_hrdata);
  end

  // ==========================================================================
  // Checks that do not rest on the model
  // ==========================================================================

  // out_valid timing and zero outputs while it is low
  always @(negedge clk) begin
    if (clk_defined) begin
      if (valid_expect >= 0 && dut_out_valid !== valid_expect[0])
        fail($sformatf("clk cycle %0d: out_valid is %b, the reset timing gives %0d (edge 0 at clk cycle %0d)",
                       clk_edge, dut_out_valid, valid_expect, edge_zero()));
      if (dut_out_valid === 1'b0 && (dut_out_sample !== '0 || dut_out_decision !== '0))
        fail($sformatf("clk cycle %0d: outputs not zero while out_valid is low", clk_edge));
    end
  end

  // two-cycle ERROR response, and idle outputs during a fabric reset
  logic last_hreadyout = 1'b1;
  logic last_hresp     = 1'b0;
  bit   read_completing = 1'b0;

  always @(negedge hclk) begin
    if (hclk_defined) begin
      if (dut_hresp === 1'b1 && dut_hreadyout === 1'b1 &&
          !(last_hresp === 1'b1 && last_hreadyout === 1'b0))
        fail($sformatf("hclk cycle %0d: ERROR completes without its first cycle", hclk_edge));
      if (last_hresp === 1'b1 && last_hreadyout === 1'b0 && hrst_low_edges < 3 &&
          !(dut_hresp === 1'b1 && dut_hreadyout === 1'b1))
        fail($sformatf("hclk cycle %0d: ERROR response not completed in its second cycle", hclk_edge));
      if (hrst_low_edges >= 3 &&
          (dut_hreadyout !== 1'b1 || dut_hresp !== 1'b0 || dut_hrdata !== '0))
        fail($sformatf("hclk cycle %0d: slave not idle during the fabric reset", hclk_edge));
      if (dut_hrdata !== '0 && !(read_completing && dut_hreadyout === 1'b1 && dut_hresp === 1'b0))
        fail($sformatf("hclk cycle %0d: hrdata %h outside the completion of a read",
                       hclk_edge, dut_hrdata));
      last_hreadyout = dut_hreadyout;
      last_hresp     = dut_hresp;
    end
  end

  // ==========================================================================
  // Symbols and the synthetic received signal
  // ==========================================================================

  function automatic int level_of(input logic [1:0] code);
    case (code)
      2'b00:   return -3;
      2'b01:   return -1;
      2'b11:   return 1;
      default: return 3;
    endcase
  endfunction

  function automatic logic [1:0] gray_of(input int level);
    case (level)
      -3:      return 2'b00;
      -1:      return 2'b01;
      1:       return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  // xorshift, so that both simulators draw the same symbols
  int unsigned seed = 32'h2545_f491;

  function automatic int unsigned draw();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int draw_level();
    return 2 * int'(draw() % 4) - 3;
  endfunction

  // Echo of each tile: a and b in 2^-4 samples, c in 2^-6 samples
  bit echo_on   [TILES];
  int echo_delay[TILES];
  int echo_a    [TILES][MAX_TAPS];
  int echo_b    [TILES][MAX_TAPS];
  int echo_c    [TILES][MAX_TAPS];
  int far_amplitude = 32;

  int tx_level  [HISTORY];
  int far_level [HISTORY];
  int drive_word_index;

  function automatic int wrap(input int symbol);
    return symbol & (HISTORY - 1);
  endfunction

  // exact_ok marks a symbol whose output must equal the far end symbol times L
  // when the coefficients match the echo: its sample is not clipped and its
  // tentative decision is right.
  bit exact_ok [HISTORY];

  function automatic int slice_level(input int value, input int level);
    if (value >= 32 * level)
      return 3;
    if (value >= 0)
      return 1;
    if (value >= -32 * level)
      return -1;
    return -3;
  endfunction

  function automatic int received(input int symbol);
    int value;
    int beat;
    int x;
    int f;
    f = far_level[wrap(symbol)];
    value = 64 * far_amplitude * f;
    beat = 0;
    for (int t = 0; t < TILES; t++) begin
      if (echo_on[t]) begin
        for (int k = 0; k < TAPS; k++) begin
          if (symbol - echo_delay[t] - k >= 0) begin
            x = tx_level[wrap(symbol - echo_delay[t] - k)];
            value += 4 * echo_a[t][k] * x + 4 * echo_b[t][k] * x * x;
            beat += f * echo_c[t][k] * x;
          end
        end
      end
    end
    value = (value + beat + 32) >>> 6;
    exact_ok[wrap(symbol)] = value <= 127 && value >= -128 &&
                             slice_level(16 * far_amplitude * f + beat / 4, far_amplitude) == f;
    if (value > 127)
      value = 127;
    if (value < -128)
      value = -128;
    return value;
  endfunction

  always @(posedge clk) begin
    #(0.2 * period_ns);
    drive_word_index = clk_edge + 1;
    for (int p = 0; p < PHASES; p++) begin
      int symbol;
      symbol = PHASES * drive_word_index + p;
      tx_level[wrap(symbol)]  = draw_level();
      far_level[wrap(symbol)] = draw_level();
      tx_symbol[2*p +: 2] = gray_of(tx_level[wrap(symbol)]);
    end
    for (int p = 0; p < PHASES; p++)
      rx_sample[8*p +: 8] = 8'(received(PHASES * drive_word_index + p));
  end

  // ==========================================================================
  // Output measurements
  // ==========================================================================

  // The output registers loaded at edge e hold word e-3.
  bit     exact_check    = 1'b0;
  int     exact_level    = 32;
  longint residual_sum   = 0;
  int     residual_words = 0;
  int     decision_errors = 0;
  int     valid_cycles   = 0;
  int     counted_cycles = 0;
  bit     count_throughput = 1'b0;

  always @(negedge clk) begin
    if (clk_defined && dut_out_valid === 1'b1) begin
      for (int p = 0; p < PHASES; p++) begin
        int symbol;
        int expected;
        int actual;
        symbol   = PHASES * (clk_edge - 3) + p;
        expected = exact_level * far_level[wrap(symbol)];
        actual   = int'($signed(dut_out_sample[8*p +: 8]));
        residual_sum += (actual > expected) ? actual - expected : expected - actual;
        if (dut_out_decision[2*p +: 2] !== gray_of(far_level[wrap(symbol)]))
          decision_errors++;
        if (exact_check && exact_ok[wrap(symbol)] && (actual != expected ||
                            dut_out_decision[2*p +: 2] !== gray_of(far_level[wrap(symbol)])))
          fail($sformatf("clk cycle %0d: word %0d%s not cancelled: out_sample %0d decision %b, far end %0d",
                         clk_edge, clk_edge - 3, phase_text(p), actual,
                         dut_out_decision[2*p +: 2], expected));
      end
      residual_words++;
    end
    if (count_throughput) begin
      counted_cycles++;
      if (dut_out_valid === 1'b1)
        valid_cycles++;
    end
  end

  task automatic clear_measure();
    residual_sum    = 0;
    residual_words  = 0;
    decision_errors = 0;
  endtask

  // mean absolute residual in 1/1000 sample
  function automatic int residual_milli();
    if (residual_words == 0)
      return 0;
    return int'(residual_sum * 1000 / (residual_words * PHASES));
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] CTRL   = 16'h0000;
  localparam logic [15:0] LEVEL  = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;

  localparam int DELAY  = 'h00;
  localparam int STEP   = 'h04;
  localparam int ACC_A  = 'h10;
  localparam int ACC_B  = 'h20;
  localparam int ACC_C  = 'h30;
  localparam int POW_A  = 'h40;
  localparam int POW_B  = 'h50;
  localparam int POW_C  = 'h60;

  function automatic logic [15:0] tile_address(input int tile, input int offset);
    return 16'(32'h1000 + 32'h100 * tile + offset);
  endfunction

  function automatic logic [31:0] delay_value(input int symbols);
    return {19'd0, 5'(symbols % 25), 2'd0, 6'(symbols / 25)};
  endfunction

  function automatic bit delay_in_window(input int tile, input logic [31:0] value);
    int words;
    int offset;
    words  = int'(value[5:0]);
    offset = int'(value[12:8]);
    return offset <= 24 && words >= 32 && 25 * words + offset <= 1350 - 25 * tile;
  endfunction

  // 0: unmapped, 1: top register, 2: tile register
  function automatic int decode(input logic [15:0] address);
    int offset;
    if (address == CTRL || address == LEVEL || address == STATUS)
      return 1;
    if (address < 16'h1000 || address >= 16'h1c00)
      return 0;
    offset = int'(address[7:0]);
    if (offset == DELAY || offset == STEP)
      return 2;
    if (offset >= ACC_A && offset < POW_C + 16 && (offset % 16) < 4 * TAPS && (offset % 4) == 0)
      return 2;
    return 0;
  endfunction

  function automatic bit is_adapted(input logic [15:0] address);
    return decode(address) == 2 && address[7:0] >= ACC_A;
  endfunction

  function automatic int expected_response(input bit write, input logic [15:0] address,
                                           input logic [2:0] size, input logic [31:0] data);
    if (size != 3'd2 || address[1:0] != 2'b00 || decode(address) == 0)
      return ERROR;
    if (write && decode(address) == 2 && address[7:0] == DELAY &&
        !delay_in_window(int'(address[11:8]), data))
      return ERROR;
    return OKAY;
  endfunction

  function automatic logic [31:0] written_value(input logic [15:0] address, input logic [31:0] data);
    int offset;
    if (address == CTRL)
      return data & 32'h1;
    if (address == LEVEL)
      return data & 32'h7f;
    offset = int'(address[7:0]);
    if (offset == DELAY)
      return data & 32'h1f3f;
    if (offset == STEP)
      return data & 32'h0f0f0f;
    if (offset < POW_A)
      return {{8{data[23]}}, data[23:0]};
    return data & 32'hffff;
  endfunction

  function automatic logic [31:0] reset_value(input logic [15:0] address);
    int offset;
    if (address == LEVEL)
      return 32'd32;
    if (decode(address) != 2)
      return 32'd0;
    offset = int'(address[7:0]);
    if (offset == DELAY)
      return 32'h20;
    if (offset >= POW_A)
      return 32'd256;
    return 32'd0;
  endfunction

  // ==========================================================================
  // Register shadow
  // ==========================================================================

  // Values as last written. A register missing from both maps holds its
  // reset value. Adaptation makes its registers unknown, and a write cut by a
  // fabric reset leaves two candidates.
  logic [31:0] shadow     [int];
  logic [31:0] shadow_alt [int];
  bit          unknown    [int];
  bit          adapting = 1'b0;

  task automatic shadow_reset();
    shadow.delete();
    shadow_alt.delete();
    unknown.delete();
    adapting = 1'b0;
  endtask

  task automatic forget_adapted();
    for (int t = 0; t < TILES; t++)
      for (int offset = ACC_A; offset < POW_C + 16; offset += 4)
        if (decode(tile_address(t, offset)) == 2) begin
          unknown[tile_address(t, offset)] = 1'b1;
          shadow.delete(tile_address(t, offset));
          shadow_alt.delete(tile_address(t, offset));
        end
  endtask

  task automatic shadow_write(input logic [15:0] address, input logic [31:0] data, input bit cut);
    logic [31:0] value;
    if (address == STATUS)
      return;
    value = written_value(address, data);
    if (adapting && is_adapted(address)) begin
      unknown[address] = 1'b1;
      return;
    end
    if (cut) begin
      if (unknown.exists(address))
        return;
      shadow_alt[address] = shadow.exists(address) ? shadow[address] : reset_value(address);
    end else begin
      shadow_alt.delete(address);
    end
    unknown.delete(address);
    shadow[address] = value;
    if (address == CTRL && value[0] == 1'b1) begin
      adapting = 1'b1;
      forget_adapted();
    end else if (address == CTRL && !cut) begin
      adapting = 1'b0;
    end
  endtask

  task automatic shadow_check(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] expected;
    if (address == STATUS || unknown.exists(address))
      return;
    expected = shadow.exists(address) ? shadow[address] : reset_value(address);
    if (shadow_alt.exists(address)) begin
      if (data !== expected && data !== shadow_alt[address])
        fail($sformatf("hclk cycle %0d: read of %h gives %h, neither the old %h nor the new %h",
                       hclk_edge, address, data, shadow_alt[address], expected));
      shadow_alt.delete(address);
      shadow[address] = data;
      return;
    end
    if (data !== expected)
      fail($sformatf("hclk cycle %0d: read of %h gives %h, last written %h",
                     hclk_edge, address, data, expected));
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    int          response;
    bit          done;
    bit          error;
    bit          cut;
    int          resets_at_issue;
    logic [31:0] rdata;
  } transfer_t;

  transfer_t transfers [TRANSFERS];
  int        transfer_count = 0;
  int        queued [$];
  int        address_id = -1;
  int        data_id    = -1;
  bit        sampled_ready;
  bit        sampled_resp;
  logic [31:0] sampled_rdata;
  bit        idle_noise = 1'b0;
  int        error_responses = 0;

  always @(negedge hclk) begin
    sampled_ready = (hready === 1'b1);
    sampled_resp  = (dut_hresp === 1'b1);
    sampled_rdata = dut_hrdata;
  end

  task automatic finish_transfer(input int id, input bit cut);
    transfer_t t;
    t = transfers[id];
    t.done  = 1'b1;
    t.cut   = cut;
    t.error = sampled_resp;
    t.rdata = sampled_rdata;
    transfers[id] = t;
    if (cut) begin
      if (t.write && compute_resets == t.resets_at_issue &&
          expected_response(1'b1, t.address, t.size, t.data) == OKAY)
        shadow_write(t.address, t.data, 1'b1);
      return;
    end
    if (t.error)
      error_responses++;
    if (t.response == OKAY && t.error)
      fail($sformatf("hclk cycle %0d: %s of %h got ERROR, OKAY expected",
                     hclk_edge, t.write ? "write" : "read", t.address));
    if (t.response == ERROR && !t.error)
      fail($sformatf("hclk cycle %0d: %s of %h got OKAY, ERROR expected",
                     hclk_edge, t.write ? "write" : "read", t.address));
    if (t.error || compute_resets != t.resets_at_issue)
      return;
    if (t.write)
      shadow_write(t.address, t.data, 1'b0);
    else
      shadow_check(t.address, t.rdata);
  endtask

  task automatic drive_idle();
    if (idle_noise && (draw() % 2) == 1) begin
      hsel   = 1'b1;
      htrans = 2'(draw() % 2);
      haddr  = 16'(draw());
      hwrite = 1'(draw());
      hsize  = 3'(draw());
    end else begin
      hsel   = 1'b0;
      htrans = 2'b00;
    end
  endtask

  always @(posedge hclk) begin
    #(HCLK_DRIVE);
    if (hrst_low_edges >= 3) begin
      if (data_id >= 0)
        finish_transfer(data_id, 1'b1);
      if (address_id >= 0)
        finish_transfer(address_id, 1'b1);
      data_id    = -1;
      address_id = -1;
      read_completing = 1'b0;
      drive_idle();
    end else if (sampled_ready) begin
      if (data_id >= 0)
        finish_transfer(data_id, 1'b0);
      data_id    = address_id;
      address_id = -1;
      read_completing = 1'b0;
      if (data_id >= 0) begin
        hwdata = transfers[data_id].data;
        read_completing = !transfers[data_id].write;
      end
      if (queued.size() > 0 && hresetn === 1'b1) begin
        address_id = queued.pop_front();
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = transfers[address_id].address;
        hwrite = transfers[address_id].write;
        hsize  = transfers[address_id].size;
        transfers[address_id].resets_at_issue = compute_resets;
      end else begin
        drive_idle();
      end
    end
  end

  function automatic int submit(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input int response = AUTO, input logic [2:0] size = 3'd2);
    int id;
    id = transfer_count;
    transfer_count++;
    transfers[id].write   = write;
    transfers[id].address = address;
    transfers[id].data    = data;
    transfers[id].size    = size;
    transfers[id].response = (response == AUTO) ? expected_response(write, address, size, data) : response;
    transfers[id].done    = 1'b0;
    transfers[id].error   = 1'b0;
    transfers[id].cut     = 1'b0;
    queued.push_back(id);
    return id;
  endfunction

  task automatic wait_done(input int id);
    while (!transfers[id].done)
      @(posedge hclk);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input int response = AUTO, input logic [2:0] size = 3'd2);
    int id;
    id = submit(1'b1, address, data, response, size);
    wait_done(id);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data,
                               input int response = AUTO, input logic [2:0] size = 3'd2);
    int id;
    id = submit(1'b0, address, 32'd0, response, size);
    wait_done(id);
    data = transfers[id].rdata;
  endtask

  task automatic read_back(input logic [15:0] address);
    logic [31:0] data;
    read_register(address, data);
  endtask

  // ==========================================================================
  // Coefficient registers of every tile
  // ==========================================================================

  // Offsets of the accumulators and power estimates, in address order
  function automatic int coefficient_offset(input int index);
    return ACC_A + 16 * (index / TAPS) + 4 * (index % TAPS);
  endfunction

  // Distinct values for every register and round. The a accumulators take
  // the whole range, and b and c are near full scale with a sign that
  // changes every two tiles and every round. Power estimates take every
  // leading-one position.
  function automatic logic [31:0] sweep_value(input int tile, input int index, input int round);
    int unsigned mixed;
    int          coefficient;
    mixed = 32'(tile * 3 * TAPS + index + 197 * round + 1) * 32'h9e37_79b1;
    if (index < TAPS)
      return 32'(mixed >> 8);
    if (index < 3 * TAPS) begin
      coefficient = 1536 + int'(mixed >> 23);
      if ((tile / 2 + round) % 2 == 1)
        coefficient = -coefficient;
      return {8'h00, 12'(coefficient), 12'(mixed)};
    end
    return 32'((mixed >> 16) >> ((tile + index + round) % 16)) | 32'd1;
  endfunction

  task automatic wait_transfers();
    while (queued.size() > 0 || address_id >= 0 || data_id >= 0)
      @(posedge hclk);
  endtask

  task automatic read_every_coefficient();
    for (int t = 0; t < TILES; t++)
      for (int index = 0; index < 6 * TAPS; index++)
        void'(submit(1'b0, tile_address(t, coefficient_offset(index)), 32'd0, OKAY));
    wait_transfers();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n changes 0.3 periods after a clk edge, hresetn just after an hclk edge.
  task automatic compute_reset_start();
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
  endtask

  task automatic compute_reset_end();
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic compute_reset(input real periods);
    compute_reset_start();
    #(periods * period_ns);
    rst_n = 1'b1;
  endtask

  // Returns just after the release, in the cycle where a transfer is served.
  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    #(HRESET_SKEW);
    hresetn = 1'b0;
    repeat (cycles)
      @(posedge hclk);
    #(HRESET_SKEW);
    hresetn = 1'b1;
  endtask

  // Waits for the hclk edge that loads the synchronized compute reset flag
  // with 0, given that rq2 falls at edge -1.
  task automatic wait_flag_release(input int edges_before);
    while (rst_rise_edge < 0 || clk_edge < edge_zero() - 1)
      @(clk_counted);
    repeat (2 - edges_before)
      @(posedge hclk);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic wait_valid();
    while (rst_rise_edge < 0 || clk_edge < edge_zero() + 67 || dut_out_valid !== 1'b1)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Traffic set-ups
  // ==========================================================================

  int step_value = 32'h000d0d0d;

  // Twelve echo clusters, each tile at its own delay, a few samples in all.
  task automatic set_workload_echo();
    int base_a [MAX_TAPS] = '{4, -2, 2, -1};
    int base_b [MAX_TAPS] = '{1, 0, -1, 0};
    int base_c [MAX_TAPS] = '{4, -2, 1, 0};
    int gain;
    far_amplitude = 28;
    exact_level   = 28;
    for (int t = 0; t < TILES; t++) begin
      echo_on[t]    = 1'b1;
      echo_delay[t] = 803 + 23 * t + 5 * (t % 3);
      gain          = (t % 2 == 0) ? 2 + t % 3 : -(1 + t % 4);
      for (int k = 0; k < MAX_TAPS; k++) begin
        echo_a[t][k] = base_a[k] * gain / 2;
        echo_b[t][k] = base_b[k] * gain / 2;
        echo_c[t][k] = base_c[k] * gain / 2;
      end
    end
  endtask

  task automatic configure_tiles();
    for (int t = 0; t < TILES; t++) begin
      void'(submit(1'b1, tile_address(t, DELAY), delay_value(echo_delay[t])));
      void'(submit(1'b1, tile_address(t, STEP), step_value));
    end
    write_register(LEVEL, far_amplitude);
  endtask

  task automatic start_up();
    int write_id;
    int read_id;
    repeat (4)
      @(posedge hclk);
    #(HRESET_SKEW);
    hresetn = 1'b1;
    wait_clk(12);
    compute_reset_end();

    // first transfer in the first cycle after the compute reset ends
    wait_flag_release(0);
    write_id = submit(1'b1, LEVEL, far_amplitude, OKAY);
    read_id  = submit(1'b0, LEVEL, 32'd0, OKAY);
    wait_done(read_id);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int windows;
    int window_cycles;
    int first_residual;
    int last_residual;
    int first_errors;
    int last_errors;
    if (!$value$plusargs("windows=%d", windows))
      windows = 6;
    if (!$value$plusargs("window_cycles=%d", window_cycles))
      window_cycles = 1000;

    set_workload_echo();
    start_up();
    configure_tiles();
    write_register(CTRL, 32'd1);
    wait_valid();
    count_throughput = 1'b1;

    for (int w = 0; w < windows; w++) begin
      clear_measure();
      wait_clk(window_cycles);
      $display("workload window %0d: mean residual %0d.%03d samples, %0d wrong decisions",
               w, residual_milli() / 1000, residual_milli() % 1000, decision_errors);
      if (w == 0) begin
        first_residual = residual_milli();
        first_errors   = decision_errors;
      end
      last_residual = residual_milli();
      last_errors   = decision_errors;
    end
    count_throughput = 1'b0;

    if (valid_cycles == counted_cycles)
      $display("FIGURE symbols_per_cycle %0d", PHASES);
    else
      $display("FIGURE symbols_per_cycle %0.3f", real'(PHASES * valid_cycles) / real'(counted_cycles));
    if (valid_cycles != counted_cycles)
      fail($sformatf("out_valid low in %0d of %0d sustained cycles",
                     counted_cycles - valid_cycles, counted_cycles));
    if (last_residual * 3 > first_residual)
      fail($sformatf("residual did not shrink: %0d to %0d millisamples", first_residual, last_residual));
    if (last_errors != 0)
      fail($sformatf("%0d wrong decisions in the last window", last_errors));

    // adapted state of every tile
    write_register(CTRL, 32'd0);
    read_every_coefficient();
  endtask

  // ==========================================================================
  // Run: window ends of tiles 0 and 11
  // ==========================================================================

  // Whole-sample coefficients cancel exactly, so every output equals the far
  // end symbol times L wherever the tentative decision is right.
  task automatic set_window_echo();
    int tile0_a [MAX_TAPS] = '{2, -1, 1, -2};
    int tile0_b [MAX_TAPS] = '{0, 1, 0, 0};
    int tile0_c [MAX_TAPS] = '{0, 0, 1, 0};
    int last_a  [MAX_TAPS] = '{-1, 2, -2, 1};
    int last_b  [MAX_TAPS] = '{0, 0, 0, 1};
    int last_c  [MAX_TAPS] = '{1, 0, 0, 0};
    far_amplitude = 20;
    exact_level   = 20;
    for (int t = 0; t < TILES; t++)
      echo_on[t] = 1'b0;
    echo_on[0]  = 1'b1;
    echo_on[11] = 1'b1;
    for (int k = 0; k < MAX_TAPS; k++) begin
      echo_a[0][k]  = 16 * tile0_a[k];
      echo_b[0][k]  = 16 * tile0_b[k];
      echo_c[0][k]  = 64 * tile0_c[k];
      echo_a[11][k] = 16 * last_a[k];
      echo_b[11][k] = 16 * last_b[k];
      echo_c[11][k] = 64 * last_c[k];
    end
  endtask

  task automatic write_coefficients(input int tile);
    for (int k = 0; k < TAPS; k++) begin
      void'(submit(1'b1, tile_address(tile, ACC_A + 4 * k), 32'(echo_a[tile][k]) << 12));
      void'(submit(1'b1, tile_address(tile, ACC_B + 4 * k), 32'(echo_b[tile][k]) << 12));
      void'(submit(1'b1, tile_address(tile, ACC_C + 4 * k), 32'(echo_c[tile][k]) << 12));
    end
  endtask

  task automatic set_delays(input int first, input int last);
    exact_check    = 1'b0;
    echo_delay[0]  = first;
    echo_delay[11] = last;
    write_register(tile_address(0, DELAY), delay_value(first), OKAY);
    write_register(tile_address(11, DELAY), delay_value(last), OKAY);
    read_back(tile_address(0, DELAY));
    read_back(tile_address(11, DELAY));
  endtask

  task automatic run_windows();
    int first [6] = '{800, 823, 824, 1350, 1349, 1348};
    int last  [6] = '{823, 824, 800, 1074, 1073, 1075};
    int start_residual;
    int end_residual;

    set_window_echo();
    start_up();
    write_coefficients(0);
    write_coefficients(11);
    wait_valid();

    // exact cancellation at each end
    for (int c = 0; c < 6; c++) begin
      set_delays(first[c], last[c]);
      wait_clk(60);
      clear_measure();
      exact_check = 1'b1;
      wait_clk(250);
      exact_check = 1'b0;
      $display("windows: tile 0 at %0d and tile 11 at %0d symbols, %0d words compared, mean residual %0d millisamples",
               first[c], last[c], residual_words, residual_milli());
    end

    // adaptation at each end, with every tile cancelling an echo of its own
    // so that no tile adapts on a bare error
    set_workload_echo();
    echo_delay[0]  = first[0];
    echo_delay[11] = last[0];
    configure_tiles();
    write_register(CTRL, 32'd1);
    wait_clk(3500);
    for (int c = 0; c < 6; c++) begin
      set_delays(first[c], last[c]);
      clear_measure();
      wait_clk(100);
      start_residual = residual_milli();
      wait_clk(1000);
      clear_measure();
      wait_clk(300);
      end_residual = residual_milli();
      read_back(tile_address(0, ACC_A + 4 * (c % TAPS)));
      read_back(tile_address(11, ACC_B + 4 * (c % TAPS)));
      $display("windows: adaptation with tile 0 at %0d and tile 11 at %0d symbols, residual %0d to %0d millisamples",
               first[c], last[c], start_residual, end_residual);
      if (end_residual > 400)
        fail($sformatf("tile 0 at %0d and tile 11 at %0d symbols: residual %0d millisamples after adaptation",
                       first[c], last[c], end_residual));
    end
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // Address phase of a transfer: the hclk edge that samples it.
  task automatic wait_address_phase(input int id);
    while (address_id != id)
      @(posedge hclk);
  endtask

  task automatic reconfigure_after_reset();
    configure_tiles();
    write_register(CTRL, 32'd1);
  endtask

  task automatic run_resets();
    int holdoffs [3] = '{1, 4, 5};
    int id;
    int read_id;
    logic [31:0] data;

    set_workload_echo();
    start_up();
    configure_tiles();
    write_register(CTRL, 32'd1);
    wait_valid();
    wait_clk(300);

    // compute reset alone, adaptation on
    $display("resets: compute reset in mid-traffic");
    compute_reset_start();
    wait_clk(20);
    write_register(LEVEL, 32'd40, ERROR);
    read_register(tile_address(3, STEP), data, ERROR);
    compute_reset_end();
    wait_flag_release(1);

    // Every tile register is read at its reset value before adaptation runs.
    // The last command on the configuration bus before the reset was the
    // CTRL write, which tile 0 decodes as a DELAY write, so a tile access
    // left valid through the reset shows in tile 0's delay.
    for (int t = 0; t < TILES; t++) begin
      void'(submit(1'b0, tile_address(t, DELAY), 32'd0, OKAY));
      void'(submit(1'b0, tile_address(t, STEP), 32'd0, OKAY));
    end
    read_every_coefficient();
    id = submit(1'b1, CTRL, 32'd1, OKAY);
    void'(submit(1'b0, STATUS, 32'd0, OKAY));
    read_id = submit(1'b0, CTRL, 32'd0, OKAY);
    wait_done(read_id);
    configure_tiles();
    wait_valid();
    wait_clk(400);
    read_register(STATUS, data, OKAY);
    if (data !== 32'd1)
      fail($sformatf("STATUS is %h with the outputs valid", data));
    for (int k = 0; k < TAPS; k++) begin
      read_back(tile_address(0, ACC_A + 4 * k));
      read_back(tile_address(11, ACC_C + 4 * k));
      read_back(tile_address(6, POW_B + 4 * k));
    end

    // fabric reset alone, with a write and a read in its first cycle
    $display("resets: fabric reset in mid-traffic");
    fabric_reset(5);
    void'(submit(1'b1, tile_address(3, STEP), 32'h00050607, OKAY));
    read_id = submit(1'b0, tile_address(3, STEP), 32'd0, OKAY);
    wait_done(read_id);
    wait_clk(50);

    // The rest reads values back, so adaptation is stopped.
    write_register(CTRL, 32'd0);
    write_register(tile_address(10, STEP), 32'h000a0b0c);
    write_register(tile_address(11, STEP), 32'h00010203);
    write_register(tile_address(2, ACC_B), 32'h00012345);

    // three-cycle fabric reset acting early in the tile read, as its
    // response reaches the chain's end, and as its acknowledge rises
    for (int late = 0; late < 3; late++) begin
      $display("resets: fabric reset acting %0d hclk cycles into a tile 11 read", holdoffs[late] + 4);
      id = submit(1'b0, tile_address(11, STEP), 32'd0, ANY);
      wait_address_phase(id);
      repeat (holdoffs[late])
        @(posedge hclk);
      fabric_reset(3);
      void'(submit(1'b0, tile_address(10, STEP), 32'd0, OKAY));
      void'(submit(1'b1, tile_address(9, DELAY), delay_value(900 + late), OKAY));
      read_back(tile_address(9, DELAY));
      read_back(tile_address(2, ACC_B));
    end

    // write cut by a fabric reset, read back whole or unchanged
    for (int late = 0; late < 4; late++) begin
      $display("resets: fabric reset %0d hclk cycles into a tile 11 write", 2 + 2 * late);
      id = submit(1'b1, tile_address(11, ACC_A + 4), 32'h00fedcba - late, ANY);
      wait_address_phase(id);
      repeat (1 + 2 * late)
        @(posedge hclk);
      fabric_reset(3);
      read_back(tile_address(11, ACC_A + 4));
    end

    // pulses of one and two cycles are ignored
    for (int cycles = 1; cycles <= 2; cycles++) begin
      $display("resets: %0d-cycle hresetn pulse during a read and while idle", cycles);
      id = submit(1'b0, tile_address(11, STEP), 32'd0, OKAY);
      wait_address_phase(id);
      repeat (4)
        @(posedge hclk);
      fabric_reset(cycles);
      wait_done(id);

      // A pulse in the decode cycle holds the request back until the
      // synchronized hresetn is high again.
      id = submit(1'b0, tile_address(10, STEP), 32'd0, OKAY);
      wait_address_phase(id);
      fabric_reset(cycles);
      wait_done(id);
      wait_clk(20);
      fabric_reset(cycles);
      void'(submit(1'b1, tile_address(8, STEP), 32'h00030303 + cycles, OKAY));
      read_back(tile_address(8, STEP));
    end

    // compute reset during an access, and a short pulse that the stretch shows
    $display("resets: compute reset during a tile 11 read");
    id = submit(1'b0, tile_address(11, STEP), 32'd0, ERROR);
    wait_address_phase(id);
    repeat (3)
      @(posedge hclk);
    compute_reset(40.0);
    wait_done(id);
    wait_flag_release(0);
    void'(submit(1'b1, tile_address(11, STEP), 32'h00070707, OKAY));
    read_back(tile_address(11, STEP));
    read_back(tile_address(10, STEP));
    wait_valid();
    wait_clk(20);

    $display("resets: short compute reset during a tile 5 write");
    id = submit(1'b1, tile_address(5, STEP), 32'h00040404, ERROR);
    wait_address_phase(id);
    repeat (5)
      @(posedge hclk);
    compute_reset(2.5);
    wait_done(id);
    wait_flag_release(0);
    read_back(tile_address(5, STEP));

    // The last command stays on the configuration bus through a compute
    // reset, and each tile must not perform it again as the reset ends.
    $display("resets: compute reset after a write to each tile");
    for (int t = 0; t < TILES; t++) begin
      write_register(tile_address(t, STEP), 32'h00010203 + 32'(t), OKAY);
      compute_reset(40.0);
      wait_flag_release(0);
      read_back(tile_address(t, STEP));
    end
    wait_valid();

    // The reset flag rises while the write waits to raise its request.
    $display("resets: compute reset as a tile 2 write is decoded");
    id = submit(1'b1, tile_address(2, STEP), 32'h00090909, ERROR);
    wait_address_phase(id);
    compute_reset(40.0);
    wait_done(id);
    wait_flag_release(0);
    read_back(tile_address(2, STEP));
    write_register(CTRL, 32'd1);
    wait_valid();
    wait_clk(200);
  endtask

  // ==========================================================================
  // Run: ERROR responses
  // ==========================================================================

  task automatic access_both(input logic [15:0] address, input logic [2:0] size = 3'd2);
    logic [31:0] data;
    write_register(address, 32'h0000_0011, AUTO, size);
    read_register(address, data, AUTO, size);
  endtask

  task automatic run_errors();
    int id;
    logic [31:0] data;
    logic [15:0] unmapped [$];

    set_workload_echo();
    start_up();
    configure_tiles();
    wait_valid();

    $display("errors: sizes");
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        access_both(LEVEL, 3'(size));
        access_both(tile_address(4, STEP), 3'(size));
      end
    read_back(LEVEL);
    read_back(tile_address(4, STEP));

    $display("errors: alignment");
    for (int low = 1; low < 4; low++) begin
      access_both(16'(CTRL + low));
      access_both(tile_address(0, DELAY + low));
      access_both(tile_address(11, ACC_C + low));
    end

    $display("errors: unmapped addresses");
    unmapped = '{16'h000c, 16'h0010, 16'h0100, 16'h0ffc,
                 16'h1008, 16'h100c, 16'h1070, 16'h10fc, 16'h1b0c, 16'h1bf0,
                 16'h1c00, 16'h1c04, 16'h1d10, 16'h2000, 16'h8000, 16'hfffc};
    // A tap 3 address is refused here and never reaches a tile, so a tile
    // decode of the highest tap that also matched tap 3 could not be seen.
    if (TAPS < 4)
      unmapped.push_back(tile_address(7, ACC_B + 4 * TAPS));
    foreach (unmapped[a])
      access_both(unmapped[a]);
    read_back(CTRL);

    $display("errors: delays outside the window");
    write_register(tile_address(0, DELAY), delay_value(799));
    write_register(tile_address(0, DELAY), delay_value(1351));
    write_register(tile_address(0, DELAY), 32'h0000_1920);
    write_register(tile_address(0, DELAY), 32'hffff_ffff);
    write_register(tile_address(11, DELAY), delay_value(799));
    write_register(tile_address(11, DELAY), delay_value(1076));
    write_register(tile_address(11, DELAY), 32'h0000_1f20);
    write_register(tile_address(5, DELAY), delay_value(1226));
    read_back(tile_address(0, DELAY));
    read_back(tile_address(11, DELAY));
    read_back(tile_address(5, DELAY));
    write_register(tile_address(0, DELAY), delay_value(1350), OKAY);
    write_register(tile_address(11, DELAY), delay_value(1075), OKAY);
    write_register(tile_address(5, DELAY), delay_value(1225), OKAY);
    write_register(tile_address(7, DELAY), 32'hfffe_e020, OKAY);
    read_back(tile_address(0, DELAY));
    read_back(tile_address(11, DELAY));
    read_back(tile_address(5, DELAY));
    read_back(tile_address(7, DELAY));

    $display("errors: reserved bits");
    write_register(LEVEL, 32'hffff_ff9c);
    read_back(LEVEL);
    write_register(tile_address(3, STEP), 32'hffff_ffff);
    read_back(tile_address(3, STEP));
    write_register(tile_address(3, ACC_A), 32'hff80_0001);
    write_register(tile_address(3, ACC_B + 4), 32'h007f_ffff);
    write_register(tile_address(3, POW_C), 32'hffff_1234);
    read_back(tile_address(3, ACC_A));
    read_back(tile_address(3, ACC_B + 4));
    read_back(tile_address(3, POW_C));
    write_register(STATUS, 32'd0, OKAY);
    read_register(STATUS, data, OKAY);
    if (data !== 32'd1)
      fail($sformatf("STATUS is %h with the outputs valid", data));

    // If the command registers also loaded in ready cycles without a
    // transfer, no port would show it. The compute side takes the command
    // only while its synchronized request is high, and such a load comes one
    // hclk cycle or more after the request falls, when that request has
    // already left the synchronizer.
    $display("errors: idle and busy transfers, and a stretched bus ready");
    idle_noise = 1'b1;
    for (int n = 0; n < 8; n++) begin
      repeat (3)
        @(posedge hclk);
      read_back(tile_address(n, DELAY));
    end
    idle_noise = 1'b0;
    for (int n = 0; n < 3; n++) begin
      @(posedge hclk);
      #(HCLK_DRIVE / 2.0);
      hready_hold = 1'b1;
      id = submit(1'b0, LEVEL, 32'd0, OKAY);
      repeat (n + 1)
        @(posedge hclk);
      #(HCLK_DRIVE / 2.0);
      hready_hold = 1'b0;
      wait_done(id);
    end

    $display("errors: accesses during a compute reset");
    compute_reset_start();
    wait_clk(24);
    read_register(CTRL, data, ERROR);
    write_register(LEVEL, 32'd30, ERROR);
    read_register(tile_address(5, DELAY), data, ERROR);
    write_register(tile_address(11, ACC_A), 32'h1, ERROR);
    write_register(tile_address(0, DELAY), delay_value(900), ERROR);
    compute_reset_end();
    wait_flag_release(0);
    read_back(LEVEL);
    read_back(tile_address(5, DELAY));
    read_back(tile_address(11, ACC_A));
    write_register(LEVEL, far_amplitude, OKAY);
    wait_valid();
    wait_clk(50);
  endtask

  // ==========================================================================
  // Run: requests that meet
  // ==========================================================================

  task automatic run_collisions();
    int id;
    logic [31:0] data;

    set_workload_echo();
    start_up();
    configure_tiles();
    write_register(CTRL, 32'd1);
    wait_valid();
    wait_clk(1200);

    $display("collisions: accumulator writes and reads under adaptation");
    write_register(tile_address(0, ACC_A), 32'd0);
    read_back(tile_address(0, ACC_A));
    write_register(tile_address(6, ACC_C + 4), 32'h0001_2345);
    write_register(tile_address(11, ACC_B + 8), 32'h00ff_f000);
    write_register(tile_address(2, POW_A + 4 * (TAPS - 1)), 32'h0000_0100);
    read_back(tile_address(6, ACC_C + 4));
    read_back(tile_address(11, ACC_B + 8));
    read_back(tile_address(2, POW_A + 4 * (TAPS - 1)));
    for (int n = 0; n < 4; n++)
      read_back(tile_address(0, ACC_A + 4 * n % (4 * TAPS)));

    $display("collisions: delay change while traffic runs");
    void'(submit(1'b1, tile_address(4, DELAY), delay_value(echo_delay[4] + 1)));
    for (int n = 0; n < 3; n++)
      read_back(tile_address(4, ACC_A + 4 * n));
    wait_clk(200);
    void'(submit(1'b1, tile_address(4, DELAY), delay_value(echo_delay[4])));
    read_back(tile_address(4, ACC_A));
    read_back(tile_address(4, DELAY));
    write_register(tile_address(0, DELAY), delay_value(echo_delay[0] + 25));
    wait_clk(100);
    write_register(tile_address(0, DELAY), delay_value(echo_delay[0]));
    read_back(tile_address(0, ACC_B));

    $display("collisions: step, level and enable writes while traffic runs");
    write_register(tile_address(7, STEP), 32'h000f0f0f);
    wait_clk(100);
    write_register(tile_address(7, STEP), 32'h0);
    read_back(tile_address(7, ACC_A));
    write_register(LEVEL, 32'd30);
    wait_clk(100);
    write_register(LEVEL, 32'd27);
    wait_clk(60);
    write_register(LEVEL, 32'd28);
    write_register(CTRL, 32'd0);
    write_register(CTRL, 32'd1);
    wait_clk(50);
    write_register(CTRL, 32'd0);
    wait_clk(50);
    for (int t = 0; t < TILES; t += 4)
      for (int k = 0; k < TAPS; k++)
        read_back(tile_address(t, ACC_C + 4 * k));
    write_register(CTRL, 32'd1);
    wait_clk(200);
    write_register(CTRL, 32'd0);
    read_every_coefficient();
  endtask

  // ==========================================================================
  // Run: coefficient registers and saturation
  // ==========================================================================

  task automatic run_registers();
    set_workload_echo();
    start_up();
    configure_tiles();
    wait_valid();

    // Ascending address order shows a write that also lands on a lower tap.
    $display("registers: every accumulator and power estimate written and read back");
    for (int t = 0; t < TILES; t++)
      for (int index = 0; index < 6 * TAPS; index++)
        void'(submit(1'b1, tile_address(t, coefficient_offset(index)), sweep_value(t, index, 0), OKAY));
    read_every_coefficient();

    // Pairs of tiles with full-scale b and c of one sign drive the partial
    // sums into a rail, and the next pair drives them into the other. The
    // second round swaps the signs, with its writes in descending order,
    // which shows a write that also lands on a higher tap.
    //
    // A local P sum is at most 3 x 24,573 and an incoming one 32,768 in
    // magnitude, so the top two bits of the 19-bit total are always equal,
    // and a fault that removes the top bit from the overflow test cannot be
    // seen. Tile 11 cannot saturate Q, because its input is zero and its
    // local Q sum is at most 3 x 3 x 2,048.
    $display("registers: partial sums at both rails");
    wait_clk(200);
    for (int t = TILES - 1; t >= 0; t--)
      for (int index = 3 * TAPS - 1; index >= TAPS; index--)
        void'(submit(1'b1, tile_address(t, coefficient_offset(index)), sweep_value(t, index, 1), OKAY));
    wait_transfers();
    wait_clk(200);
    for (int t = 0; t < TILES; t++)
      for (int index = TAPS; index < 3 * TAPS; index++)
        void'(submit(1'b0, tile_address(t, coefficient_offset(index)), 32'd0, OKAY));
    wait_transfers();

    // The estimates below 64 are outside the adapted range, where only a
    // write can put them, and give normalization shifts of 0 to 5.
    $display("registers: adaptation from power estimates below 64");
    for (int t = TILES - 1; t >= 0; t--)
      for (int index = 6 * TAPS - 1; index >= 3 * TAPS; index--)
        void'(submit(1'b1, tile_address(t, coefficient_offset(index)),
                     sweep_value(t, index, 2) & 32'h3f, OKAY));
    write_register(CTRL, 32'd1);
    wait_clk(60);
    write_register(CTRL, 32'd0);
    read_every_coefficient();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  real watchdog_ns;

  initial begin
    #(0.001);
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 60000.0;
    fork
      begin
        #(watchdog_ns);
        $display("watchdog: run %s still busy after %0.0f ns", test, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test)
      "workload":   run_workload();
      "windows":    run_windows();
      "resets":     run_resets();
      "errors":     run_errors();
      "collisions": run_collisions();
      "registers":  run_registers();
      default:      fail($sformatf("unknown run %s", test));
    endcase

    wait_clk(20);
    $display("run %s: %0d clk cycles, %0d transfers, %0d ERROR responses",
             test, clk_edge, transfer_count, error_responses);
    $display("FIGURE cycles %0d", clk_edge);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", mismatches);
    $finish;
  end

endmodule
