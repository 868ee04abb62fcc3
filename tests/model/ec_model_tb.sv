// ============================================================================
// ec_model_tb.sv : directed self-test of the reference model
// ============================================================================

`timescale 1ps/1ps

module ec_model_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  initial
    forever begin
      #471 clk = 1'b1;
      #470 clk = 1'b0;
    end

  initial begin
    #1300;
    forever begin
      hclk = 1'b1;
      #2000;
      hclk = 1'b0;
      #2000;
    end
  end

  // ==========================================================================
  // Model
  // ==========================================================================

  logic [199:0] rx_sample;
  logic [49:0]  tx_symbol;
  logic [199:0] out_sample;
  logic [49:0]  out_decision;
  logic         out_valid;
  logic         hsel   = 1'b0;
  logic         hwrite = 1'b0;
  logic [15:0]  haddr  = '0;
  logic [1:0]   htrans = 2'b00;
  logic [2:0]   hsize  = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  ec_model #(
    .TAPS (3)
  ) model (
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
    .hwrite       (hwrite),
    .hready       (hreadyout),
    .haddr        (haddr),
    .htrans       (htrans),
    .hsize        (hsize),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata)
  );

  // ==========================================================================
  // Edge numbering
  // ==========================================================================

  // Edge 0 is 37 edges after the first edge that samples rst_n high.
  int clk_count  = 0;
  int edge_zero  = 1 << 30;
  int edge_now;

  always @(posedge clk)
    clk_count = clk_count + 1;

  assign edge_now = clk_count - edge_zero;

  // ==========================================================================
  // Stimulus patterns
  // ==========================================================================

  localparam int MARKS = 16;

  logic [1:0] tx_fill = 2'b01;
  int         rx_fill = 0;
  int         tx_marks = 0;
  int         rx_marks = 0;
  int         tx_mark_word  [MARKS];
  int         tx_mark_phase [MARKS];
  logic [1:0] tx_mark_code  [MARKS];
  int         rx_mark_word  [MARKS];
  int         rx_mark_phase [MARKS];
  int         rx_mark_value [MARKS];

  // Word n is driven after edge n-1 so that it is captured at edge n.
  always @(negedge clk) begin
    int word;
    word = edge_now + 1;
    for (int p = 0; p < 25; p++) begin
      tx_symbol[2*p +: 2] = tx_fill;
      rx_sample[8*p +: 8] = 8'(rx_fill);
    end
    for (int m = 0; m < tx_marks; m++)
      if (tx_mark_word[m] == word)
        tx_symbol[2*tx_mark_phase[m] +: 2] = tx_mark_code[m];
    for (int m = 0; m < rx_marks; m++)
      if (rx_mark_word[m] == word)
        rx_sample[8*rx_mark_phase[m] +: 8] = 8'(rx_mark_value[m]);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int checks = 0;
  int failures = 0;

  task automatic check(input logic pass, input string what);
    checks++;
    if (!pass) begin
      failures++;
      $display("FAIL edge %0d: %s", edge_now, what);
    end
  endtask

  task automatic wait_edge(input int number);
    if (edge_now > number)
      check(1'b0, $sformatf("edge %0d has already passed", number));
    while (edge_now < number)
      @(negedge clk);
  endtask

  // From edge 0 on, no output may be unknown.
  always @(negedge clk)
    if (edge_now >= 0 && $isunknown({out_sample, out_decision, out_valid, hreadyout, hresp, hrdata}))
      check(1'b0, "an output is unknown");

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  int   low_cycles;
  logic low_resp [8];

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic error, output logic [31:0] read_data);
    @(negedge hclk);
    while (!hreadyout)
      @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = size;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    low_cycles = 0;
    while (!hreadyout) begin
      if (low_cycles < 8)
        low_resp[low_cycles] = hresp;
      low_cycles++;
      @(negedge hclk);
    end
    error     = hresp;
    read_data = hrdata;
  endtask

  // ==========================================================================
  // Case file
  // ==========================================================================

  initial begin
    string path;
    string command;
    string rest;
    int    file;
    int    number;
    int    first;
    int    last;
    int    value;
    int    code;
    int    size;
    int    write;
    logic  error;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] read_data;

    if (!$value$plusargs("case=%s", path)) begin
      $display("FAIL: no +case=FILE");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1);
    end

    // reset both domains
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    edge_zero = clk_count + 1 + 37;

    while ($fscanf(file, "%s", command) == 1) begin
      if (command.substr(0, 0) == "#") begin
        void'($fgets(rest, file));
      end else if (command == "tx") begin
        void'($fscanf(file, "%b", code));
        tx_fill = 2'(code);
      end else if (command == "tx_mark") begin
        void'($fscanf(file, "%d %d %b", number, first, code));
        tx_mark_word[tx_marks]  = number;
        tx_mark_phase[tx_marks] = first;
        tx_mark_code[tx_marks]  = 2'(code);
        tx_marks++;
      end else if (command == "rx") begin
        void'($fscanf(file, "%d", rx_fill));
      end else if (command == "rx_mark") begin
        void'($fscanf(file, "%d %d %d", number, first, value));
        rx_mark_word[rx_marks]  = number;
        rx_mark_phase[rx_marks] = first;
        rx_mark_value[rx_marks] = value;
        rx_marks++;
      end else if (command == "write") begin
        void'($fscanf(file, "%h %h", address, data));
        transfer(1'b1, address[15:0], data, 3'd2, error, read_data);
        check(!error, $sformatf("write %h got ERROR", address));
      end else if (command == "read") begin
        void'($fscanf(file, "%h %h", address, data));
        transfer(1'b0, address[15:0], 32'd0, 3'd2, error, read_data);
        check(!error, $sformatf("read %h got ERROR", address));
        check(read_data == data, $sformatf("read %h gave %h, expected %h", address, read_data, data));
      end else if (command == "refuse") begin
        void'($fscanf(file, "%h %h %d %d", address, data, size, write));
        transfer(write[0], address[15:0], data, 3'(size), error, read_data);
        check(error && low_cycles == 2 && !low_resp[0] && low_resp[1],
              $sformatf("access %h size %0d was not refused with ERROR", address, size));
      end else if (command == "waits") begin
        void'($fscanf(file, "%d", number));
        check(low_cycles == number, $sformatf("access took %0d wait cycles, expected %0d", low_cycles, number));
      end else if (command == "reset") begin
        void'($fscanf(file, "%d", number));
        @(negedge clk);
        rst_n = 1'b0;
        repeat (number) @(negedge clk);
        check({out_sample, out_decision, out_valid} == '0, "outputs not 0 in the compute reset");
        rst_n = 1'b1;
        edge_zero = clk_count + 1 + 37;
      end else if (command == "fabric_reset") begin
        void'($fscanf(file, "%d", number));
        @(posedge hclk);
        #1 hresetn = 1'b0;
        repeat (number) @(posedge hclk);
        #1 check({hreadyout, hresp, hrdata} == {1'b1, 1'b0, 32'd0}, "slave not idle in the fabric reset");
        hresetn = 1'b1;
      end else if (command == "until") begin
        void'($fscanf(file, "%d", number));
        wait_edge(number);
      end else if (command == "valid") begin
        void'($fscanf(file, "%d", number));
        wait_edge(number - 1);
        check(out_valid == 1'b0, $sformatf("out_valid is 1 after edge %0d", number - 1));
        wait_edge(number);
        check(out_valid == 1'b1, $sformatf("out_valid is 0 after edge %0d", number));
      end else if (command == "out") begin
        void'($fscanf(file, "%d %d %d %d %b", number, first, last, value, code));
        wait_edge(number);
        for (int p = first; p <= last; p++) begin
          check(out_sample[8*p +: 8] == 8'(value),
                $sformatf("phase %0d out_sample %0d, expected %0d", p, $signed(out_sample[8*p +: 8]), value));
          check(out_decision[2*p +: 2] == 2'(code),
                $sformatf("phase %0d out_decision %b, expected %b", p, out_decision[2*p +: 2], 2'(code)));
        end
      end else begin
        check(1'b0, $sformatf("unknown command %s", command));
        void'($fgets(rest, file));
      end
    end
    $fclose(file);

    if (checks == 0 || failures != 0) begin
      $display("FAIL %s: %0d of %0d checks failed", path, failures, checks);
      $fatal(1);
    end
    $display("PASS %s: %0d checks", path, checks);
    $finish;
  end

endmodule
