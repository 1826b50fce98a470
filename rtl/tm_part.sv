// ============================================================================
// tm_part.sv : Lairg-TM partition, one link direction
// ============================================================================

module tm_part
  import tm_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic [BEAT_BITS-1:0]         lane_rx_data,
  input  logic [BEAT_BYTES-1:0]        lane_rx_be,
  input  logic [1:0]                   lane_rx_valid,
  output logic [BEAT_BITS-1:0]         lane_tx_data,
  output logic [BEAT_BYTES-1:0]        lane_tx_be,
  output logic [1:0]                   lane_tx_valid,
  input  logic [TIME_BITS-1:0]         tb_time,
  input  logic                         trig_in,
  output logic                         trig_out,
  input  logic                         cfg_req_valid,
  input  logic                         cfg_req_write,
  input  logic [CFG_ADDR_BITS-1:0]     cfg_req_addr,
  input  logic [31:0]                  cfg_req_wdata,
  input  logic [3:0]                   cfg_req_strb,
  output logic                         cfg_rsp_valid,
  output logic [31:0]                  cfg_rsp_rdata,
  input  logic                         rdo_req_valid,
  input  logic                         rdo_req_hist,
  input  logic [RDO_INDEX_BITS-1:0]    rdo_req_index,
  output logic                         rdo_rsp_valid,
  output logic [63:0]                  rdo_rsp_data,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  // ==========================================================================
  // Reset and test
  // ==========================================================================

  logic reset_n;
  logic test_enable;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  assign test_enable = scan_en | test_mode;

  // Chains are stitched after synthesis, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // ==========================================================================
  // Lane delay lines
  // ==========================================================================

  logic [1:0][2:0]                  tap_valid;
  logic [1:0][2:0][LANE_BITS-1:0]   tap_data;
  logic [1:0][2:0][LANE_BYTES-1:0]  tap_be;
  logic [1:0][LANE_BITS-1:0]        apply_flip;
  logic [1:0][1:0]                  apply_drop;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    tm_lane_delay u_delay (
      .clk         (core_clk),
      .rst_n       (reset_n),
      .test_enable (test_enable),
      .rx_valid    (lane_rx_valid[l]),
      .rx_data     (lane_rx_data[LANE_BITS*l +: LANE_BITS]),
      .rx_be       (lane_rx_be[LANE_BYTES*l +: LANE_BYTES]),
      .edit_flip   (apply_flip[l]),
      .edit_drop   (apply_drop[l]),
      .tap_valid   (tap_valid[l]),
      .tap_data    (tap_data[l]),
      .tap_be      (tap_be[l]),
      .tx_valid    (lane_tx_valid[l]),
      .tx_data     (lane_tx_data[LANE_BITS*l +: LANE_BITS]),
      .tx_be       (lane_tx_be[LANE_BYTES*l +: LANE_BYTES])
    );
  end

  // ==========================================================================
  // Deskew and bonding
  // ==========================================================================

  logic                   bond_valid;
  logic                   bond_break;
  logic [BEAT_BITS-1:0]   bond_data;
  logic [BEAT_BYTES-1:0]  bond_be;
  logic [1:0][1:0]        bond_delay;
  logic                   bond_lead_full;
  logic                   bond_lead_part;
  logic [31:0]            bond_lead_word;
  logic                   locked;
  logic [2:0]             locked_skew;
  logic                   deskew_error;

  tm_deskew u_deskew (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .tap_be       (tap_be),
    .bond_valid   (bond_valid),
    .bond_break   (bond_break),
    .bond_data    (bond_data),
    .bond_be      (bond_be),
    .bond_delay   (bond_delay),
    .lead_full    (bond_lead_full),
    .lead_part    (bond_lead_part),
    .lead_word    (bond_lead_word),
    .locked       (locked),
    .locked_skew  (locked_skew),
    .deskew_error (deskew_error)
  );

  // Stamp, tb_time of cycle n + 1 seen in cycle n + 8
  logic [6:0][TIME_BITS-1:0] stamp_delay;

  always_ff @(posedge core_clk) begin
    stamp_delay <= {stamp_delay[5:0], tb_time};
  end

  // ==========================================================================
  // Delineation
  // ==========================================================================

  logic [2:0]             ahead_valid;
  logic [2:0]             ahead_break;
  logic [2:0]             ahead_lead_full;
  logic [2:0]             ahead_lead_part;
  logic [2:0][31:0]       ahead_lead_word;

  logic                   beat_valid;
  logic                   beat_break;
  logic [1:0][1:0]        beat_delay;
  logic [1:0]             slot_valid;
  logic [1:0][1:0]        slot_pos;
  logic [1:0][3:0]        slot_pdf;
  logic [1:0][6:0]        slot_hop;
  logic [1:0][7:0]        slot_length;
  logic [1:0]             slot_first_here;
  logic [1:0][1:0]        slot_first_pos;
  logic [1:0][31:0]       slot_first_word;
  logic [1:0]             slot_pend;
  logic                   carried_first_here;
  logic [1:0]             carried_first_pos;
  logic [31:0]            carried_first_word;
  logic                   carried_pend;
  logic [3:0][1:0]        word_owner;
  logic [1:0]             cont_source;
  logic [1:0]             bad_valid;
  logic [1:0][6:0]        bad_hop;
  logic [2:0]             framing_count;
  logic [1:0]             hec_count;

  tm_delineator u_delineator (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .bond_valid         (bond_valid),
    .bond_break         (bond_break),
    .bond_data          (bond_data),
    .bond_be            (bond_be),
    .bond_delay         (bond_delay),
    .bond_lead_full     (bond_lead_full),
    .bond_lead_part     (bond_lead_part),
    .bond_lead_word     (bond_lead_word),
    .tap_valid          (ahead_valid),
    .tap_break          (ahead_break),
    .tap_lead_full      (ahead_lead_full),
    .tap_lead_part      (ahead_lead_part),
    .tap_lead_word      (ahead_lead_word),
    .beat_valid         (beat_valid),
    .beat_break         (beat_break),
    .beat_delay         (beat_delay),
    .slot_valid         (slot_valid),
    .slot_pos           (slot_pos),
    .slot_pdf           (slot_pdf),
    .slot_hop           (slot_hop),
    .slot_length        (slot_length),
    .slot_first_here    (slot_first_here),
    .slot_first_pos     (slot_first_pos),
    .slot_first_word    (slot_first_word),
    .slot_pend          (slot_pend),
    .carried_first_here (carried_first_here),
    .carried_first_pos  (carried_first_pos),
    .carried_first_word (carried_first_word),
    .carried_pend       (carried_pend),
    .word_owner         (word_owner),
    .cont_source        (cont_source),
    .bad_valid          (bad_valid),
    .bad_hop            (bad_hop),
    .framing_count      (framing_count),
    .hec_count          (hec_count)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [NUM_RULES-1:0]             rule_enable;
  logic [NUM_RULES-1:0][3:0]        rule_pdf_value;
  logic [NUM_RULES-1:0][3:0]        rule_pdf_mask;
  logic [NUM_RULES-1:0][6:0]        rule_hop_value;
  logic [NUM_RULES-1:0][6:0]        rule_hop_mask;
  logic [NUM_RULES-1:0][7:0]        rule_min_length;
  logic [NUM_RULES-1:0][7:0]        rule_max_length;
  logic [NUM_RULES-1:0][31:0]       rule_pay_value;
  logic [NUM_RULES-1:0][31:0]       rule_pay_mask;
  logic                             inj_enable;
  logic [2:0]                       inj_action;
  logic [1:0]                       inj_mode;
  logic [3:0]                       inj_rule;
  logic                             inj_target;
  logic                             inj_armed;
  logic [15:0]                      inj_count_limit;
  logic                             inj_count_clear;
  logic [15:0]                      inj_threshold;
  logic                             inj_lfsr_load;
  logic [15:0]                      inj_lfsr_value;
  logic [31:0]                      inj_flip_mask;
  logic [7:0]                       inj_hec_mask;
  logic [31:0]                      inj_rewrite_value;
  logic [31:0]                      inj_rewrite_mask;
  logic [15:0]                      lfsr_state;
  logic [NUM_HISTS-1:0]             hist_enable;
  logic [NUM_HISTS-1:0][3:0]        hist_start_rule;
  logic [NUM_HISTS-1:0][3:0]        hist_stop_rule;
  logic [NUM_HISTS-1:0][3:0]        hist_shift;
  logic                             clear_counters;
  logic                             clear_hists;

  logic [2:0]                       match_valid;
  logic [2:0][NUM_RULES-1:0]        match_rules;
  logic [1:0]                       inj_match;
  logic [1:0]                       inj_late;
  logic [1:0]                       fired_count;
  logic [1:0]                       late_count;

  tm_part_regs u_regs (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .tb_time           (tb_time),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_req_strb      (cfg_req_strb),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_rdata     (cfg_rsp_rdata),
    .trig_in           (trig_in),
    .trig_out          (trig_out),
    .match_valid       (match_valid),
    .match_rules       (match_rules),
    .locked            (locked),
    .locked_skew       (locked_skew),
    .deskew_error      (deskew_error),
    .framing_count     (framing_count),
    .hec_count         (hec_count),
    .late_count        (late_count),
    .fired_count       (fired_count),
    .lfsr_state        (lfsr_state),
    .rule_enable       (rule_enable),
    .rule_pdf_value    (rule_pdf_value),
    .rule_pdf_mask     (rule_pdf_mask),
    .rule_hop_value    (rule_hop_value),
    .rule_hop_mask     (rule_hop_mask),
    .rule_min_length   (rule_min_length),
    .rule_max_length   (rule_max_length),
    .rule_pay_value    (rule_pay_value),
    .rule_pay_mask     (rule_pay_mask),
    .inj_enable        (inj_enable),
    .inj_action        (inj_action),
    .inj_mode          (inj_mode),
    .inj_rule          (inj_rule),
    .inj_target        (inj_target),
    .inj_armed         (inj_armed),
    .inj_count_limit   (inj_count_limit),
    .inj_count_clear   (inj_count_clear),
    .inj_threshold     (inj_threshold),
    .inj_lfsr_load     (inj_lfsr_load),
    .inj_lfsr_value    (inj_lfsr_value),
    .inj_flip_mask     (inj_flip_mask),
    .inj_hec_mask      (inj_hec_mask),
    .inj_rewrite_value (inj_rewrite_value),
    .inj_rewrite_mask  (inj_rewrite_mask),
    .hist_enable       (hist_enable),
    .hist_start_rule   (hist_start_rule),
    .hist_stop_rule    (hist_stop_rule),
    .hist_shift        (hist_shift),
    .clear_counters    (clear_counters),
    .clear_hists       (clear_hists)
  );

  // ==========================================================================
  // Match rules
  // ==========================================================================

  tm_match u_match (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .rule_enable        (rule_enable),
    .rule_pdf_value     (rule_pdf_value),
    .rule_pdf_mask      (rule_pdf_mask),
    .rule_hop_value     (rule_hop_value),
    .rule_hop_mask      (rule_hop_mask),
    .rule_min_length    (rule_min_length),
    .rule_max_length    (rule_max_length),
    .rule_pay_value     (rule_pay_value),
    .rule_pay_mask      (rule_pay_mask),
    .inj_rule           (inj_rule),
    .beat_valid         (beat_valid),
    .beat_break         (beat_break),
    .slot_valid         (slot_valid),
    .slot_pdf           (slot_pdf),
    .slot_hop           (slot_hop),
    .slot_length        (slot_length),
    .slot_first_here    (slot_first_here),
    .slot_first_word    (slot_first_word),
    .slot_pend          (slot_pend),
    .carried_first_here (carried_first_here),
    .carried_first_word (carried_first_word),
    .carried_pend       (carried_pend),
    .ahead_valid        ({ahead_valid, bond_valid}),
    .ahead_break        ({ahead_break, bond_break}),
    .ahead_lead_full    ({ahead_lead_full, bond_lead_full}),
    .ahead_lead_part    ({ahead_lead_part, bond_lead_part}),
    .ahead_lead_word    ({ahead_lead_word, bond_lead_word}),
    .mt_valid           (match_valid),
    .mt_rules           (match_rules),
    .inj_match          (inj_match),
    .inj_late           (inj_late)
  );

  // ==========================================================================
  // Injector and edit alignment
  // ==========================================================================

  logic [1:0]                  ev_valid;
  logic [1:0][6:0]             ev_hop;
  logic [1:0]                  ev_bad_valid;
  logic [1:0][6:0]             ev_bad_hop;
  logic [1:0][7:0]             ev_length;
  logic [1:0]                  ev_fired;
  logic [2:0]                  mt_valid;
  logic [2:0][NUM_RULES-1:0]   mt_rules;
  logic                        edit_valid;
  logic [1:0][1:0]             edit_delay;
  logic [BEAT_BITS-1:0]        edit_flip;
  logic [3:0]                  edit_drop;

  tm_injector u_injector (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .inj_enable         (inj_enable),
    .inj_action         (inj_action),
    .inj_mode           (inj_mode),
    .inj_target         (inj_target),
    .inj_armed          (inj_armed),
    .inj_count_limit    (inj_count_limit),
    .inj_count_clear    (inj_count_clear),
    .inj_threshold      (inj_threshold),
    .inj_lfsr_load      (inj_lfsr_load),
    .inj_lfsr_value     (inj_lfsr_value),
    .inj_flip_mask      (inj_flip_mask),
    .inj_hec_mask       (inj_hec_mask),
    .inj_rewrite_value  (inj_rewrite_value),
    .inj_rewrite_mask   (inj_rewrite_mask),
    .lfsr_state         (lfsr_state),
    .beat_valid         (beat_valid),
    .beat_break         (beat_break),
    .beat_delay         (beat_delay),
    .slot_valid         (slot_valid),
    .slot_pos           (slot_pos),
    .slot_hop           (slot_hop),
    .slot_length        (slot_length),
    .slot_first_here    (slot_first_here),
    .slot_first_pos     (slot_first_pos),
    .slot_first_word    (slot_first_word),
    .carried_first_here (carried_first_here),
    .carried_first_pos  (carried_first_pos),
    .carried_first_word (carried_first_word),
    .carried_pend       (carried_pend),
    .word_owner         (word_owner),
    .cont_source        (cont_source),
    .bad_valid          (bad_valid),
    .bad_hop            (bad_hop),
    .match_valid        (match_valid),
    .match_rules        (match_rules),
    .inj_match          (inj_match),
    .inj_late           (inj_late),
    .ev_valid           (ev_valid),
    .ev_hop             (ev_hop),
    .ev_bad_valid       (ev_bad_valid),
    .ev_bad_hop         (ev_bad_hop),
    .ev_length          (ev_length),
    .ev_fired           (ev_fired),
    .mt_valid           (mt_valid),
    .mt_rules           (mt_rules),
    .fired_count        (fired_count),
    .late_count         (late_count),
    .edit_valid         (edit_valid),
    .edit_delay         (edit_delay),
    .edit_flip          (edit_flip),
    .edit_drop          (edit_drop)
  );

  for (genvar l = 0; l < 2; l++) begin : g_align
    tm_edit_align u_align (
      .clk        (core_clk),
      .rst_n      (reset_n),
      .edit_valid (edit_valid),
      .edit_delay (edit_delay[l]),
      .edit_flip  (edit_flip[LANE_BITS*l +: LANE_BITS]),
      .edit_drop  (edit_drop[2*l +: 2]),
      .apply_flip (apply_flip[l]),
      .apply_drop (apply_drop[l])
    );
  end

  // ==========================================================================
  // Statistics
  // ==========================================================================

  tm_stats u_stats (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .test_enable     (test_enable),
    .stamp           (stamp_delay[6]),
    .ev_valid        (ev_valid),
    .ev_hop          (ev_hop),
    .ev_bad_valid    (ev_bad_valid),
    .ev_bad_hop      (ev_bad_hop),
    .ev_length       (ev_length),
    .ev_fired        (ev_fired),
    .mt_valid        (mt_valid),
    .mt_rules        (mt_rules),
    .hist_enable     (hist_enable),
    .hist_start_rule (hist_start_rule),
    .hist_stop_rule  (hist_stop_rule),
    .hist_shift      (hist_shift),
    .clear_counters  (clear_counters),
    .clear_hists     (clear_hists),
    .rdo_req_valid   (rdo_req_valid),
    .rdo_req_hist    (rdo_req_hist),
    .rdo_req_index   (rdo_req_index),
    .rdo_rsp_valid   (rdo_rsp_valid),
    .rdo_rsp_data    (rdo_rsp_data)
  );

endmodule
