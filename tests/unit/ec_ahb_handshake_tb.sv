// ============================================================================
// ec_ahb_handshake_tb.sv : AHB-Lite slave and crossing unit test
// ============================================================================

`timescale 1ps/1ps

module ec_ahb_handshake_tb;

  localparam int TILES = 12;

  localparam logic [15:0] CTRL   = 16'h0000;
  localparam logic [15:0] LEVEL  = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;

  localparam logic [2:0] WORD = 3'b010;
  localparam logic [2:0] HALF = 3'b001;

  localparam logic OKAY  = 1'b0;
  localparam logic ERROR = 1'b1;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  // The second pass slows the compute clock to 10 ns, so that an abandoned
  // access is still in flight when the next request rises.
  int clk_period = 941;

  always begin
    #(clk_period / 2) clk = 1'b1;
    #(clk_period - clk_period / 2) clk = 1'b0;
  end

  always #2000 hclk = !hclk;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic                   hsel   = 1'b0;
  logic [15:0]            haddr  = '0;
  logic [1:0]             htrans = 2'b00;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize  = WORD;
  logic [31:0]            hwdata = '0;
  logic                   hreadyout;
  logic                   hresp;
  logic [31:0]            hrdata;

  logic                   rq1;
  logic                   rq2;
  logic                   req;
  logic                   ack;
  logic                   cmd_top;
  logic                   cmd_write;
  logic [9:0]             cmd_addr;
  logic [23:0]            cmd_wdata;
  logic [31:0]            read_data;
  logic                   adapt_enable;
  logic [6:0]             level;
  logic                   bus_valid;
  logic                   bus_write;
  logic [9:0]             bus_addr;
  logic [23:0]            bus_wdata;
  logic                   cfg_valid;
  logic                   cfg_write;
  logic [9:0]             cfg_addr;
  logic [23:0]            cfg_wdata;
  logic [TILES-1:0]       tile_rvalid;
  logic [TILES-1:0][31:0] tile_rdata;
  logic                   chain_rvalid;
  logic [31:0]            chain_rdata;

  ec_reset_control u_reset_control (
    .clk   (clk),
    .rst_n (rst_n),
    .rq1   (rq1),
    .rq2   (rq2)
  );

  ec_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans_active (htrans[1]),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hreadyout),
    .hwdata        (hwdata[23:0]),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .req           (req),
    .cmd_top       (cmd_top),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .ack           (ack),
    .read_data     (read_data),
    .compute_reset (rq2)
  );

  ec_config_compute u_config_compute (
    .clk          (clk),
    .reset        (rq2),
    .req          (req),
    .cmd_top      (cmd_top),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .ack          (ack),
    .read_data    (read_data),
    .out_valid    (1'b0),
    .adapt_enable (adapt_enable),
    .level        (level),
    .bus_valid    (bus_valid),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .chain_rvalid (chain_rvalid),
    .chain_rdata  (chain_rdata)
  );

  ec_config_bus u_config_bus (
    .clk       (clk),
    .reset     (rq2),
    .bus_valid (bus_valid),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata)
  );

  ec_readback_chain u_readback_chain (
    .clk          (clk),
    .reset        (rq2),
    .tile_rvalid  (tile_rvalid),
    .tile_rdata   (tile_rdata),
    .chain_rvalid (chain_rvalid),
    .chain_rdata  (chain_rdata)
  );

  // --------------------------------------------------------------------------
  // Tile register model
  // --------------------------------------------------------------------------
  // Each tile registers the bus one edge after the north channel and answers
  // at the next edge, as the tiles do. Words are stored in 24 bits and read
  // sign-extended.
  logic [23:0]            tile_word [TILES][64];
  logic                   tile_reset;
  logic                   tile_valid;
  logic                   tile_write;
  logic [9:0]             tile_addr;
  logic [23:0]            tile_wdata;

  always_ff @(posedge clk) begin
    tile_reset <= rq1;
    tile_valid <= cfg_valid && !tile_reset;
    tile_write <= cfg_write;
    tile_addr  <= cfg_addr;
    tile_wdata <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (tile_reset) begin
        for (int w = 0; w < 64; w++)
          tile_word[t][w] <= 24'h000000;
        tile_rvalid[t] <= 1'b0;
        tile_rdata[t]  <= '0;
      end else if (tile_valid && int'(tile_addr[9:6]) == t) begin
        tile_rvalid[t] <= 1'b1;
        tile_rdata[t]  <= tile_write ? 32'd0 : {{8{tile_word[t][tile_addr[5:0]][23]}}, tile_word[t][tile_addr[5:0]]};
        if (tile_write)
          tile_word[t][tile_addr[5:0]] <= tile_wdata;
      end else begin
        tile_rvalid[t] <= 1'b0;
        tile_rdata[t]  <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int failures = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      failures++;
      $display("FAIL %s: 0x%08h, expected 0x%08h", what, seen, expected);
    end
  endtask

  // hrdata is zero in every cycle that does not complete a read.
  always @(posedge hclk) begin
    if (hresetn && !hreadyout && hrdata !== 32'd0)
      check("hrdata outside completion", hrdata, 32'd0);
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------
  // The address phase is driven from a falling edge at which hreadyout is
  // high. The data phase runs until hreadyout, and an ERROR must be the
  // two-cycle response.
  task automatic address_phase(input logic write, input logic [15:0] address, input logic [2:0] size);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;
  endtask

  task automatic data_phase(input logic [31:0] data, output logic response, output logic [31:0] rdata);
    bit error_first;

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    error_first = 1'b0;
    while (!hreadyout) begin
      if (hresp)
        error_first = 1'b1;
      @(negedge hclk);
    end
    response = hresp;
    rdata    = hrdata;
    if (hresp && !error_first)
      check("ERROR without its first cycle", 32'(error_first), 32'd1);
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [2:0] size,
                        input logic [31:0] data, output logic response, output logic [31:0] rdata);
    @(negedge hclk);
    while (!hreadyout)
      @(negedge hclk);
    address_phase(write, address, size);
    data_phase(data, response, rdata);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [2:0] size,
                              input logic expected, input string what);
    logic        response;
    logic [31:0] rdata;
    access(1'b1, address, size, data, response, rdata);
    check({what, " response"}, 32'(response), 32'(expected));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic expected, input logic [31:0] value,
                             input string what);
    logic        response;
    logic [31:0] rdata;
    access(1'b0, address, WORD, 32'd0, response, rdata);
    check({what, " response"}, 32'(response), 32'(expected));
    check({what, " data"}, rdata, expected == OKAY ? value : 32'd0);
  endtask

  // hresetn is low at the given number of rising edges and is raised at the
  // falling edge after the last of them.
  task automatic fabric_reset(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge hclk);
      if (cycle >= 3) begin
        check("hreadyout in fabric reset", 32'(hreadyout), 32'd1);
        check("hresp in fabric reset", 32'(hresp), 32'd0);
        check("hrdata in fabric reset", hrdata, 32'd0);
      end
    end
    hresetn = 1'b1;
  endtask

  task automatic wait_req;
    while (!req)
      @(negedge hclk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  localparam logic [15:0] TILE0_DELAY  = 16'h1000;
  localparam logic [15:0] TILE11_DELAY = 16'h1B00;
  localparam logic [15:0] TILE11_ACC   = 16'h1B10;
  localparam logic [15:0] TILE3_ACC    = 16'h1320;

  task automatic run_sequence;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge clk);
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;

    // Compute domain still in reset
    read_expect(LEVEL, ERROR, 32'd0, "access in compute reset");
    rst_n = 1'b1;
    repeat (60) @(posedge clk);

    // Top registers
    read_expect(LEVEL, OKAY, 32'd32, "LEVEL reset value");
    write_expect(LEVEL, 32'hFFFF_FF55, WORD, OKAY, "LEVEL write");
    read_expect(LEVEL, OKAY, 32'h0000_0055, "LEVEL read");
    write_expect(CTRL, 32'd1, WORD, OKAY, "CTRL write");
    read_expect(CTRL, OKAY, 32'd1, "CTRL read");
    check("adaptation enable", 32'(adapt_enable), 32'd1);
    write_expect(STATUS, 32'd1, WORD, OKAY, "STATUS write");
    read_expect(STATUS, OKAY, 32'd0, "STATUS read");

    // Refused accesses
    write_expect(LEVEL, 32'd7, HALF, ERROR, "halfword write");
    read_expect(16'h000C, ERROR, 32'd0, "unmapped top word");
    read_expect(16'h1C00, ERROR, 32'd0, "tile 12");
    read_expect(16'h1008, ERROR, 32'd0, "unmapped tile word");
    read_expect(16'h1070, ERROR, 32'd0, "tile word above the coefficients");
    if (ec_pkg::TAPS < 4)
      read_expect(16'(16'h1010 + 4 * ec_pkg::TAPS), ERROR, 32'd0, "accumulator above TAPS");
    read_expect(16'h1002, ERROR, 32'd0, "unaligned address");
    read_expect(LEVEL, OKAY, 32'h0000_0055, "LEVEL after refusals");

    // Tile accesses through the bus and the read-back chain
    write_expect(TILE11_ACC, 32'h00AB_CDEF, WORD, OKAY, "tile 11 write");
    read_expect(TILE11_ACC, OKAY, 32'hFFAB_CDEF, "tile 11 read");
    write_expect(TILE3_ACC, 32'h0012_3456, WORD, OKAY, "tile 3 write");
    read_expect(TILE3_ACC, OKAY, 32'h0012_3456, "tile 3 read");

    // Delay window
    write_expect(TILE11_DELAY, 32'h0000_002B, WORD, OKAY, "tile 11 delay at its top");
    write_expect(TILE11_DELAY, 32'h0000_012B, WORD, ERROR, "tile 11 delay above its top");
    write_expect(TILE0_DELAY, 32'h0000_1820, WORD, OKAY, "tile 0 delay at its bottom with offset 24");
    write_expect(TILE0_DELAY, 32'h0000_0036, WORD, OKAY, "tile 0 delay at its top");
    write_expect(TILE0_DELAY, 32'h0000_0136, WORD, ERROR, "tile 0 delay above its top");
    write_expect(TILE0_DELAY, 32'h0000_181F, WORD, ERROR, "tile 0 delay below 32 words");
    write_expect(TILE0_DELAY, 32'h0000_1920, WORD, ERROR, "tile 0 offset of 25");
    read_expect(TILE11_DELAY, OKAY, 32'h0000_002B, "tile 11 delay kept");

    // Fabric reset of three cycles during a tile 11 read, then a read of
    // LEVEL whose address phase is in the first cycle after release
    fork
      begin
        logic        response;
        logic [31:0] rdata;
        access(1'b0, TILE11_ACC, WORD, 32'd0, response, rdata);
        check("read cut by fabric reset", rdata, 32'd0);
      end
      begin
        logic        response;
        logic [31:0] rdata;
        wait_req();
        fabric_reset(3);
        address_phase(1'b0, LEVEL, WORD);
        data_phase(32'd0, response, rdata);
        check("first read after fabric reset response", 32'(response), 32'(OKAY));
        check("first read after fabric reset data", rdata, 32'h0000_0055);
      end
    join
    write_expect(TILE3_ACC, 32'h0000_0777, WORD, OKAY, "tile 3 write after fabric reset");
    read_expect(TILE3_ACC, OKAY, 32'h0000_0777, "tile 3 read after fabric reset");

    // A two-cycle pulse is ignored
    fork
      read_expect(TILE11_ACC, OKAY, 32'hFFAB_CDEF, "read across a short pulse");
      begin
        wait_req();
        fabric_reset(2);
      end
    join

    // Compute reset during a tile 11 read
    fork
      read_expect(TILE11_ACC, ERROR, 32'd0, "read cut by compute reset");
      begin
        wait_req();
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (60) @(posedge clk);
    read_expect(LEVEL, OKAY, 32'd32, "LEVEL after compute reset");
    read_expect(TILE11_ACC, OKAY, 32'd0, "tile 11 after compute reset");
  endtask

  initial begin
    run_sequence();
    clk_period = 10000;
    run_sequence();

    if (failures == 0)
      $display("PASS ec_ahb_handshake_tb");
    else
      $error("%0d checks failed", failures);
    $finish;
  end

  initial begin
    #40000000;
    $error("time-out");
    $finish;
  end

endmodule
