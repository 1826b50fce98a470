// ============================================================================
// tm_stats.sv : per-HopID counters, histograms and readout
// ============================================================================

module tm_stats import tm_pkg::*; (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,
  input  logic [TIME_BITS-1:0]              stamp,
  input  logic [1:0]                        ev_valid,
  input  logic [1:0][6:0]                   ev_hop,
  input  logic [1:0][7:0]                   ev_length,
  input  logic [1:0]                        ev_fired,
  input  logic [1:0]                        ev_bad_valid,
  input  logic [1:0][6:0]                   ev_bad_hop,
  input  logic [2:0]                        mt_valid,
  input  logic [2:0][NUM_RULES-1:0]         mt_rules,
  input  logic [NUM_HISTS-1:0]              hist_enable,
  input  logic [NUM_HISTS-1:0][3:0]         hist_start_rule,
  input  logic [NUM_HISTS-1:0][3:0]         hist_stop_rule,
  input  logic [NUM_HISTS-1:0][3:0]         hist_shift,
  input  logic                              clear_counters,
  input  logic                              clear_hists,
  input  logic                              rdo_req_valid,
  input  logic                              rdo_req_hist,
  input  logic [RDO_INDEX_BITS-1:0]         rdo_req_index,
  output logic                              rdo_rsp_valid,
  output logic [63:0]                       rdo_rsp_data
);

  localparam int QUEUE_DEPTH = 4;

  logic [1:0][3:0][9:0]         slot_inc;
  logic [3:0][9:0]              merged_inc;
  logic [3:0][9:0]              hec_inc;
  logic                         same_hop;
  logic                         event_any_slot;
  logic                         event_any;
  logic                         event_two;
  logic [4:0]                   cand_valid;
  logic [4:0][6:0]              cand_hop;
  logic [4:0][3:0][9:0]         cand_inc;
  logic [4:0]                   cand_placed;
  logic [1:0]                   placed_count;
  logic [1:0][6:0]              pick_hop;
  logic [1:0][3:0][9:0]         pick_inc;
  logic [QUEUE_DEPTH-1:0][6:0]  queue_hop;
  logic [1:0]                   queue_read;
  logic [1:0]                   queue_write;
  logic [2:0]                   queue_fill;
  logic                         queue_pop;
  logic [2:0]                   queue_room;
  logic [1:0]                   queue_push;
  logic [1:0]                   engine_take;
  logic [RDO_INDEX_BITS-1:0]    head_index;
  logic [1:0]                   engine_valid;
  logic [1:0][6:0]              engine_hop;
  logic [1:0][3:0][9:0]         engine_inc;
  logic [1:0][3:0][31:0]        engine_result;
  logic                         hist_slot;
  logic                         hist_take;
  logic                         hist_done;
  logic [63:0]                  hist_word;

  // ==========================================================================
  // Event increments
  // ==========================================================================

  // Lanes: packets, bytes, HEC errors, injected
  for (genvar header = 0; header < 2; header++) begin : g_header
    always_comb begin
      slot_inc[header]    = '0;
      slot_inc[header][0] = 10'd1;
      slot_inc[header][1] = 10'(ev_length[header]) + 10'd4;
      slot_inc[header][3] = 10'(ev_fired[header]);
    end
  end

  always_comb begin
    hec_inc    = '0;
    hec_inc[2] = 10'd1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_merge
    assign merged_inc[lane] = slot_inc[0][lane] + slot_inc[1][lane];
  end

  // ==========================================================================
  // Merge and steering
  // ==========================================================================

  assign same_hop       = ev_valid[0] && ev_valid[1] && (ev_hop[0] == ev_hop[1]);
  assign event_any_slot = ev_valid[0] || ev_valid[1];

  // Candidates in order: slot events, oldest waiting HEC error, this beat's
  // HEC errors. The engines take the first two.
  always_comb begin
    cand_valid = {ev_bad_valid[1], ev_bad_valid[0], queue_fill != 3'd0,
                  ev_valid[0] && ev_valid[1] && !same_hop, event_any_slot};
    cand_hop   = {ev_bad_hop[1], ev_bad_hop[0], queue_hop[queue_read], ev_hop[1],
                  ev_valid[0] ? ev_hop[0] : ev_hop[1]};
    cand_inc   = {hec_inc, hec_inc, hec_inc, slot_inc[1],
                  same_hop ? merged_inc : (ev_valid[0] ? slot_inc[0] : slot_inc[1])};

    cand_placed  = '0;
    placed_count = 2'd0;
    pick_hop     = '0;
    pick_inc     = '0;
    for (int c = 0; c < 5; c++) begin
      if (cand_valid[c] && placed_count != 2'd2) begin
        cand_placed[c]            = 1'b1;
        pick_hop[placed_count[0]] = cand_hop[c];
        pick_inc[placed_count[0]] = cand_inc[c];
        placed_count              = placed_count + 2'd1;
      end
    end
  end

  assign event_any = placed_count != 2'd0;
  assign event_two = placed_count == 2'd2;

  // A lone event goes to engine 1 only when the readout takes engine 0
  always_comb begin
    engine_valid = engine_take;
    engine_hop   = {2{head_index[6:0]}};
    engine_inc   = '0;
    if (event_two) begin
      engine_valid = 2'b11;
      engine_hop   = pick_hop;
      engine_inc   = pick_inc;
    end else if (event_any && engine_take[0]) begin
      engine_valid[1] = 1'b1;
      engine_hop[1]   = pick_hop[0];
      engine_inc[1]   = pick_inc[0];
    end else if (event_any) begin
      engine_valid[0] = 1'b1;
      engine_hop[0]   = pick_hop[0];
      engine_inc[0]   = pick_inc[0];
    end
  end

  // ==========================================================================
  // HEC-error queue
  // ==========================================================================

  // An HEC error left without an engine waits here. One that finds the
  // queue full is dropped from its HopID's counter.
  always_comb begin
    queue_pop     = cand_placed[2];
    queue_room    = 3'(QUEUE_DEPTH) - queue_fill + 3'(queue_pop);
    queue_push[0] = cand_valid[3] && !cand_placed[3] && queue_room != 3'd0;
    queue_push[1] = cand_valid[4] && !cand_placed[4]
                    && queue_room > 3'(queue_push[0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_fill  <= 3'd0;
    end else begin
      queue_read  <= queue_read + 2'(queue_pop);
      queue_write <= queue_write + 2'(queue_push[0]) + 2'(queue_push[1]);
      queue_fill  <= queue_fill - 3'(queue_pop) + 3'(queue_push[0]) + 3'(queue_push[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push[0])
      queue_hop[queue_write] <= ev_bad_hop[0];
    if (queue_push[1])
      queue_hop[queue_write + 2'(queue_push[0])] <= ev_bad_hop[1];
  end

  // ==========================================================================
  // Counter engines
  // ==========================================================================

  tm_counter_engine u_count0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear_counters),
    .event_valid (engine_valid[0]),
    .event_hop   (engine_hop[0]),
    .event_inc   (engine_inc[0]),
    .result      (engine_result[0])
  );

  tm_counter_engine u_count1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear_counters),
    .event_valid (engine_valid[1]),
    .event_hop   (engine_hop[1]),
    .event_inc   (engine_inc[1]),
    .result      (engine_result[1])
  );

  // ==========================================================================
  // Histograms
  // ==========================================================================

  tm_histograms u_hist (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .clear           (clear_hists),
    .stamp           (stamp),
    .mt_valid        (mt_valid),
    .mt_rules        (mt_rules),
    .hist_enable     (hist_enable),
    .hist_start_rule (hist_start_rule),
    .hist_stop_rule  (hist_stop_rule),
    .hist_shift      (hist_shift),
    .rdo_slot        (hist_slot),
    .rdo_take        (hist_take),
    .rdo_index       (head_index),
    .rdo_done        (hist_done),
    .rdo_word        (hist_word)
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  tm_stats_readout u_readout (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear_counters (clear_counters),
    .req_valid      (rdo_req_valid),
    .req_hist       (rdo_req_hist),
    .req_index      (rdo_req_index),
    .event_any      (event_any),
    .event_two      (event_two),
    .engine_take    (engine_take),
    .head_index     (head_index),
    .engine_result  (engine_result),
    .hist_slot      (hist_slot),
    .hist_take      (hist_take),
    .hist_done      (hist_done),
    .hist_word      (hist_word),
    .rsp_valid      (rdo_rsp_valid),
    .rsp_data       (rdo_rsp_data)
  );

endmodule
