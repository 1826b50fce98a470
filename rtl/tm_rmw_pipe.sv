// ============================================================================
// tm_rmw_pipe.sv : SRAM read-modify-write pipeline with bypass
// ============================================================================

module tm_rmw_pipe #(
  parameter int LANES         = 2,
  parameter int INC_BITS      = 1,
  parameter bit DROP_ON_CLEAR = 1'b0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           clear,
  input  logic                           event_valid,
  input  logic [6:0]                     event_addr,
  input  logic [LANES-1:0][INC_BITS-1:0] event_inc,
  output logic                           read_enable,
  output logic [6:0]                     read_addr,
  input  logic [LANES*32-1:0]            read_data,
  output logic                           write_enable,
  output logic [6:0]                     write_addr,
  output logic [LANES*32-1:0]            write_data
);

  logic                           e0_valid;
  logic [6:0]                     e0_addr;
  logic [LANES-1:0][INC_BITS-1:0] e0_inc;
  logic                           e1_valid;
  logic [6:0]                     e1_addr;
  logic [LANES-1:0][INC_BITS-1:0] e1_inc;
  logic                           e1_take_sum;
  logic                           e1_take_held;
  logic                           e1_take_read;
  logic                           e2_valid;
  logic [6:0]                     e2_addr;
  logic [LANES-1:0][31:0]         sum;
  logic [LANES-1:0][31:0]         held;
  logic [LANES-1:0][31:0]         next_sum;
  logic [127:0]                   word_valid;

  logic                           hit_sum;
  logic                           hit_held;
  logic                           hit_word;
  logic                           use_sum;
  logic                           use_held;
  logic                           use_read;
  logic                           drop_inc;

  // ==========================================================================
  // E0: event register, read address, bypass selects for E1
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      e0_valid <= 1'b0;
    else
      e0_valid <= event_valid;
  end

  always_ff @(posedge clk) begin
    e0_addr <= event_addr;
    e0_inc  <= event_inc;
  end

  assign read_enable = e0_valid;
  assign read_addr   = e0_addr;

  // The events now in E1 and E2 are the sum and held sources one cycle later
  assign hit_sum  = e1_valid && (e1_addr == e0_addr);
  assign hit_held = e2_valid && (e2_addr == e0_addr);
  assign hit_word = word_valid[e0_addr];

  // Held data and the read word do not survive a clear, the sum does
  always_ff @(posedge clk) begin
    e1_take_sum  <= hit_sum;
    e1_take_held <= hit_held && !hit_sum && !clear;
    e1_take_read <= hit_word && !hit_held && !hit_sum && !clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      e1_valid <= 1'b0;
    else
      e1_valid <= e0_valid;
  end

  always_ff @(posedge clk) begin
    e1_addr <= e0_addr;
    if (DROP_ON_CLEAR && clear)
      e1_inc <= '0;
    else
      e1_inc <= e0_inc;
  end

  // ==========================================================================
  // E1: base select and add
  // ==========================================================================

  assign use_sum  = e1_take_sum && !clear;
  assign use_held = e1_take_held && !clear;
  assign use_read = e1_take_read && !clear;
  assign drop_inc = DROP_ON_CLEAR && clear;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] base;
    logic [31:0] addend;

    // One AND-OR level in front of the adder
    assign base = ({32{use_sum}} & sum[lane]) | ({32{use_held}} & held[lane]) | ({32{use_read}} & read_data[lane*32 +: 32]);

    assign addend = drop_inc ? '0 : 32'(e1_inc[lane]);

    tm_prefix_adder #(
      .WIDTH (32)
    ) u_add (
      .a   (base),
      .b   (addend),
      .sum (next_sum[lane])
    );
  end

  always_ff @(posedge clk) begin
    sum <= next_sum;
  end

  // ==========================================================================
  // E2: write back, held copy, word valid flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      e2_valid <= 1'b0;
    else
      e2_valid <= e1_valid;
  end

  always_ff @(posedge clk) begin
    e2_addr <= e1_addr;
    held    <= sum;
  end

  assign write_enable = e2_valid;
  assign write_addr   = e2_addr;
  assign write_data   = sum;

  // A clear wins over the valid set of the write in E2
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      word_valid <= '0;
    else if (e2_valid)
      word_valid[e2_addr] <= 1'b1;
  end

endmodule
