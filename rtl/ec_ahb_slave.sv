// ============================================================================
// ec_ahb_slave.sv : AHB-Lite slave and fabric side of the handshake
// ============================================================================

module ec_ahb_slave
  import ec_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [23:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        req,
  output logic        cmd_top,
  output logic        cmd_write,
  output logic [9:0]  cmd_addr,
  output logic [23:0] cmd_wdata,
  input  logic        ack,
  input  logic [31:0] read_data,
  input  logic        compute_reset
);

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    WAIT1,
    WAIT2,
    WAIT3,
    REQ,
    DONE,
    ERR1,
    ERR2
  } state_t;

  state_t      state;
  logic        hs2;
  logic        ack_s;
  logic        crst_s;
  logic        fabric_reset;
  logic        transfer;
  logic [5:0]  word;
  logic        top_hit;
  logic        tile_hit;
  logic        tile_word;
  logic        mapped;
  logic        refused_at_address;
  logic        refused_address;
  logic        delay_write;
  logic [5:0]  delay_words;
  logic [4:0]  delay_offset;
  logic [6:0]  words_and_tile;
  logic        fields_valid;
  logic        below_top;
  logic        in_window;
  logic        refused;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  ec_sync u_hresetn_sync (
    .clk      (hclk),
    .async_in (hresetn),
    .sync_out (hs2)
  );

  ec_sync u_ack_sync (
    .clk      (hclk),
    .async_in (ack),
    .sync_out (ack_s)
  );

  ec_sync u_crst_sync (
    .clk      (hclk),
    .async_in (compute_reset),
    .sync_out (crst_s)
  );

  // A low hresetn acts only once its synchronized copy is low as well, so
  // pulses shorter than three cycles are ignored.
  assign fabric_reset = !hresetn && !hs2;

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  assign hreadyout = state == IDLE || state == DONE || state == ERR2;
  assign hresp     = state == ERR1 || state == ERR2;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  assign transfer = hsel && hready && htrans_active;

  // Register map
  assign word      = haddr[7:2];
  assign top_hit   = haddr[15:4] == 12'h000 && haddr[3:2] != 2'b11;
  assign tile_hit  = haddr[15:12] == 4'h1 && haddr[11:8] <= 4'd11;
  assign tile_word = word[5:1] == 5'd0 || (word[5:2] >= 4'd1 && word[5:2] <= 4'd6 && 32'(word[1:0]) < TAPS);
  assign mapped    = top_hit || (tile_hit && tile_word);

  assign refused_at_address = hsize != 3'b010 || haddr[1:0] != 2'b00 || !mapped;

  // The command registers are not reset. After a fabric reset drops req the
  // compute side can still capture them for up to three clk cycles, and the
  // next transfer changes them one hclk cycle later at the earliest.
  always_ff @(posedge hclk) begin
    if (!fabric_reset && hreadyout && transfer) begin
      cmd_top         <= haddr[15:12] == 4'h0;
      cmd_write       <= hwrite;
      cmd_addr        <= {haddr[11:8], word};
      refused_address <= refused_at_address;
    end
  end

  // --------------------------------------------------------------------------
  // Data phase and delay window
  // --------------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (state == DECODE)
      cmd_wdata <= hwdata;
  end

  // 25 WORDS + OFFSET <= 1350 - 25 t with OFFSET <= 24 reduces to
  // WORDS + t < 54, or WORDS + t = 54 with OFFSET = 0.
  assign delay_write    = cmd_write && !cmd_top && cmd_addr[5:0] == 6'd0;
  assign delay_words    = hwdata[5:0];
  assign delay_offset   = hwdata[12:8];
  assign words_and_tile = {1'b0, delay_words} + {3'b000, cmd_addr[9:6]};
  assign fields_valid   = delay_offset <= 5'd24 && delay_words >= 6'd32;
  assign below_top      = words_and_tile < 7'd54 || (words_and_tile == 7'd54 && delay_offset == 5'd0);
  assign in_window      = fields_valid && below_top;

  assign refused = refused_address || crst_s || (delay_write && !in_window);

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      case (state)
        IDLE, DONE, ERR2:
          state <= transfer ? DECODE : IDLE;
        DECODE:
          state <= refused ? ERR1 : WAIT1;
        WAIT1:
          state <= WAIT2;
        WAIT2:
          state <= WAIT3;
        WAIT3:
          if (crst_s) begin
            state <= ERR1;
          end else if (hs2 && !ack_s) begin
            state <= REQ;
            req   <= 1'b1;
          end
        REQ:
          if (ack_s) begin
            state <= DONE;
            req   <= 1'b0;
          end else if (crst_s) begin
            state <= ERR1;
            req   <= 1'b0;
          end
        ERR1:
          state <= ERR2;
        default:
          state <= IDLE;
      endcase
    end
  end

  // Read data, zero outside DONE
  always_ff @(posedge hclk) begin
    if (!fabric_reset && state == REQ && ack_s && !cmd_write)
      hrdata <= read_data;
    else
      hrdata <= '0;
  end

endmodule
