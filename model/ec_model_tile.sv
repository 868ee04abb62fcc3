// ============================================================================
// ec_model_tile.sv : cycle-exact reference model of one tile
// ============================================================================

module ec_model_tile
  import ec_model_pkg::*;
#(
  parameter int TAPS = 3
) (
  input  logic         clk,
  input  logic         reset_in,
  input  logic [3:0]   tile_id,
  input  logic [49:0]  ft_in,
  output logic [49:0]  ft_out,
  input  logic [399:0] psl_in,
  input  logic [399:0] psx_in,
  output logic [399:0] psl_out,
  output logic [399:0] psx_out,
  input  logic         err_valid,
  input  logic [4:0]   err_phase,
  input  logic [9:0]   err_value,
  input  logic [1:0]   err_decision,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [23:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata
);

  localparam int CARRY  = TAPS - 1;
  localparam int WINDOW = 24 + TAPS;

  // ==========================================================================
  // Reset register
  // ==========================================================================

  logic reset;

  always @(posedge clk)
    reset <= reset_in;

  // ==========================================================================
  // Feedthrough and history
  // ==========================================================================

  logic [49:0] history [32];
  logic [4:0]  write_pointer;

  always @(posedge clk) begin
    history[write_pointer] <= ft_in;
    ft_out <= ft_in;
    if (reset)
      write_pointer <= 5'd0;
    else
      write_pointer <= write_pointer + 5'd1;
  end

  // An age of 32 lands on the entry written at this edge, which still holds
  // its old word because the write is nonblocking. The index is kept in an
  // unsigned variable, because a size cast of a negative int stays signed and
  // would index out of range.
  function automatic logic [49:0] read_age(input int age);
    logic [4:0] entry;
    entry = 5'(int'(write_pointer) - age);
    return history[entry];
  endfunction

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [5:0]         delay_words;
  logic [4:0]         delay_offset;
  logic [3:0]         step [3];
  logic [4:0]         holdoff;
  logic signed [23:0] accumulator [3][TAPS];
  logic [15:0]        power [3][TAPS];
  logic [3:0]         shift [3][TAPS];

  logic               access_valid;
  logic               access_write;
  logic [9:0]         access_addr;
  logic [23:0]        access_wdata;

  always @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      access_valid <= cfg_valid;
      access_write <= cfg_write;
      access_addr  <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // ==========================================================================
  // Datapath stage R
  // ==========================================================================

  logic [49:0]         port_a;
  logic [49:0]         port_b;
  logic [2*CARRY-1:0]  carry;
  logic [4:0]          read_offset;

  always @(posedge clk) begin
    port_a      <= read_age(int'(delay_words) - 31);
    port_b      <= read_age(int'(delay_words) - 30);
    carry       <= port_b[49 -: 2*CARRY];
    read_offset <= delay_offset;
  end

  // ==========================================================================
  // Datapath stage A
  // ==========================================================================

  logic [1:0] window [WINDOW];

  // Index 0 is the oldest symbol: the carry, then port B, then port A.
  function automatic logic [1:0] span_symbol(input int index);
    if (index < CARRY)
      return carry[2*index +: 2];
    if (index < CARRY + 25)
      return port_b[2*(index - CARRY) +: 2];
    return port_a[2*(index - CARRY - 25) +: 2];
  endfunction

  always @(posedge clk)
    for (int q = 0; q < WINDOW; q++)
      window[q] <= span_symbol(25 - int'(read_offset) + q);

  // ==========================================================================
  // Term registers
  // ==========================================================================

  int term_l [TAPS][4];
  int term_x [TAPS][4];

  always @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      for (int code = 0; code < 4; code++) begin
        int s;
        int a;
        int b;
        int c;
        s = level(2'(code));
        a = int'($signed(accumulator[0][k][23:12]));
        b = int'($signed(accumulator[1][k][23:12]));
        c = int'($signed(accumulator[2][k][23:12]));
        term_l[k][code] <= a * s + b * s * s;
        term_x[k][code] <= c * s;
      end
    end
  end

  // ==========================================================================
  // Datapath stages L and S
  // ==========================================================================

  int local_l [25];
  int local_x [25];

  always @(posedge clk) begin
    for (int p = 0; p < 25; p++) begin
      int sum_l;
      int sum_x;
      sum_l = 0;
      sum_x = 0;
      for (int k = 0; k < TAPS; k++) begin
        sum_l += term_l[k][window[p - k + CARRY]];
        sum_x += term_x[k][window[p - k + CARRY]];
      end
      local_l[p] <= sum_l;
      local_x[p] <= sum_x;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 25; p++) begin
      psl_out[16*p +: 16] <= 16'(saturate(int'($signed(psl_in[16*p +: 16])) + local_l[p], 16));
      psx_out[16*p +: 16] <= 16'(saturate(int'($signed(psx_in[16*p +: 16])) + local_x[p], 16));
    end
  end

  // ==========================================================================
  // Tile error register and adaptation reads
  // ==========================================================================

  logic        error_update;
  logic [4:0]  error_phase;
  logic [9:0]  error_value;
  logic [1:0]  error_decision;
  logic [49:0] adapt_new;
  logic [49:0] adapt_old;
  logic [4:0]  adapt_offset;
  logic        adapt_late;

  always @(posedge clk) begin
    int late;
    int age;
    late = (err_phase < delay_offset) ? 1 : 0;
    age  = int'(delay_words) + late - 23 + int'(tile_id);
    adapt_new    <= read_age(age);
    adapt_old    <= read_age(age + 1);
    adapt_offset <= delay_offset;
    adapt_late   <= late[0];
    if (reset) begin
      error_update   <= 1'b0;
      error_phase    <= '0;
      error_value    <= '0;
      error_decision <= '0;
    end else begin
      error_update   <= err_valid && holdoff == 5'd0;
      error_phase    <= err_phase;
      error_value    <= err_value;
      error_decision <= err_decision;
    end
  end

  // ==========================================================================
  // Gradient stage G
  // ==========================================================================

  logic gradient_valid;
  int   gradient [3][TAPS];
  int   target [3][TAPS];

  always @(posedge clk) begin
    if (reset)
      gradient_valid <= 1'b0;
    else
      gradient_valid <= error_update;

    for (int k = 0; k < TAPS; k++) begin
      int index;
      int s;
      int regressor [3];
      index = int'(error_phase) - int'(adapt_offset) - k + 25 * int'(adapt_late) + 25;
      if (index < 25)
        s = level(adapt_old[2*index +: 2]);
      else
        s = level(adapt_new[2*(index - 25) +: 2]);
      regressor[0] = s;
      regressor[1] = s * s;
      regressor[2] = level(error_decision) * s;
      for (int f = 0; f < 3; f++) begin
        gradient[f][k] <= (int'($signed(error_value)) * regressor[f]) <<< step[f];
        target[f][k]   <= 256 * regressor[f] * regressor[f];
      end
    end
  end

  // ==========================================================================
  // Update stage U and configuration access
  // ==========================================================================

  logic        access_hit;
  logic [5:0]  access_word;
  int          access_family;
  int          access_tap;

  assign access_hit    = access_valid && access_addr[9:6] == tile_id;
  assign access_word   = access_addr[5:0];
  assign access_family = (int'(access_word) - 4) / 4;
  assign access_tap    = int'(access_word[1:0]);

  function automatic logic [31:0] register_value();
    if (access_word == 6'd0)
      return {19'd0, delay_offset, 2'd0, delay_words};
    if (access_word == 6'd1)
      return {12'd0, step[2], 4'd0, step[1], 4'd0, step[0]};
    if (access_word >= 6'd4 && access_word < 6'd28 && access_tap < TAPS) begin
      if (access_family < 3)
        return 32'($signed(accumulator[access_family][access_tap]));
      return {16'd0, power[access_family - 3][access_tap]};
    end
    return 32'd0;
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      delay_words  <= 6'd32;
      delay_offset <= 5'd0;
      holdoff      <= 5'd0;
      for (int f = 0; f < 3; f++) begin
        step[f] <= 4'd0;
        for (int k = 0; k < TAPS; k++) begin
          accumulator[f][k] <= '0;
          power[f][k]       <= 16'd256;
          shift[f][k]       <= 4'd8;
        end
      end
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin

      // normalization shift and hold-off
      for (int f = 0; f < 3; f++)
        for (int k = 0; k < TAPS; k++)
          shift[f][k] <= lead(power[f][k]);
      if (holdoff != 5'd0)
        holdoff <= holdoff - 5'd1;

      // coefficient update
      if (gradient_valid) begin
        for (int f = 0; f < 3; f++) begin
          for (int k = 0; k < TAPS; k++) begin
            accumulator[f][k] <= 24'(saturate(int'(accumulator[f][k]) + (gradient[f][k] >>> shift[f][k]), 24));
            power[f][k]       <= 16'(int'(power[f][k]) + ((target[f][k] - int'(power[f][k])) >>> 4));
          end
        end
      end

      // A write comes after the update so that it wins at the same edge.
      cfg_rvalid <= access_hit;
      cfg_rdata  <= '0;
      if (access_hit && access_write) begin
        if (access_word == 6'd0) begin
          delay_words  <= access_wdata[5:0];
          delay_offset <= access_wdata[12:8];
          holdoff      <= 5'd20;
        end else if (access_word == 6'd1) begin
          step[0] <= access_wdata[3:0];
          step[1] <= access_wdata[11:8];
          step[2] <= access_wdata[19:16];
        end else if (access_word >= 6'd4 && access_word < 6'd28 && access_tap < TAPS) begin
          if (access_family < 3)
            accumulator[access_family][access_tap] <= access_wdata;
          else
            power[access_family - 3][access_tap] <= access_wdata[15:0];
        end
      end else if (access_hit) begin
        cfg_rdata <= register_value();
      end
    end
  end

endmodule
