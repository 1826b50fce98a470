// ============================================================================
// tm_deskew.sv : lane skew lock and bonded beat
// ============================================================================

module tm_deskew
  import tm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [1:0][2:0]                   tap_valid,
  input  logic [1:0][2:0][LANE_BITS-1:0]    tap_data,
  input  logic [1:0][2:0][LANE_BYTES-1:0]   tap_be,
  output logic                              bond_valid,
  output logic                              bond_break,
  output logic [BEAT_BITS-1:0]              bond_data,
  output logic [BEAT_BYTES-1:0]             bond_be,
  output logic [1:0][1:0]                   bond_delay,
  output logic                              lead_full,
  output logic                              lead_part,
  output logic [31:0]                       lead_word,
  output logic                              locked,
  output logic [2:0]                        locked_skew,
  output logic                              deskew_error
);

  typedef enum logic [1:0] {
    MODE_BLIND   = 2'd0,
    MODE_ARMED   = 2'd1,
    MODE_MEASURE = 2'd2,
    MODE_LOCKED  = 2'd3
  } mode_t;

  mode_t       mode;
  mode_t       mode_next;
  logic        active;
  logic [1:0]  idle_count;
  logic        first_lane;
  logic [1:0]  age;
  logic        lock_late_lane;
  logic [1:0]  lock_depth;

  logic        run_done;
  logic        pair;
  logic        error;
  logic        take_lock;
  logic        new_late_lane;
  logic [1:0]  new_depth;
  logic [1:0][1:0] depth;
  logic [BEAT_BITS-1:0]  view_data;
  logic [BEAT_BYTES-1:0] view_be;
  logic [3:0]  word_full;
  logic [3:0]  word_gap;

  // Common idle run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      idle_count <= 2'd0;
    end else begin
      active <= 1'b1;
      if (active && !tap_valid[0][0] && !tap_valid[1][0]) begin
        if (idle_count != 2'd2) begin
          idle_count <= idle_count + 2'd1;
        end
      end else begin
        idle_count <= 2'd0;
      end
    end
  end

  assign run_done = active && !tap_valid[0][0] && !tap_valid[1][0] && (idle_count != 2'd0);

  // Pairing and measurement
  always_comb begin
    mode_next     = mode;
    pair          = 1'b0;
    error         = 1'b0;
    take_lock     = 1'b0;
    new_late_lane = 1'b0;
    new_depth     = 2'd0;
    depth         = '0;

    case (mode)
      MODE_LOCKED: begin
        depth[~lock_late_lane] = lock_depth;
        if (tap_valid[lock_late_lane][0] && tap_valid[~lock_late_lane][lock_depth]) begin
          pair = 1'b1;
        end else if (tap_valid[lock_late_lane][0] || tap_valid[~lock_late_lane][lock_depth]) begin
          error     = 1'b1;
          mode_next = MODE_BLIND;
        end
      end

      MODE_ARMED: begin
        if (tap_valid[0][0] && tap_valid[1][0]) begin
          pair      = 1'b1;
          take_lock = 1'b1;
          mode_next = MODE_LOCKED;
        end else if (tap_valid[0][0] || tap_valid[1][0]) begin
          mode_next = MODE_MEASURE;
        end
      end

      MODE_MEASURE: begin
        depth[first_lane] = age;
        if (tap_valid[~first_lane][0]) begin
          pair          = 1'b1;
          take_lock     = 1'b1;
          new_late_lane = ~first_lane;
          new_depth     = age;
          mode_next     = MODE_LOCKED;
        end else if (age == 2'd2) begin
          error     = 1'b1;
          mode_next = MODE_BLIND;
        end
      end

      default: begin
        mode_next = MODE_BLIND;
      end
    endcase

    if (run_done) begin
      mode_next = MODE_ARMED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode           <= MODE_BLIND;
      first_lane     <= 1'b0;
      age            <= 2'd0;
      lock_late_lane <= 1'b0;
      lock_depth     <= 2'd0;
      locked         <= 1'b0;
      locked_skew    <= 3'd0;
      deskew_error   <= 1'b0;
    end else begin
      mode         <= mode_next;
      deskew_error <= error;

      if (mode == MODE_ARMED) begin
        first_lane <= tap_valid[1][0];
        age        <= 2'd1;
      end else begin
        age <= age + 2'd1;
      end

      if (take_lock) begin
        lock_late_lane <= new_late_lane;
        lock_depth     <= new_depth;
        locked         <= 1'b1;
        // Skew is t1 - t0, negative when lane 0 is later
        locked_skew    <= new_late_lane ? {1'b0, new_depth} : -{1'b0, new_depth};
      end else if (error) begin
        locked <= 1'b0;
      end
    end
  end

  // Bonded view
  always_comb begin
    view_data = {tap_data[1][depth[1]], tap_data[0][depth[0]]};
    view_be   = {tap_be[1][depth[1]], tap_be[0][depth[0]]};
    for (int w = 0; w < 4; w++) begin
      word_full[w] = &view_be[4*w +: 4];
      word_gap[w]  = ~|view_be[4*w +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bond_valid <= 1'b0;
      bond_break <= 1'b0;
    end else begin
      bond_valid <= pair;
      // A common idle run ends the lock as an error does, so that every new
      // lock starts the delineator in hunt with nothing pending
      bond_break <= error || run_done;
    end
  end

  always_ff @(posedge clk) begin
    bond_data  <= view_data;
    bond_be    <= view_be;
    bond_delay <= depth;
  end

  // First word that is not a gap
  always_ff @(posedge clk) begin
    lead_full <= 1'b0;
    lead_part <= 1'b0;
    lead_word <= view_data[31:0];
    for (int w = 3; w >= 0; w--) begin
      if (!word_gap[w]) begin
        lead_full <= word_full[w];
        lead_part <= !word_full[w];
        lead_word <= view_data[32*w +: 32];
      end
    end
  end

endmodule
