// ============================================================================
// arvika_ec.sv : echo canceller top with twelve tiles
// ============================================================================

module arvika_ec
  import ec_pkg::*;
(
  // Compute clock domain
  input  logic         clk,
  input  logic         rst_n,
  input  logic [199:0] rx_sample,
  input  logic [49:0]  tx_symbol,
  output logic [199:0] out_sample,
  output logic [49:0]  out_decision,
  output logic         out_valid,

  // AHB-Lite slave
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  // hburst and hprot are ignored, and so are htrans[0] and hwdata[31:24]
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int TILES = 12;

  logic                    rq1;
  logic                    rq2;
  logic                    tile_reset_n;
  logic                    filled;
  logic                    adapt_enable;
  logic [6:0]              level;
  logic [PHASES-1:0][16:0] stage2_y;
  logic [PHASES-1:0][1:0]  stage2_tentative;
  logic                    err_valid;
  logic [4:0]              err_phase;
  logic [9:0]              err_value;
  logic [1:0]              err_decision;

  logic                    req;
  logic                    ack;
  logic                    cmd_top;
  logic                    cmd_write;
  logic [9:0]              cmd_addr;
  logic [23:0]             cmd_wdata;
  logic [31:0]             read_data;
  logic                    bus_valid;
  logic                    bus_write;
  logic [9:0]              bus_addr;
  logic [23:0]             bus_wdata;
  logic                    cfg_valid;
  logic                    cfg_write;
  logic [9:0]              cfg_addr;
  logic [23:0]             cfg_wdata;
  logic [TILES-1:0]        tile_rvalid;
  logic [TILES-1:0][31:0]  tile_rdata;
  logic                    chain_rvalid;
  logic [31:0]             chain_rdata;

  // Link i is driven by tile i, and link TILES enters tile 11 from the west.
  // Tile 0's feedthrough and scan outputs end there.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES:0][49:0]    ft_link;
  logic [TILES:0][399:0]   psl_link;
  logic [TILES:0][399:0]   psx_link;
  logic [TILES:0][7:0]     scan_link;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Compute reset
  // --------------------------------------------------------------------------
  ec_reset_control u_reset_control (
    .clk   (clk),
    .rst_n (rst_n),
    .rq1   (rq1),
    .rq2   (rq2)
  );

  assign tile_reset_n = !rq1;

  ec_fill_counter u_fill_counter (
    .clk    (clk),
    .reset  (rq2),
    .filled (filled)
  );

  // --------------------------------------------------------------------------
  // Transmit bus
  // --------------------------------------------------------------------------
  ec_tx_bus u_tx_bus (
    .clk       (clk),
    .tx_symbol (tx_symbol),
    .west_word (ft_link[TILES])
  );

  // --------------------------------------------------------------------------
  // Decision and error broadcast
  // --------------------------------------------------------------------------
  ec_decision u_decision (
    .clk              (clk),
    .reset            (rq2),
    .filled           (filled),
    .level            (level),
    .rx_sample        (rx_sample),
    .linear_sum       (psl_link[0]),
    .cross_sum        (psx_link[0]),
    .stage2_y         (stage2_y),
    .stage2_tentative (stage2_tentative),
    .out_sample       (out_sample),
    .out_decision     (out_decision),
    .out_valid        (out_valid)
  );

  ec_error_select u_error_select (
    .clk              (clk),
    .reset            (rq2),
    .filled           (filled),
    .adapt_enable     (adapt_enable),
    .level            (level),
    .stage2_y         (stage2_y),
    .stage2_tentative (stage2_tentative),
    .err_valid        (err_valid),
    .err_phase        (err_phase),
    .err_value        (err_value),
    .err_decision     (err_decision)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  ec_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans_active (htrans[1]),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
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
    .out_valid    (out_valid),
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
  // Tile row
  // --------------------------------------------------------------------------
  assign psl_link[TILES]  = '0;
  assign psx_link[TILES]  = '0;
  assign scan_link[TILES] = scan_in[7:0];

  ec_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (tile_reset_n),
    .tile_id      (4'd0),
    .ft_in        (ft_link[1]),
    .ft_out       (ft_link[0]),
    .psl_in       (psl_link[1]),
    .psl_out      (psl_link[0]),
    .psx_in       (psx_link[1]),
    .psx_out      (psx_link[0]),
    .err_valid    (err_valid),
    .err_phase    (err_phase),
    .err_value    (err_value),
    .err_decision (err_decision),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (tile_rvalid[0]),
    .cfg_rdata    (tile_rdata[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[1]),
    .scan_out     (scan_link[0])
  );

  ec_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (tile_reset_n),
    .tile_id      (4'd1),
    .ft_in        (ft_link[2]),
    .ft_out       (ft_link[1]),
    .psl_in       (psl_link[2]),
    .psl_out      (psl_link[1]),
    .psx_in       (psx_link[2]),
    .psx_out      (psx_link[1]),
    .err_valid    (err_valid),
    .err_phase    (err_phase),
    .err_value    (err_value),
    .err_decision (err_decision),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (tile_rvalid[1]),
    .cfg_rdata    (tile_rdata[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[2]),
    .scan_out     (scan_link[1])
  );

  ec_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (tile_reset_n),
    .tile_id      (4'd2),
    .ft_in        (ft_link[3]),
    .ft_out       (ft_link[2]),
    .psl_in       (psl_link[3]),
    .psl_out      (psl_link[2]),
    .psx_in       (psx_link[3]),
    .psx_out      (psx_link[2]),
    .err_valid    (err_valid),
    .err_phase    (err_phase),
    .err_value    (err_value),
    .err_decision (err_decision),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (tile_rvalid[2]),
    .cfg_rdata    (tile_rdata[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[3]),
    .scan_out     (scan_link[2])
  );

  ec_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (tile_reset_n),
    .tile_id      (4'd3),
    .ft_in        (ft_link[4]),
    .ft_out       (ft_link[3]),
    .psl_in       (psl_link[4]),
    .psl_out      (psl_link[3]),
    .psx_in       (psx_link[4]),
    .psx_out      (psx_link[3]),
    .err_valid    (err_valid),
    .err_phase    (err_phase),
    .err_value    (err_value),
    .err_decision (err_decision),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (tile_rvalid[3]),
    .cfg_rdata    (tile_rdata[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[4]),
    .scan_out     (scan_link[3])
  );

  ec_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (tile_reset_n),
    .tile_id      (4'd4),
    .ft_in        (ft_link[5]),
    .ft_out       (ft_link[4]),
    .psl_in       (psl_link[5]),
    .psl_out      (psl_link[4]),
    .psx_in       (psx_link[5]),
    .psx_out      (psx_link[4]),
    .err_valid    (err_valid),
    .err_phase    (err_phase),
    .err_value    (err_value),
    .err_decision (err_decision),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (tile_rvalid[4]),
    .cfg_rdata    (tile_rdata[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[5]),
    .scan_out     (scan_link[4])
  );

  ec_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (tile_reset_n),
    .tile_id      (4'd5),
    .ft_in        (ft_link[6]),
    .ft_out       (ft_link[5]),
    .psl_in       (psl_link[6]),
    .psl_out      (psl_link[5]),
    .psx_in       (psx_link[6]),
    .psx_out      (psx_link[5]),
    .err_valid    (err_valid),
    .err_phase    (err_phase),
    .err_value    (err_value),
    .err_decision (err_decision),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (tile_rvalid[5]),
    .cfg_rdata    (tile_rdata[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[6]),
    .scan_out     (scan_link[5])
  );

  ec_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (tile_reset_n),
    .tile_id      (4'd6),
    .ft_in        (ft_link[7]),
    .ft_out       (ft_link[6]),
    .psl_in       (psl_link[7]),
    .psl_out      (psl_link[6]),
    .psx_in       (psx_link[7]),
    .psx_out      (psx_link[6]),
    .err_valid    (err_valid),
    .err_phase    (err_phase),
    .err_value    (err_value),
    .err_decision (err_decision),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (tile_rvalid[6]),
    .cfg_rdata    (tile_rdata[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[7]),
    .scan_out     (scan_link[6])
  );

  ec_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (tile_reset_n),
    .tile_id      (4'd7),
    .ft_in        (ft_link[8]),
    .ft_out       (ft_link[7]),
    .psl_in       (psl_link[8]),
    .psl_out      (psl_link[7]),
    .psx_in       (psx_link[8]),
    .psx_out      (psx_link[7]),
    .err_valid    (err_valid),
    .err_phase    (err_phase),
    .err_value    (err_value),
    .err_decision (err_decision),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (tile_rvalid[7]),
    .cfg_rdata    (tile_rdata[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[8]),
    .scan_out     (scan_link[7])
  );

  ec_tile u_tile_8 (
    .clk          (clk),
    .rst_n        (tile_reset_n),
    .tile_id      (4'd8),
    .ft_in        (ft_link[9]),
    .ft_out       (ft_link[8]),
    .psl_in       (psl_link[9]),
    .psl_out      (psl_link[8]),
    .psx_in       (psx_link[9]),
    .psx_out      (psx_link[8]),
    .err_valid    (err_valid),
    .err_phase    (err_phase),
    .err_value    (err_value),
    .err_decision (err_decision),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (tile_rvalid[8]),
    .cfg_rdata    (tile_rdata[8]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[9]),
    .scan_out     (scan_link[8])
  );

  ec_tile u_tile_9 (
    .clk          (clk),
    .rst_n        (tile_reset_n),
    .tile_id      (4'd9),
    .ft_in        (ft_link[10]),
    .ft_out       (ft_link[9]),
    .psl_in       (psl_link[10]),
    .psl_out      (psl_link[9]),
    .psx_in       (psx_link[10]),
    .psx_out      (psx_link[9]),
    .err_valid    (err_valid),
    .err_phase    (err_phase),
    .err_value    (err_value),
    .err_decision (err_decision),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (tile_rvalid[9]),
    .cfg_rdata    (tile_rdata[9]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[10]),
    .scan_out     (scan_link[9])
  );

  ec_tile u_tile_10 (
    .clk          (clk),
    .rst_n        (tile_reset_n),
    .tile_id      (4'd10),
    .ft_in        (ft_link[11]),
    .ft_out       (ft_link[10]),
    .psl_in       (psl_link[11]),
    .psl_out      (psl_link[10]),
    .psx_in       (psx_link[11]),
    .psx_out      (psx_link[10]),
    .err_valid    (err_valid),
    .err_phase    (err_phase),
    .err_value    (err_value),
    .err_decision (err_decision),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (tile_rvalid[10]),
    .cfg_rdata    (tile_rdata[10]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[11]),
    .scan_out     (scan_link[10])
  );

  ec_tile u_tile_11 (
    .clk          (clk),
    .rst_n        (tile_reset_n),
    .tile_id      (4'd11),
    .ft_in        (ft_link[12]),
    .ft_out       (ft_link[11]),
    .psl_in       (psl_link[12]),
    .psl_out      (psl_link[11]),
    .psx_in       (psx_link[12]),
    .psx_out      (psx_link[11]),
    .err_valid    (err_valid),
    .err_phase    (err_phase),
    .err_value    (err_value),
    .err_decision (err_decision),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (tile_rvalid[11]),
    .cfg_rdata    (tile_rdata[11]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[12]),
    .scan_out     (scan_link[11])
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  assign scan_out = '0;

endmodule
