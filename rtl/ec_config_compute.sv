// ============================================================================
// ec_config_compute.sv : compute side of the handshake and top registers
// ============================================================================

module ec_config_compute (
  input  logic        clk,
  input  logic        reset,
  input  logic        req,
  input  logic        cmd_top,
  input  logic        cmd_write,
  input  logic [9:0]  cmd_addr,
  input  logic [23:0] cmd_wdata,
  output logic        ack,
  output logic [31:0] read_data,
  input  logic        out_valid,
  output logic        adapt_enable,
  output logic [6:0]  level,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [23:0] bus_wdata,
  input  logic        chain_rvalid,
  input  logic [31:0] chain_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    TOP,
    BUS,
    WAIT,
    ACK
  } state_t;

  localparam logic [6:0] LEVEL_RESET = 7'd32;

  state_t      state;
  logic        req_s;
  logic        abandoned;
  logic        dropped;
  logic        top_write;
  logic [31:0] top_read;

  // Request synchronizer
  ec_sync u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_s)
  );

  // An access is abandoned once req_s has been low at any of its edges.
  assign dropped = abandoned || !req_s;

  // --------------------------------------------------------------------------
  // Command capture, also the first register of the configuration bus
  // --------------------------------------------------------------------------
  // The command comes from hclk registers. It is taken only while req_s is
  // high, when the fabric side holds it stable.
  always_ff @(posedge clk) begin
    if (!reset && state == IDLE && req_s) begin
      bus_write <= cmd_write;
      bus_addr  <= cmd_addr;
      bus_wdata <= cmd_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      state     <= IDLE;
      ack       <= 1'b0;
      abandoned <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= 1'b0;
      case (state)
        IDLE:
          if (req_s) begin
            abandoned <= 1'b0;
            if (cmd_top) begin
              state <= TOP;
            end else begin
              state <= BUS;
            end
          end
        TOP: begin
          state <= dropped ? IDLE : ACK;
          ack   <= !dropped;
        end
        BUS: begin
          state     <= WAIT;
          bus_valid <= 1'b1;
          abandoned <= dropped;
        end
        WAIT:
          if (chain_rvalid) begin
            state <= dropped ? IDLE : ACK;
            ack   <= !dropped;
          end else begin
            abandoned <= dropped;
          end
        ACK:
          if (!req_s) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        default:
          state <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Top registers
  // --------------------------------------------------------------------------
  assign top_write = state == TOP && bus_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      adapt_enable <= 1'b0;
      level        <= LEVEL_RESET;
    end else if (top_write && bus_addr[1:0] == 2'd0) begin
      adapt_enable <= bus_wdata[0];
    end else if (top_write && bus_addr[1:0] == 2'd1) begin
      level <= bus_wdata[6:0];
    end
  end

  always_comb begin
    case (bus_addr[1:0])
      2'd0:    top_read = {31'd0, adapt_enable};
      2'd1:    top_read = {25'd0, level};
      2'd2:    top_read = {31'd0, out_valid};
      default: top_read = '0;
    endcase
  end

  // Read data, held while ack is high and never reset
  always_ff @(posedge clk) begin
    if (state == TOP)
      read_data <= top_read;
    else if (state == WAIT && chain_rvalid)
      read_data <= chain_rdata;
  end

endmodule
