// ============================================================================
// tm_match.sv : match rules and injector look-ahead
// ============================================================================

module tm_match
  import tm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Rules
  input  logic [NUM_RULES-1:0]              rule_enable,
  input  logic [NUM_RULES-1:0][3:0]         rule_pdf_value,
  input  logic [NUM_RULES-1:0][3:0]         rule_pdf_mask,
  input  logic [NUM_RULES-1:0][6:0]         rule_hop_value,
  input  logic [NUM_RULES-1:0][6:0]         rule_hop_mask,
  input  logic [NUM_RULES-1:0][7:0]         rule_min_length,
  input  logic [NUM_RULES-1:0][7:0]         rule_max_length,
  input  logic [NUM_RULES-1:0][31:0]        rule_pay_value,
  input  logic [NUM_RULES-1:0][31:0]        rule_pay_mask,
  input  logic [3:0]                        inj_rule,

  // Header slots, stage 5
  input  logic                              beat_valid,
  input  logic                              beat_break,
  input  logic [1:0]                        slot_valid,
  input  logic [1:0][3:0]                   slot_pdf,
  input  logic [1:0][6:0]                   slot_hop,
  input  logic [1:0][7:0]                   slot_length,
  input  logic [1:0]                        slot_first_here,
  input  logic [1:0][31:0]                  slot_first_word,
  input  logic [1:0]                        slot_pend,
  input  logic                              carried_first_here,
  input  logic [31:0]                       carried_first_word,
  input  logic                              carried_pend,

  // Younger beats, stages 2 to 5
  input  logic [3:0]                        ahead_valid,
  input  logic [3:0]                        ahead_break,
  input  logic [3:0]                        ahead_lead_full,
  input  logic [3:0]                        ahead_lead_part,
  input  logic [3:0][31:0]                  ahead_lead_word,

  // Stage 7
  output logic [2:0]                        mt_valid,
  output logic [2:0][NUM_RULES-1:0]         mt_rules,
  output logic [1:0]                        inj_match,
  output logic [1:0]                        inj_late
);

  localparam int RULE_BITS = $clog2(NUM_RULES);

  // ==========================================================================
  // Stage 6: rule terms
  // ==========================================================================

  logic [NUM_RULES-1:0]             has_payload;
  logic [1:0][NUM_RULES-1:0]        header_terms;
  logic [1:0][NUM_RULES-1:0]        slot_payload_hit;
  logic [NUM_RULES-1:0]             carried_payload_hit;

  logic                             carried_valid;
  logic [NUM_RULES-1:0]             carried_terms;

  logic [2:0]                       rule_valid;
  logic [2:0][NUM_RULES-1:0]        rule_hit;
  logic [1:0][NUM_RULES-1:0]        term_hit;
  logic [1:0]                       term_pend;

  always_comb begin
    for (int r = 0; r < NUM_RULES; r++) begin
      has_payload[r] = |rule_pay_mask[r];
      for (int k = 0; k < 2; k++) begin
        header_terms[k][r] = rule_enable[r]
                          && ((slot_pdf[k] & rule_pdf_mask[r]) == (rule_pdf_value[r] & rule_pdf_mask[r]))
                          && ((slot_hop[k] & rule_hop_mask[r]) == (rule_hop_value[r] & rule_hop_mask[r]))
                          && (slot_length[k] >= rule_min_length[r])
                          && (slot_length[k] <= rule_max_length[r]);
        slot_payload_hit[k][r] = ((slot_first_word[k] ^ rule_pay_value[r]) & rule_pay_mask[r]) == 32'd0;
      end
      carried_payload_hit[r] = ((carried_first_word ^ rule_pay_value[r]) & rule_pay_mask[r]) == 32'd0;
    end
  end

  // Header waiting for its first payload word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carried_valid <= 1'b0;
    end else if (beat_break) begin
      carried_valid <= 1'b0;
    end else if (beat_valid) begin
      if (slot_pend[0] || slot_pend[1]) begin
        carried_valid <= 1'b1;
      end else if (!carried_pend) begin
        carried_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && slot_pend[0]) begin
      carried_terms <= header_terms[0];
    end else if (beat_valid && slot_pend[1]) begin
      carried_terms <= header_terms[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_valid <= 3'd0;
    end else begin
      rule_valid[0] <= beat_valid && carried_valid && carried_first_here;
      rule_valid[1] <= beat_valid && slot_valid[0];
      rule_valid[2] <= beat_valid && slot_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    rule_hit[0] <= carried_terms & has_payload & carried_payload_hit;
    for (int k = 0; k < 2; k++) begin
      rule_hit[k+1] <= header_terms[k] & (~has_payload | ({NUM_RULES{slot_first_here[k]}} & slot_payload_hit[k]));
    end
    term_hit  <= header_terms;
    term_pend <= slot_pend;
  end

  // ==========================================================================
  // Stage 7: injector rule with look-ahead
  // ==========================================================================

  logic                             ahead_found;
  logic                             ahead_cancel;
  logic                             ahead_full;
  logic                             ahead_part;
  logic [31:0]                      ahead_word;
  logic                             rule_known;
  logic [RULE_BITS-1:0]             rule_index;
  logic                             rule_payload;
  logic                             ahead_hit;
  logic                             ahead_late;
  logic [1:0]                       select_match;
  logic [1:0]                       select_late;

  // Oldest younger beat, unless a deskew error comes first
  always_comb begin
    ahead_found  = 1'b0;
    ahead_cancel = 1'b0;
    ahead_full   = 1'b0;
    ahead_part   = 1'b0;
    ahead_word   = ahead_lead_word[3];
    for (int s = 3; s >= 0; s--) begin
      if (!ahead_found && !ahead_cancel) begin
        if (ahead_break[s]) begin
          ahead_cancel = 1'b1;
        end else if (ahead_valid[s]) begin
          ahead_found = 1'b1;
          ahead_full  = ahead_lead_full[s];
          ahead_part  = ahead_lead_part[s];
          ahead_word  = ahead_lead_word[s];
        end
      end
    end
  end

  always_comb begin
    rule_known   = ({28'd0, inj_rule} < 32'(NUM_RULES));
    rule_index   = inj_rule[RULE_BITS-1:0];
    rule_payload = rule_known && has_payload[rule_index];
    ahead_hit    = ahead_found && ahead_full
                && (((ahead_word ^ rule_pay_value[rule_index]) & rule_pay_mask[rule_index]) == 32'd0);
    // A payload word beyond the window is late; a broken packet is not
    ahead_late   = !ahead_cancel && !(ahead_found && (ahead_full || ahead_part));
    for (int k = 0; k < 2; k++) begin
      if (term_pend[k] && rule_payload) begin
        select_match[k] = term_hit[k][rule_index] && ahead_hit;
        select_late[k]  = term_hit[k][rule_index] && ahead_late;
      end else begin
        select_match[k] = rule_known && rule_hit[k+1][rule_index];
        select_late[k]  = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_valid  <= 3'd0;
      inj_match <= 2'd0;
      inj_late  <= 2'd0;
    end else begin
      mt_valid  <= rule_valid;
      inj_match <= select_match & rule_valid[2:1];
      inj_late  <= select_late & rule_valid[2:1];
    end
  end

  always_ff @(posedge clk) begin
    mt_rules <= rule_hit;
  end

endmodule
