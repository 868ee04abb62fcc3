// ============================================================================
// ec_model.sv : bit- and cycle-exact reference model of arvika_ec
// ============================================================================

module ec_model
  import ec_model_pkg::*;
#(
  parameter int TAPS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [199:0] rx_sample,
  input  logic [49:0]  tx_symbol,
  output logic [199:0] out_sample,
  output logic [49:0]  out_decision,
  output logic         out_valid,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic         hwrite,
  input  logic         hready,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata
);

  localparam int TILES = 12;

  // ==========================================================================
  // Compute reset
  // ==========================================================================

  logic       rs1;
  logic       rs2;
  logic [5:0] rcount;
  logic       rq0;
  logic       rq1;
  logic       rq2;

  always @(posedge clk) begin
    rs1 <= rst_n;
    rs2 <= rs1;
    if (!rs2)
      rcount <= 6'd0;
    else if (rcount != 6'd32)
      rcount <= rcount + 6'd1;
    rq0 <= !rs2 || rcount != 6'd32;
    rq1 <= rq0;
    rq2 <= rq1;
  end

  // ==========================================================================
  // Input registers and westward transmit bus
  // ==========================================================================

  logic [199:0] rx_word;
  logic [49:0]  tx_word;
  logic [49:0]  tx_bus [16];

  always @(posedge clk) begin
    rx_word   <= rx_sample;
    tx_word   <= tx_symbol;
    tx_bus[0] <= tx_word;
    for (int b = 1; b < 16; b++)
      tx_bus[b] <= tx_bus[b-1];
  end

  // ==========================================================================
  // Top registers
  // ==========================================================================

  logic       adapt_enable;
  logic [6:0] slicer_level;

  // ==========================================================================
  // Error broadcast and configuration bus
  // ==========================================================================

  logic        err_valid;
  logic [4:0]  err_phase;
  logic [9:0]  err_value;
  logic [1:0]  err_decision;
  logic        north_err_valid;
  logic [4:0]  north_err_phase;
  logic [9:0]  north_err_value;
  logic [1:0]  north_err_decision;

  logic        bus_valid;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [23:0] bus_wdata;
  logic        north_cfg_valid;
  logic        north_cfg_write;
  logic [9:0]  north_cfg_addr;
  logic [23:0] north_cfg_wdata;

  always @(posedge clk) begin
    if (rq2) begin
      north_err_valid    <= 1'b0;
      north_err_phase    <= '0;
      north_err_value    <= '0;
      north_err_decision <= '0;
      north_cfg_valid    <= 1'b0;
      north_cfg_write    <= 1'b0;
      north_cfg_addr     <= '0;
      north_cfg_wdata    <= '0;
    end else begin
      north_err_valid    <= err_valid;
      north_err_phase    <= err_phase;
      north_err_value    <= err_value;
      north_err_decision <= err_decision;
      north_cfg_valid    <= bus_valid;
      north_cfg_write    <= bus_write;
      north_cfg_addr     <= bus_addr;
      north_cfg_wdata    <= bus_wdata;
    end
  end

  // ==========================================================================
  // Tile row
  // ==========================================================================

  logic [49:0]  ft_chain  [TILES+1];
  logic [399:0] psl_chain [TILES+1];
  logic [399:0] psx_chain [TILES+1];
  logic         tile_rvalid [TILES];
  logic [31:0]  tile_rdata  [TILES];

  assign ft_chain[TILES]  = tx_bus[15];
  assign psl_chain[TILES] = '0;
  assign psx_chain[TILES] = '0;

  for (genvar i = 0; i < TILES; i++) begin : tile
    ec_model_tile #(
      .TAPS (TAPS)
    ) u_tile (
      .clk          (clk),
      .reset_in     (rq1),
      .tile_id      (4'(i)),
      .ft_in        (ft_chain[i+1]),
      .ft_out       (ft_chain[i]),
      .psl_in       (psl_chain[i+1]),
      .psx_in       (psx_chain[i+1]),
      .psl_out      (psl_chain[i]),
      .psx_out      (psx_chain[i]),
      .err_valid    (north_err_valid),
      .err_phase    (north_err_phase),
      .err_value    (north_err_value),
      .err_decision (north_err_decision),
      .cfg_valid    (north_cfg_valid),
      .cfg_write    (north_cfg_write),
      .cfg_addr     (north_cfg_addr),
      .cfg_wdata    (north_cfg_wdata),
      .cfg_rvalid   (tile_rvalid[i]),
      .cfg_rdata    (tile_rdata[i])
    );
  end

  // ==========================================================================
  // Read-back chain
  // ==========================================================================

  logic        chain_rvalid [TILES];
  logic [31:0] chain_rdata  [TILES];

  always @(posedge clk) begin
    for (int i = 0; i < TILES; i++) begin
      if (rq2) begin
        chain_rvalid[i] <= 1'b0;
        chain_rdata[i]  <= '0;
      end else if (i == TILES - 1) begin
        chain_rvalid[i] <= tile_rvalid[i];
        chain_rdata[i]  <= tile_rdata[i];
      end else begin
        chain_rvalid[i] <= tile_rvalid[i] | chain_rvalid[i+1];
        chain_rdata[i]  <= tile_rdata[i] | chain_rdata[i+1];
      end
    end
  end

  // ==========================================================================
  // Decision pipeline
  // ==========================================================================

  int         stage1_y [25];
  int         stage1_decision [25];
  int         stage1_q [25];
  int         stage2_y [25];
  int         stage2_decision [25];
  logic [6:0] fill;
  logic [4:0] error_select;

  always @(posedge clk) begin
    for (int p = 0; p < 25; p++) begin
      int y;
      y = 16 * int'($signed(rx_word[8*p +: 8])) - int'($signed(psl_chain[0][16*p +: 16]));
      stage1_y[p]        <= y;
      stage1_decision[p] <= slice(y, slicer_level);
      stage1_q[p]        <= int'($signed(psx_chain[0][16*p +: 16]));
    end
  end

  // The cross product rounds half up.
  always @(posedge clk) begin
    for (int p = 0; p < 25; p++) begin
      stage2_y[p]        <= stage1_y[p] - ((stage1_decision[p] * stage1_q[p] + 2) >>> 2);
      stage2_decision[p] <= stage1_decision[p];
    end
  end

  always @(posedge clk) begin
    if (rq2) begin
      out_valid    <= 1'b0;
      out_sample   <= '0;
      out_decision <= '0;
      err_valid    <= 1'b0;
      err_phase    <= '0;
      err_value    <= '0;
      err_decision <= '0;
      error_select <= 5'd0;
      fill         <= 7'd0;
    end else begin
      for (int p = 0; p < 25; p++) begin
        int d;
        d = slice(stage2_y[p], slicer_level);
        if (fill == 7'd67) begin
          out_sample[8*p +: 8]   <= 8'(saturate((stage2_y[p] + 8) >>> 4, 8));
          out_decision[2*p +: 2] <= gray(d);
        end else begin
          out_sample[8*p +: 8]   <= 8'd0;
          out_decision[2*p +: 2] <= 2'd0;
        end
      end
      out_valid <= fill == 7'd67;

      begin
        int d;
        int e;
        d = slice(stage2_y[error_select], slicer_level);
        e = stage2_y[error_select] - 16 * int'(slicer_level) * d;
        err_valid    <= (fill == 7'd67) && adapt_enable;
        err_phase    <= error_select;
        err_value    <= 10'(saturate(e >>> 2, 10));
        err_decision <= gray(stage2_decision[error_select]);
      end
      error_select <= (error_select == 5'd24) ? 5'd0 : error_select + 5'd1;

      if (fill != 7'd67)
        fill <= fill + 7'd1;
    end
  end

  // ==========================================================================
  // Handshake, compute side
  // ==========================================================================

  typedef enum logic [2:0] {
    C_IDLE,
    C_TOP,
    C_BUS,
    C_WAIT,
    C_ACK
  } compute_state_t;

  compute_state_t compute_state;
  logic           req_m;
  logic           req_s;
  logic           ack;
  logic [31:0]    ack_rdata;
  logic           abandoned;
  logic [15:0]    command_addr;
  logic           command_write;
  logic [23:0]    command_wdata;

  logic           req;
  logic [15:0]    fabric_addr;
  logic           fabric_write;
  logic [2:0]     fabric_size;
  logic [31:0]    fabric_wdata;

  always @(posedge clk) begin
    req_m <= req;
    req_s <= req_m;
  end

  always @(posedge clk) begin
    bus_valid <= 1'b0;
    if (rq2) begin
      compute_state <= C_IDLE;
      ack           <= 1'b0;
      abandoned     <= 1'b0;
      bus_write     <= 1'b0;
      bus_addr      <= '0;
      bus_wdata     <= '0;
      adapt_enable  <= 1'b0;
      slicer_level  <= 7'd32;
    end else begin
      case (compute_state)
        C_IDLE:
          if (req_s) begin
            command_addr  <= fabric_addr;
            command_write <= fabric_write;
            command_wdata <= fabric_wdata[23:0];
            abandoned     <= 1'b0;
            compute_state <= fabric_addr[12] ? C_BUS : C_TOP;
          end

        C_TOP: begin
          ack_rdata <= '0;
          if (command_write) begin
            if (command_addr[3:2] == 2'd0)
              adapt_enable <= command_wdata[0];
            else if (command_addr[3:2] == 2'd1)
              slicer_level <= command_wdata[6:0];
          end else begin
            if (command_addr[3:2] == 2'd0)
              ack_rdata <= {31'd0, adapt_enable};
            else if (command_addr[3:2] == 2'd1)
              ack_rdata <= {25'd0, slicer_level};
            else
              ack_rdata <= {31'd0, out_valid};
          end
          if (req_s) begin
            compute_state <= C_ACK;
            ack           <= 1'b1;
          end else begin
            compute_state <= C_IDLE;
          end
        end

        C_BUS: begin
          bus_valid     <= 1'b1;
          bus_write     <= command_write;
          bus_addr      <= {command_addr[11:8], command_addr[7:2]};
          bus_wdata     <= command_wdata;
          abandoned     <= !req_s;
          compute_state <= C_WAIT;
        end

        C_WAIT:
          if (chain_rvalid[0]) begin
            ack_rdata <= chain_rdata[0];
            if (abandoned || !req_s) begin
              compute_state <= C_IDLE;
            end else begin
              compute_state <= C_ACK;
              ack           <= 1'b1;
            end
          end else if (!req_s) begin
            abandoned <= 1'b1;
          end

        default:
          if (!req_s) begin
            compute_state <= C_IDLE;
            ack           <= 1'b0;
          end
      endcase
    end
  end

  // ==========================================================================
  // Handshake, fabric side
  // ==========================================================================

  typedef enum logic [3:0] {
    F_IDLE,
    F_DECODE,
    F_WAIT1,
    F_WAIT2,
    F_WAIT3,
    F_REQ,
    F_DONE,
    F_ERR1,
    F_ERR2
  } fabric_state_t;

  fabric_state_t fabric_state;
  logic          hs1;
  logic          hs2;
  logic          ack_m;
  logic          ack_s;
  logic          crst_m;
  logic          crst_s;
  logic [31:0]   fabric_rdata;

  function automatic logic mapped(input logic [15:0] address);
    if (address[15:12] == 4'h0)
      return address[11:0] == 12'h000 || address[11:0] == 12'h004 || address[11:0] == 12'h008;
    if (address[15:12] == 4'h1 && address[11:8] <= 4'd11) begin
      if (address[7:0] == 8'h00 || address[7:0] == 8'h04)
        return 1'b1;
      return address[7:0] >= 8'h10 && address[7:0] < 8'h70 && int'(address[3:2]) < TAPS;
    end
    return 1'b0;
  endfunction

  function automatic logic in_window(input logic [3:0] tile_number, input logic [31:0] data);
    int words;
    int offset;
    words  = int'(data[5:0]);
    offset = int'(data[12:8]);
    return offset <= 24 && words >= 32 && 25 * words + offset <= 1350 - 25 * int'(tile_number);
  endfunction

  logic refused;

  assign refused = fabric_size != 3'd2
                || fabric_addr[1:0] != 2'd0
                || !mapped(fabric_addr)
                || (fabric_write && fabric_addr[15:12] == 4'h1 && fabric_addr[7:0] == 8'h00
                    && !in_window(fabric_addr[11:8], hwdata))
                || crst_s;

  always @(posedge hclk) begin
    hs1    <= hresetn;
    hs2    <= hs1;
    ack_m  <= ack;
    ack_s  <= ack_m;
    crst_m <= rq2;
    crst_s <= crst_m;
  end

  always @(posedge hclk) begin
    if (!hresetn && !hs2) begin
      fabric_state <= F_IDLE;
      req          <= 1'b0;
    end else begin
      case (fabric_state)
        F_DECODE: begin
          fabric_wdata <= hwdata;
          fabric_state <= refused ? F_ERR1 : F_WAIT1;
        end

        F_WAIT1:
          fabric_state <= F_WAIT2;

        F_WAIT2:
          fabric_state <= F_WAIT3;

        F_WAIT3:
          if (crst_s) begin
            fabric_state <= F_ERR1;
          end else if (hs2 && !ack_s) begin
            fabric_state <= F_REQ;
            req          <= 1'b1;
          end

        F_REQ:
          if (ack_s) begin
            fabric_state <= F_DONE;
            fabric_rdata <= ack_rdata;
            req          <= 1'b0;
          end else if (crst_s) begin
            fabric_state <= F_ERR1;
            req          <= 1'b0;
          end

        F_ERR1:
          fabric_state <= F_ERR2;

        default:
          if (hsel && hready && htrans[1]) begin
            fabric_addr  <= haddr;
            fabric_write <= hwrite;
            fabric_size  <= hsize;
            fabric_state <= F_DECODE;
          end else begin
            fabric_state <= F_IDLE;
          end
      endcase
    end
  end

  assign hreadyout = fabric_state == F_IDLE || fabric_state == F_DONE || fabric_state == F_ERR2;
  assign hresp     = fabric_state == F_ERR1 || fabric_state == F_ERR2;
  assign hrdata    = (fabric_state == F_DONE && !fabric_write) ? fabric_rdata : 32'd0;

endmodule
