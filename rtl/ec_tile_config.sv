// ============================================================================
// ec_tile_config.sv : tile configuration registers and read-back
// ============================================================================

module ec_tile_config
  import ec_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,

  input  logic                                     cfg_valid,
  input  logic                                     cfg_write,
  input  logic [9:0]                               cfg_addr,
  input  logic [ACC_WIDTH-1:0]                     cfg_wdata,
  input  logic [TILE_WIDTH-1:0]                    tile_id,
  output logic                                     cfg_rvalid,
  output logic [31:0]                              cfg_rdata,

  input  logic [COEFFICIENTS-1:0][ACC_WIDTH-1:0]   accumulators,
  input  logic [COEFFICIENTS-1:0][POWER_WIDTH-1:0] powers,

  output logic [WORDS_WIDTH-1:0]                   delay_words,
  output logic [OFFSET_WIDTH-1:0]                  delay_offset,
  output logic [FAMILIES-1:0][STEP_WIDTH-1:0]      steps,
  output logic                                     holdoff_clear,
  output logic [COEFFICIENTS-1:0]                  acc_write,
  output logic [COEFFICIENTS-1:0]                  power_write,
  output logic [ACC_WIDTH-1:0]                     write_data
);

  // --------------------------------------------------------------------------
  // Word addresses
  // --------------------------------------------------------------------------
  localparam logic [5:0] DELAY_WORD  = 6'h00;
  localparam logic [5:0] STEP_WORD   = 6'h01;
  localparam logic [3:0] ACC_GROUP   = 4'h1;
  localparam logic [3:0] POWER_GROUP = 4'h4;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic                   request_valid;
  logic                   request_write;
  logic [9:0]             request_address;
  logic [ACC_WIDTH-1:0]   request_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write   <= cfg_write;
    request_address <= cfg_addr;
    request_data    <= cfg_wdata;
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic       access;
  logic       access_write;
  logic [5:0] word;
  logic [3:0] group;
  logic [1:0] tap;
  logic       delay_write;
  logic       step_write;

  assign access       = request_valid && (request_address[9:6] == tile_id);
  assign access_write = access && request_write;
  assign word         = request_address[5:0];
  assign group        = word[5:2];
  assign tap          = word[1:0];
  assign delay_write  = access_write && (word == DELAY_WORD);
  assign step_write   = access_write && (word == STEP_WORD);
  assign write_data   = request_data;

  for (genvar family = 0; family < FAMILIES; family++) begin : g_family
    for (genvar index = 0; index < TAPS; index++) begin : g_tap
      assign acc_write[family*TAPS + index]   = access_write && (group == ACC_GROUP + 4'(family)) && (tap == 2'(index));
      assign power_write[family*TAPS + index] = access_write && (group == POWER_GROUP + 4'(family)) && (tap == 2'(index));
    end
  end

  // --------------------------------------------------------------------------
  // Delay, step sizes and hold-off
  // --------------------------------------------------------------------------
  logic [4:0] holdoff;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_words  <= DELAY_WORDS_RESET;
      delay_offset <= '0;
    end else if (delay_write) begin
      delay_words  <= request_data[5:0];
      delay_offset <= request_data[12:8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      steps <= '0;
    end else if (step_write) begin
      steps[0] <= request_data[3:0];
      steps[1] <= request_data[11:8];
      steps[2] <= request_data[19:16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff <= '0;
    end else if (delay_write) begin
      holdoff <= HOLDOFF_CYCLES;
    end else if (holdoff != '0) begin
      holdoff <= holdoff - 1'b1;
    end
  end

  assign holdoff_clear = (holdoff == '0);

  // --------------------------------------------------------------------------
  // Read-back register
  // --------------------------------------------------------------------------
  // The register holds zero unless it answers an access, because the chain
  // outside the tile ORs it with the other tiles' answers.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (word == DELAY_WORD) begin
      read_value[5:0]  = delay_words;
      read_value[12:8] = delay_offset;
    end else if (word == STEP_WORD) begin
      read_value[3:0]   = steps[0];
      read_value[11:8]  = steps[1];
      read_value[19:16] = steps[2];
    end
    for (int family = 0; family < FAMILIES; family++) begin
      for (int index = 0; index < TAPS; index++) begin
        if (group == ACC_GROUP + 4'(family) && tap == 2'(index)) begin
          read_value = 32'(signed'(accumulators[family*TAPS + index]));
        end
        if (group == POWER_GROUP + 4'(family) && tap == 2'(index)) begin
          read_value = 32'(powers[family*TAPS + index]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= access;
      cfg_rdata  <= (access && !request_write) ? read_value : '0;
    end
  end

endmodule
