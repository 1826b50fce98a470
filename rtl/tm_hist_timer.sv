// ============================================================================
// tm_hist_timer.sv : one histogram's timer, low bins and pending bin
// ============================================================================

module tm_hist_timer import tm_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      clear,
  input  logic                      enable,
  input  logic [3:0]                start_rule,
  input  logic [3:0]                stop_rule,
  input  logic [3:0]                shift,
  input  logic [2:0]                mt_valid,
  input  logic [2:0][NUM_RULES-1:0] mt_rules,
  input  logic                      step,
  input  logic                      drain,
  output logic                      pending_valid,
  output logic [5:0]                pending_bin,
  output logic [4:0][31:0]          count
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] ARMED_OLD = 2'd1;
  localparam logic [1:0] ARMED_NEW = 2'd2;

  logic             armed;
  logic [20:0]      elapsed;
  logic [20:0]      elapsed_next;
  logic [2:0]       start_hit;
  logic [2:0]       stop_hit;
  logic [1:0]       state;
  logic             old_done;
  logic [1:0]       fresh_done;
  logic [20:0]      shifted;
  logic [5:0]       bin;
  logic             high_bin;
  logic [4:0][1:0]  inc;
  logic [4:0][31:0] count_next;
  logic             count_enable;
  logic             count_clk;

  // ==========================================================================
  // Timer
  // ==========================================================================

  // Rule numbers of NUM_RULES and up select a zero bit
  for (genvar match = 0; match < 3; match++) begin : g_match
    logic [15:0] rules;

    assign rules            = 16'(mt_rules[match]);
    assign start_hit[match] = enable && mt_valid[match] && rules[start_rule];
    assign stop_hit[match]  = enable && mt_valid[match] && rules[stop_rule];
  end

  // Matches in order, stop before start
  always_comb begin
    state      = (armed && !step) ? ARMED_OLD : IDLE;
    old_done   = 1'b0;
    fresh_done = 2'd0;
    for (int match = 0; match < 3; match++) begin
      if (stop_hit[match] && state == ARMED_OLD) begin
        old_done = 1'b1;
        state    = IDLE;
      end
      if (stop_hit[match] && state == ARMED_NEW) begin
        fresh_done = fresh_done + 2'd1;
        state      = IDLE;
      end
      if (start_hit[match] && state == IDLE)
        state = ARMED_NEW;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      armed <= 1'b0;
    else
      armed <= (state != IDLE) && enable;
  end

  // Elapsed cycles since the start, saturating above bin 63 at shift 15
  assign elapsed_next = elapsed + 21'd1;

  always_ff @(posedge clk) begin
    if (state == ARMED_NEW)
      elapsed <= 21'd1;
    else if (state == ARMED_OLD && elapsed != '1)
      elapsed <= elapsed_next;
  end

  // ==========================================================================
  // Bin of a completion
  // ==========================================================================

  assign shifted  = elapsed >> shift;
  assign bin      = (|shifted[20:6]) ? 6'd63 : shifted[5:0];
  assign high_bin = (bin >= 6'd5);

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      pending_valid <= 1'b0;
    else if (old_done && high_bin)
      pending_valid <= 1'b1;
    else if (drain)
      pending_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (old_done && high_bin)
      pending_bin <= bin;
  end

  // ==========================================================================
  // Bins 0 to 4
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      inc <= '0;
    end else begin
      inc[0] <= {1'b0, old_done && bin == 6'd0} + fresh_done;
      inc[1] <= {1'b0, old_done && bin == 6'd1};
      inc[2] <= {1'b0, old_done && bin == 6'd2};
      inc[3] <= {1'b0, old_done && bin == 6'd3};
      inc[4] <= {1'b0, old_done && bin == 6'd4};
    end
  end

  assign count_enable = (inc != '0) || clear || !rst_n;

  // Gate the count bank, idle in almost every cycle
  tm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  for (genvar slot = 0; slot < 5; slot++) begin : g_count
    assign count_next[slot] = count[slot] + 32'(inc[slot]);
  end

  always_ff @(posedge count_clk) begin
    if (!rst_n || clear)
      count <= '0;
    else
      count <= count_next;
  end

endmodule
