// ============================================================================
// reset_x_tb.sv : no unknown output after reset, from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD  = 0.941;
  localparam real HCLK_PERIOD = 4.0;
  localparam real HCLK_START  = 1.3;
  localparam real DRIVE       = 0.3;
  localparam int  WAIT_LIMIT  = 200;

  localparam int  COMPUTE_ACTS = 8;
  localparam int  FABRIC_ACTS  = 3;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;
  initial begin
    #(HCLK_START);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  logic         rst_n;
  logic [199:0] rx_sample;
  logic [49:0]  tx_symbol;
  wire  [199:0] out_sample;
  wire  [49:0]  out_decision;
  wire          out_valid;
  logic         hresetn;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  wire  [8:0]   scan_out;

  // One slave on the bus, so the bus ready is its own
  wire hready = hreadyout;

  arvika_ec dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_sample    (rx_sample),
    .tx_symbol    (tx_symbol),
    .out_sample   (out_sample),
    .out_decision (out_decision),
    .out_valid    (out_valid),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (3'b000),
    .hprot        (4'b0011),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .scan_en      (1'b0),
    .scan_in      (9'b0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Reset tracking
  // --------------------------------------------------------------------------

  // Each domain's outputs are checked from the edge at which its reset has
  // acted (interface specification, section 5) to the end of the run.
  int  compute_low = 0;
  int  fabric_low  = 0;
  bit  compute_armed = 0;
  bit  fabric_armed  = 0;

  always @(posedge clk) begin
    compute_low = (rst_n === 1'b0) ? compute_low + 1 : 0;
    if (compute_low >= COMPUTE_ACTS) compute_armed = 1;
  end

  always @(posedge hclk) begin
    fabric_low = (hresetn === 1'b0) ? fabric_low + 1 : 0;
    if (fabric_low >= FABRIC_ACTS) fabric_armed = 1;
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  // scan_out is left out: in the functional mode a netlist's scan output is
  // the state of a chain's last flop, which may be a register without reset.
  int samples_compute = 0;
  int samples_fabric  = 0;
  int unknown_out_valid    = 0;
  int unknown_out_sample   = 0;
  int unknown_out_decision = 0;
  int unknown_hreadyout    = 0;
  int unknown_hresp        = 0;
  int unknown_hrdata       = 0;
  int reset_value_errors   = 0;

  always @(negedge clk) begin
    if (compute_armed) begin
      samples_compute++;
      if ($isunknown(out_valid))    unknown_out_valid++;
      if ($isunknown(out_sample))   unknown_out_sample++;
      if ($isunknown(out_decision)) unknown_out_decision++;
      if (compute_low >= COMPUTE_ACTS && (out_valid !== 1'b0 || out_sample !== '0 || out_decision !== '0)) begin
        if (reset_value_errors < 5) $display("compute reset: outputs not 0 at %0t", $time);
        reset_value_errors++;
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_armed) begin
      samples_fabric++;
      if ($isunknown(hreadyout)) unknown_hreadyout++;
      if ($isunknown(hresp))     unknown_hresp++;
      if ($isunknown(hrdata))    unknown_hrdata++;
      if (fabric_low >= FABRIC_ACTS && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0)) begin
        if (reset_value_errors < 5) $display("fabric reset: slave not idle at %0t", $time);
        reset_value_errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  int transfers = 0;
  int errors    = 0;
  int timeouts  = 0;

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr  = '0;
    hsize  = 3'd2;
  endtask

  task automatic transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                          input logic [31:0] data);
    int waited;
    @(posedge hclk);
    #(DRIVE);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = size;
    @(posedge hclk);
    #(DRIVE);
    bus_idle();
    hwdata = data;
    waited = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge hclk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) timeouts++;
    if (hresp === 1'b1) errors++;
    transfers++;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  bit    traffic = 0;
  string name    = "reset_x rtl";

  always @(posedge clk) begin
    #(DRIVE / 2.0);
    if (traffic) begin
      rx_sample = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      tx_symbol = {$urandom(), $urandom()};
    end
  end

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    if ($test$plusargs("netlist")) name = "reset_x netlist";
    rst_n     = 1'b0;
    hresetn   = 1'b0;
    rx_sample = '0;
    tx_symbol = '0;
    hwdata    = '0;
    bus_idle();

    // Both resets from the unknown start
    repeat (6) @(posedge hclk);
    #(DRIVE) hresetn = 1'b1;
    clk_cycles(20);
    #(0.37) rst_n = 1'b1;

    // Idle inputs, through the fill and beyond
    clk_cycles(300);

    // Traffic with adaptation and configuration accesses
    traffic = 1;
    transfer(1, 16'h0004, 3'd2, 32'd24);
    transfer(1, 16'h1000, 3'd2, 32'h0000_0a20);
    transfer(1, 16'h1004, 3'd2, 32'h0003_0303);
    transfer(1, 16'h0000, 3'd2, 32'd1);
    transfer(0, 16'h0008, 3'd2, 32'd0);
    transfer(0, 16'h1b40, 3'd2, 32'd0);
    transfer(0, 16'h0006, 3'd2, 32'd0);
    transfer(0, 16'h0004, 3'd1, 32'd0);
    transfer(0, 16'h7ffc, 3'd2, 32'd0);
    clk_cycles(200);

    // A compute reset in mid-traffic, with an access under way
    fork
      transfer(0, 16'h1b10, 3'd2, 32'd0);
      begin
        clk_cycles(3);
        #(0.21) rst_n = 1'b0;
        clk_cycles(40);
        #(0.29) rst_n = 1'b1;
      end
    join
    transfer(0, 16'h0000, 3'd2, 32'd0);
    clk_cycles(150);

    // A fabric reset in mid-traffic, then an access in its first cycle
    fork
      transfer(0, 16'h1b20, 3'd2, 32'd0);
      begin
        repeat (2) @(posedge hclk);
        #(DRIVE) hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        #(DRIVE) hresetn = 1'b1;
      end
    join
    transfer(1, 16'h0000, 3'd2, 32'd1);
    transfer(0, 16'h0000, 3'd2, 32'd0);
    clk_cycles(200);

    $display("compute samples %0d: out_valid %0d unknown, out_sample %0d unknown, out_decision %0d unknown",
             samples_compute, unknown_out_valid, unknown_out_sample, unknown_out_decision);
    $display("fabric samples %0d: hreadyout %0d unknown, hresp %0d unknown, hrdata %0d unknown",
             samples_fabric, unknown_hreadyout, unknown_hresp, unknown_hrdata);
    $display("transfers %0d, %0d with ERROR, %0d timed out", transfers, errors, timeouts);
    $display("reset values wrong at %0d samples", reset_value_errors);

    if (!compute_armed || !fabric_armed || samples_compute < 500 || samples_fabric < 100) begin
      $display("FAIL %s: the resets never acted or the run was cut short", name);
      $fatal(1);
    end
    if (unknown_out_valid + unknown_out_sample + unknown_out_decision +
        unknown_hreadyout + unknown_hresp + unknown_hrdata != 0) begin
      $display("FAIL %s: unknown outputs after reset", name);
      $fatal(1);
    end
    if (reset_value_errors != 0 || timeouts != 0) begin
      $display("FAIL %s: %0d wrong reset values, %0d timed-out transfers", name, reset_value_errors, timeouts);
      $fatal(1);
    end
    $display("PASS %s", name);
    $finish;
  end

endmodule
