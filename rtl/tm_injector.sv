// ============================================================================
// tm_injector.sv : injector fire decision and edit masks
// ============================================================================

module tm_injector
  import tm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Configuration
  input  logic                              inj_enable,
  input  logic [2:0]                        inj_action,
  input  logic [1:0]                        inj_mode,
  input  logic                              inj_target,
  input  logic                              inj_armed,
  input  logic [15:0]                       inj_count_limit,
  input  logic                              inj_count_clear,
  input  logic [15:0]                       inj_threshold,
  input  logic                              inj_lfsr_load,
  input  logic [15:0]                       inj_lfsr_value,
  input  logic [31:0]                       inj_flip_mask,
  input  logic [7:0]                        inj_hec_mask,
  input  logic [31:0]                       inj_rewrite_value,
  input  logic [31:0]                       inj_rewrite_mask,
  output logic [15:0]                       lfsr_state,

  // Header slots, stage 5
  input  logic                              beat_valid,
  input  logic                              beat_break,
  input  logic [1:0][1:0]                   beat_delay,
  input  logic [1:0]                        slot_valid,
  input  logic [1:0][1:0]                   slot_pos,
  input  logic [1:0][6:0]                   slot_hop,
  input  logic [1:0][7:0]                   slot_length,
  input  logic [1:0]                        slot_first_here,
  input  logic [1:0][1:0]                   slot_first_pos,
  input  logic [1:0][31:0]                  slot_first_word,
  input  logic                              carried_first_here,
  input  logic [1:0]                        carried_first_pos,
  input  logic [31:0]                       carried_first_word,
  input  logic                              carried_pend,
  input  logic [3:0][1:0]                   word_owner,
  input  logic [1:0]                        cont_source,
  input  logic [1:0]                        bad_valid,
  input  logic [1:0][6:0]                   bad_hop,

  // Match results, stage 7
  input  logic [2:0]                        match_valid,
  input  logic [2:0][NUM_RULES-1:0]         match_rules,
  input  logic [1:0]                        inj_match,
  input  logic [1:0]                        inj_late,

  // Events, stage 8
  output logic [1:0]                        ev_valid,
  output logic [1:0][6:0]                   ev_hop,
  output logic [1:0]                        ev_bad_valid,
  output logic [1:0][6:0]                   ev_bad_hop,
  output logic [1:0][7:0]                   ev_length,
  output logic [1:0]                        ev_fired,
  output logic [2:0]                        mt_valid,
  output logic [2:0][NUM_RULES-1:0]         mt_rules,
  output logic [1:0]                        fired_count,
  output logic [1:0]                        late_count,

  // Edits, stage 8
  output logic                              edit_valid,
  output logic [1:0][1:0]                   edit_delay,
  output logic [BEAT_BITS-1:0]              edit_flip,
  output logic [3:0]                        edit_drop
);

  localparam logic [1:0] OWN_CARRIED = 2'd1;
  localparam logic [1:0] OWN_SLOT0   = 2'd2;
  localparam logic [1:0] OWN_SLOT1   = 2'd3;

  // ==========================================================================
  // Slot delay to stage 7
  // ==========================================================================

  typedef struct packed {
    logic [1:0][1:0]  delay;
    logic [1:0]       slot_valid;
    logic [1:0][1:0]  slot_pos;
    logic [1:0][6:0]  slot_hop;
    logic [1:0][7:0]  slot_length;
    logic [1:0]       first_here;
    logic [1:0][1:0]  first_pos;
    logic [1:0][31:0] first_word;
    logic             carried_here;
    logic [1:0]       carried_pos;
    logic [31:0]      carried_word;
    logic             carried_pend;
    logic [3:0][1:0]  owner;
    logic [1:0]       cont;
    logic [1:0]       bad_valid;
    logic [1:0][6:0]  bad_hop;
  } beat_info_t;

  beat_info_t       info_in;
  beat_info_t [1:0] info;
  logic [1:0]       info_valid;
  logic [1:0]       info_break;

  always_comb begin
    info_in.delay        = beat_delay;
    info_in.slot_valid   = slot_valid;
    info_in.slot_pos     = slot_pos;
    info_in.slot_hop     = slot_hop;
    info_in.slot_length  = slot_length;
    info_in.first_here   = slot_first_here;
    info_in.first_pos    = slot_first_pos;
    info_in.first_word   = slot_first_word;
    info_in.carried_here = carried_first_here;
    info_in.carried_pos  = carried_first_pos;
    info_in.carried_word = carried_first_word;
    info_in.carried_pend = carried_pend;
    info_in.owner        = word_owner;
    info_in.cont         = cont_source;
    info_in.bad_valid    = bad_valid;
    info_in.bad_hop      = bad_hop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 2'd0;
      info_break <= 2'd0;
    end else begin
      info_valid <= {info_valid[0], beat_valid};
      info_break <= {info_break[0], beat_break};
    end
  end

  always_ff @(posedge clk) begin
    info[0] <= info_in;
    info[1] <= info[0];
  end

  beat_info_t now;
  logic       now_valid;
  logic       now_break;

  assign now       = info[1];
  assign now_valid = info_valid[1];
  assign now_break = info_break[1];

  // ==========================================================================
  // Fire decision
  // ==========================================================================

  logic [15:0] count;
  logic [15:0] count_next;
  logic [15:0] count_limit;
  logic [15:0] lfsr_next;
  logic [15:0] lfsr_first;
  logic [1:0]  eligible;
  logic [1:0]  fire;

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {1'b0, state[15:1]} ^ (state[0] ? LFSR_TAPS : 16'h0000);
  endfunction

  always_comb begin
    count_limit = (inj_count_limit == 16'd0) ? 16'd1 : inj_count_limit;
    eligible    = inj_match & {2{inj_enable && inj_armed && now_valid}};
    fire        = 2'd0;
    count_next  = count;
    lfsr_first  = lfsr_state;
    lfsr_next   = lfsr_state;

    case (inj_mode)
      FIRE_COUNT: begin
        for (int k = 0; k < 2; k++) begin
          if (eligible[k]) begin
            if (count_next + 16'd1 == count_limit) begin
              fire[k]    = 1'b1;
              count_next = 16'd0;
            end else begin
              count_next = count_next + 16'd1;
            end
          end
        end
      end

      FIRE_LFSR: begin
        fire[0]    = eligible[0] && (lfsr_state < inj_threshold);
        lfsr_first = eligible[0] ? lfsr_step(lfsr_state) : lfsr_state;
        fire[1]    = eligible[1] && (lfsr_first < inj_threshold);
        lfsr_next  = eligible[1] ? lfsr_step(lfsr_first) : lfsr_first;
      end

      default: begin
        fire = eligible;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= 16'd0;
      lfsr_state <= 16'd0;
    end else begin
      if (inj_count_clear) begin
        count <= 16'd0;
      end else begin
        count <= count_next;
      end
      if (inj_lfsr_load) begin
        lfsr_state <= inj_lfsr_value;
      end else begin
        lfsr_state <= lfsr_next;
      end
    end
  end

  // ==========================================================================
  // Edit masks
  // ==========================================================================

  logic                  payload_action;
  logic                  pend_edit;
  logic [2:0]            pend_action;
  logic                  drop_carried;
  logic [3:0][31:0]      flip;
  logic [3:0]            drop;

  assign payload_action = (inj_action == ACT_RECDROP)
                       || (inj_action == ACT_REWRITE)
                       || (inj_action == ACT_FLIP && inj_target);

  function automatic logic [31:0] payload_flip(
    input logic [2:0]  action,
    input logic [31:0] word,
    input logic [31:0] flip_mask,
    input logic [31:0] rewrite_value,
    input logic [31:0] rewrite_mask
  );
    logic [31:0] mask;
    mask = 32'd0;
    if (action == ACT_FLIP) begin
      mask = flip_mask;
    end else if (action == ACT_REWRITE) begin
      mask = (word ^ rewrite_value) & rewrite_mask;
    end
    return mask;
  endfunction

  always_comb begin
    flip = '0;
    drop = 4'd0;

    // Packet carried from an earlier beat
    if (pend_edit && now.carried_here) begin
      flip[now.carried_pos] = payload_flip(pend_action, now.carried_word, inj_flip_mask,
                                           inj_rewrite_value, inj_rewrite_mask);
      drop[now.carried_pos] = (pend_action == ACT_RECDROP);
    end
    for (int w = 0; w < 4; w++) begin
      if (drop_carried && now.owner[w] == OWN_CARRIED) begin
        drop[w] = 1'b1;
      end
    end

    // Headers of this beat
    for (int k = 0; k < 2; k++) begin
      if (fire[k]) begin
        case (inj_action)
          ACT_FLIP: begin
            if (!inj_target) begin
              flip[now.slot_pos[k]] = flip[now.slot_pos[k]] | inj_flip_mask;
            end else if (now.first_here[k]) begin
              flip[now.first_pos[k]] = flip[now.first_pos[k]] | inj_flip_mask;
            end
          end
          ACT_HEC: begin
            flip[now.slot_pos[k]][31:24] = flip[now.slot_pos[k]][31:24] | inj_hec_mask;
          end
          ACT_DROP: begin
            drop[now.slot_pos[k]] = 1'b1;
            for (int w = 0; w < 4; w++) begin
              if (now.owner[w] == (k == 0 ? OWN_SLOT0 : OWN_SLOT1)) begin
                drop[w] = 1'b1;
              end
            end
          end
          ACT_RECDROP: begin
            if (now.first_here[k]) begin
              drop[now.first_pos[k]] = 1'b1;
            end
          end
          ACT_REWRITE: begin
            if (now.first_here[k]) begin
              flip[now.first_pos[k]] = flip[now.first_pos[k]]
                                     | ((now.first_word[k] ^ inj_rewrite_value) & inj_rewrite_mask);
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Edits still owed to the packet that continues into later beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_edit    <= 1'b0;
      drop_carried <= 1'b0;
    end else if (now_break) begin
      pend_edit    <= 1'b0;
      drop_carried <= 1'b0;
    end else if (now_valid) begin
      case (now.cont)
        OWN_SLOT0: begin
          pend_edit    <= fire[0] && payload_action && !now.first_here[0];
          drop_carried <= fire[0] && inj_action == ACT_DROP;
        end
        OWN_SLOT1: begin
          pend_edit    <= fire[1] && payload_action && !now.first_here[1];
          drop_carried <= fire[1] && inj_action == ACT_DROP;
        end
        OWN_CARRIED: begin
          pend_edit <= pend_edit && now.carried_pend;
        end
        default: begin
          pend_edit    <= 1'b0;
          drop_carried <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (now_valid && (now.cont == OWN_SLOT0 || now.cont == OWN_SLOT1)) begin
      pend_action <= inj_action;
    end
  end

  // ==========================================================================
  // Stage 8 registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid     <= 2'd0;
      ev_bad_valid <= 2'd0;
      mt_valid     <= 3'd0;
      edit_valid   <= 1'b0;
      fired_count  <= 2'd0;
      late_count   <= 2'd0;
    end else begin
      ev_valid     <= now.slot_valid & {2{now_valid}};
      ev_bad_valid <= now.bad_valid & {2{now_valid}};
      mt_valid     <= match_valid;
      edit_valid   <= now_valid;
      fired_count  <= 2'(fire[0]) + 2'(fire[1]);
      late_count   <= inj_enable ? 2'(inj_late[0]) + 2'(inj_late[1]) : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    ev_hop       <= now.slot_hop;
    ev_bad_hop   <= now.bad_hop;
    ev_length    <= now.slot_length;
    ev_fired     <= fire;
    mt_rules     <= match_rules;
    edit_delay   <= now.delay;
    edit_flip    <= flip;
    edit_drop    <= drop;
  end

endmodule
