// ============================================================================
// tm_delineator.sv : packet delineation and header slots
// ============================================================================

module tm_delineator
  import tm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Bonded beat
  input  logic                         bond_valid,
  input  logic                         bond_break,
  input  logic [BEAT_BITS-1:0]         bond_data,
  input  logic [BEAT_BYTES-1:0]        bond_be,
  input  logic [1:0][1:0]              bond_delay,
  input  logic                         bond_lead_full,
  input  logic                         bond_lead_part,
  input  logic [31:0]                  bond_lead_word,

  // Look-ahead taps, stages 3 to 5
  output logic [2:0]                   tap_valid,
  output logic [2:0]                   tap_break,
  output logic [2:0]                   tap_lead_full,
  output logic [2:0]                   tap_lead_part,
  output logic [2:0][31:0]             tap_lead_word,

  // Slots
  output logic                         beat_valid,
  output logic                         beat_break,
  output logic [1:0][1:0]              beat_delay,
  output logic [1:0]                   slot_valid,
  output logic [1:0][1:0]              slot_pos,
  output logic [1:0][3:0]              slot_pdf,
  output logic [1:0][6:0]              slot_hop,
  output logic [1:0][7:0]              slot_length,
  output logic [1:0]                   slot_first_here,
  output logic [1:0][1:0]              slot_first_pos,
  output logic [1:0][31:0]             slot_first_word,
  output logic [1:0]                   slot_pend,
  output logic                         carried_first_here,
  output logic [1:0]                   carried_first_pos,
  output logic [31:0]                  carried_first_word,
  output logic                         carried_pend,
  output logic [3:0][1:0]              word_owner,
  output logic [1:0]                   cont_source,

  // Headers with an HEC error
  output logic [1:0]                   bad_valid,
  output logic [1:0][6:0]              bad_hop,

  // Error events
  output logic [2:0]                   framing_count,
  output logic [1:0]                   hec_count
);

  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_CARRIED = 2'd1;
  localparam logic [1:0] KIND_HEADER  = 2'd2;

  localparam logic [1:0] OWN_NONE     = 2'd0;
  localparam logic [1:0] OWN_CARRIED  = 2'd1;
  localparam logic [1:0] OWN_SLOT0    = 2'd2;
  localparam logic [1:0] OWN_SLOT1    = 2'd3;

  // ==========================================================================
  // Stage 3: word checks and next-header offsets
  // ==========================================================================

  logic [3:0]           check_full;
  logic [3:0]           check_part;
  logic [3:0]           check_hec_ok;
  logic [3:0][6:0]      check_payload_words;
  logic [3:0][3:0]      check_next;
  logic [3:0][6:0]      check_remain;
  logic [3:0][1:0]      check_before;
  logic [2:0]           check_count;

  logic                 pre_valid;
  logic                 pre_break;
  logic [BEAT_BITS-1:0] pre_data;
  logic [1:0][1:0]      pre_delay;
  logic [3:0]           pre_full;
  logic [3:0]           pre_part;
  logic [3:0]           pre_hok;
  logic [3:0][3:0]      pre_next;
  logic [3:0][6:0]      pre_remain;
  logic [3:0][1:0]      pre_before;
  logic [2:0]           pre_count;
  logic                 pre_lead_full;
  logic                 pre_lead_part;
  logic [31:0]          pre_lead_word;

  for (genvar w = 0; w < 4; w++) begin : g_check
    tm_header_check u_check (
      .word          (bond_data[32*w +: 32]),
      .hec_ok        (check_hec_ok[w]),
      .payload_words (check_payload_words[w])
    );
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      check_full[w] = &bond_be[4*w +: 4];
      check_part[w] = |bond_be[4*w +: 4] && !check_full[w];
    end

    // Full words before each word, and in the beat
    check_count = 3'd0;
    for (int w = 0; w < 4; w++) begin
      check_before[w] = check_count[1:0];
      check_count     = check_count + {2'd0, check_full[w]};
    end

    // A header at word i is followed by its next header at word j when the
    // full words between them equal its payload word count
    for (int i = 0; i < 4; i++) begin
      logic [2:0] between;
      logic [2:0] after;
      between = 3'd0;
      after   = 3'd0;
      for (int j = 0; j < 4; j++) begin
        check_next[i][j] = 1'b0;
        if (j > i) begin
          if (check_full[j]) begin
            check_next[i][j] = ({4'd0, between} == check_payload_words[i]);
            after            = after + 3'd1;
          end
          between = between + {2'd0, check_full[j]};
        end
      end
      check_remain[i] = check_payload_words[i] - {4'd0, after};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
      pre_break <= 1'b0;
    end else begin
      pre_valid <= bond_valid;
      pre_break <= bond_break;
    end
  end

  always_ff @(posedge clk) begin
    pre_data      <= bond_data;
    pre_delay     <= bond_delay;
    pre_full      <= check_full;
    pre_part      <= check_part;
    pre_hok       <= check_hec_ok & check_full;
    pre_next      <= check_next;
    pre_remain    <= check_remain;
    pre_before    <= check_before;
    pre_count     <= check_count;
    pre_lead_full <= bond_lead_full;
    pre_lead_part <= bond_lead_part;
    pre_lead_word <= bond_lead_word;
  end

  // ==========================================================================
  // Stage 4: hunt and track
  // ==========================================================================

  logic                 hunt;
  logic [6:0]           remain;
  logic                 pend;

  logic                 hunting;
  logic [3:0]           expected;
  logic [1:0]           current_kind;
  logic [1:0]           current_pos;
  logic                 first_pending;
  logic [3:0]           found_header;
  logic [3:0]           found_bad;
  logic [3:0]           found_first;
  logic [3:0][1:0]      found_kind;
  logic [3:0][1:0]      found_pos;
  logic [3:0]           found_framing;
  logic [6:0]           remain_next;
  logic [2:0]           framing_total;
  logic [1:0]           bad_total;

  logic                 walk_valid;
  logic                 walk_break;
  logic [BEAT_BITS-1:0] walk_data;
  logic [1:0][1:0]      walk_delay;
  logic [3:0]           walk_header;
  logic [3:0]           walk_bad;
  logic [3:0]           walk_first;
  logic [3:0][1:0]      walk_kind;
  logic [3:0][1:0]      walk_pos;
  logic [1:0]           walk_cont_kind;
  logic [1:0]           walk_cont_pos;
  logic                 walk_pend;
  logic                 walk_lead_full;
  logic                 walk_lead_part;
  logic [31:0]          walk_lead_word;

  // The only loop of the delineator is the state below; every offset it
  // uses was computed in stage 3.
  always_comb begin
    hunting       = hunt;
    current_kind  = hunt ? KIND_NONE : KIND_CARRIED;
    current_pos   = 2'd0;
    first_pending = pend && !hunt;
    for (int j = 0; j < 4; j++) begin
      expected[j] = !hunt && pre_full[j] && (remain == {5'd0, pre_before[j]});
    end

    for (int i = 0; i < 4; i++) begin
      found_header[i]  = 1'b0;
      found_bad[i]     = 1'b0;
      found_first[i]   = 1'b0;
      found_kind[i]    = KIND_NONE;
      found_pos[i]     = 2'd0;
      found_framing[i] = 1'b0;

      if (pre_part[i]) begin
        found_framing[i] = 1'b1;
        hunting          = 1'b1;
        expected         = 4'd0;
        current_kind     = KIND_NONE;
        first_pending    = 1'b0;
      end else if (pre_full[i]) begin
        if (hunting) begin
          if (pre_hok[i]) begin
            found_header[i] = 1'b1;
            hunting         = 1'b0;
            expected        = pre_next[i];
            current_kind    = KIND_HEADER;
            current_pos     = 2'(i);
            first_pending   = 1'b1;
          end
        end else if (expected[i]) begin
          found_header[i] = 1'b1;
          if (pre_hok[i]) begin
            expected      = pre_next[i];
            current_kind  = KIND_HEADER;
            current_pos   = 2'(i);
            first_pending = 1'b1;
          end else begin
            found_bad[i]  = 1'b1;
            hunting       = 1'b1;
            expected      = 4'd0;
            current_kind  = KIND_NONE;
            first_pending = 1'b0;
          end
        end else begin
          found_kind[i]  = current_kind;
          found_pos[i]   = current_pos;
          found_first[i] = first_pending;
          first_pending  = 1'b0;
        end
      end
    end

    // Error counts
    framing_total = 3'd0;
    bad_total     = 2'd0;
    for (int i = 0; i < 4; i++) begin
      framing_total = framing_total + {2'd0, found_framing[i]};
      bad_total     = bad_total + {1'b0, found_bad[i]};
    end

    if (current_kind == KIND_HEADER) begin
      remain_next = pre_remain[current_pos];
    end else begin
      remain_next = remain - {4'd0, pre_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunt <= 1'b1;
      pend <= 1'b0;
    end else if (pre_break) begin
      hunt <= 1'b1;
      pend <= 1'b0;
    end else if (pre_valid) begin
      hunt <= hunting;
      pend <= first_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (pre_valid) begin
      remain <= remain_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid    <= 1'b0;
      walk_break    <= 1'b0;
      framing_count <= 3'd0;
      hec_count     <= 2'd0;
    end else begin
      walk_valid    <= pre_valid;
      walk_break    <= pre_break;
      framing_count <= pre_valid ? framing_total : 3'd0;
      hec_count     <= pre_valid ? bad_total : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    walk_data      <= pre_data;
    walk_delay     <= pre_delay;
    walk_header    <= found_header;
    walk_bad       <= found_bad;
    walk_first     <= found_first;
    walk_kind      <= found_kind;
    walk_pos       <= found_pos;
    walk_cont_kind <= current_kind;
    walk_cont_pos  <= current_pos;
    walk_pend      <= first_pending;
    walk_lead_full <= pre_lead_full;
    walk_lead_part <= pre_lead_part;
    walk_lead_word <= pre_lead_word;
  end

  // ==========================================================================
  // Stage 5: header slots
  // ==========================================================================

  logic [1:0]           pick_valid;
  logic [1:0][1:0]      pick_pos;
  logic [1:0]           pick_bad_valid;
  logic [1:0][1:0]      pick_bad_pos;
  logic [1:0][31:0]     pick_header;
  logic [3:0][1:0]      pick_owner;
  logic [1:0]           pick_first_here;
  logic [1:0][1:0]      pick_first_pos;
  logic [1:0][31:0]     pick_first_word;
  logic                 pick_carried_here;
  logic [1:0]           pick_carried_pos;
  logic [31:0]          pick_carried_word;
  logic [1:0]           pick_cont;

  function automatic logic [1:0] owner_of(
    input logic [1:0]      kind,
    input logic [1:0]      pos,
    input logic [1:0]      valid,
    input logic [1:0][1:0] slot
  );
    logic [1:0] owner;
    owner = OWN_NONE;
    if (kind == KIND_CARRIED) begin
      owner = OWN_CARRIED;
    end else if (kind == KIND_HEADER && valid[0] && pos == slot[0]) begin
      owner = OWN_SLOT0;
    end else if (kind == KIND_HEADER && valid[1] && pos == slot[1]) begin
      owner = OWN_SLOT1;
    end
    return owner;
  endfunction

  always_comb begin
    // A beat holds up to three headers, at most two of them with a correct
    // HEC, so the slots take the correct ones and the rest are only counted.
    pick_valid     = 2'd0;
    pick_pos       = '0;
    pick_bad_valid = 2'd0;
    pick_bad_pos   = '0;
    for (int i = 3; i >= 0; i--) begin
      if (walk_header[i] && !walk_bad[i]) begin
        pick_valid[1] = pick_valid[0];
        pick_pos[1]   = pick_pos[0];
        pick_valid[0] = 1'b1;
        pick_pos[0]   = 2'(i);
      end
      if (walk_bad[i]) begin
        pick_bad_valid[1] = pick_bad_valid[0];
        pick_bad_pos[1]   = pick_bad_pos[0];
        pick_bad_valid[0] = 1'b1;
        pick_bad_pos[0]   = 2'(i);
      end
    end

    for (int k = 0; k < 2; k++) begin
      pick_header[k] = walk_data[32*pick_pos[k] +: 32];
    end

    for (int i = 0; i < 4; i++) begin
      pick_owner[i] = owner_of(walk_kind[i], walk_pos[i], pick_valid, pick_pos);
    end
    pick_cont = owner_of(walk_cont_kind, walk_cont_pos, pick_valid, pick_pos);

    // First payload words found in this beat
    pick_first_here   = 2'd0;
    pick_first_pos    = '0;
    pick_carried_here = 1'b0;
    pick_carried_pos  = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (walk_first[i] && pick_owner[i] == OWN_SLOT0) begin
        pick_first_here[0] = 1'b1;
        pick_first_pos[0]  = 2'(i);
      end
      if (walk_first[i] && pick_owner[i] == OWN_SLOT1) begin
        pick_first_here[1] = 1'b1;
        pick_first_pos[1]  = 2'(i);
      end
      if (walk_first[i] && pick_owner[i] == OWN_CARRIED) begin
        pick_carried_here = 1'b1;
        pick_carried_pos  = 2'(i);
      end
    end
    for (int k = 0; k < 2; k++) begin
      pick_first_word[k] = walk_data[32*pick_first_pos[k] +: 32];
    end
    pick_carried_word = walk_data[32*pick_carried_pos +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_break <= 1'b0;
    end else begin
      beat_valid <= walk_valid;
      beat_break <= walk_break;
    end
  end

  always_ff @(posedge clk) begin
    beat_delay         <= walk_delay;
    slot_valid         <= pick_valid;
    bad_valid          <= pick_bad_valid;
    slot_pos           <= pick_pos;
    for (int k = 0; k < 2; k++) begin
      bad_hop[k]     <= walk_data[32*pick_bad_pos[k] + 4 +: 7];
      slot_pdf[k]    <= pick_header[k][3:0];
      slot_hop[k]    <= pick_header[k][10:4];
      slot_length[k] <= pick_header[k][23:16];
    end
    slot_first_here    <= pick_first_here;
    slot_first_pos     <= pick_first_pos;
    slot_first_word    <= pick_first_word;
    slot_pend[0]       <= walk_pend && pick_cont == OWN_SLOT0;
    slot_pend[1]       <= walk_pend && pick_cont == OWN_SLOT1;
    carried_first_here <= pick_carried_here;
    carried_first_pos  <= pick_carried_pos;
    carried_first_word <= pick_carried_word;
    carried_pend       <= walk_pend && pick_cont == OWN_CARRIED;
    word_owner         <= pick_owner;
    cont_source        <= pick_cont;
  end

  // Lead words for the look-ahead
  logic       beat_lead_full;
  logic       beat_lead_part;
  logic [31:0] beat_lead_word;

  always_ff @(posedge clk) begin
    beat_lead_full <= walk_lead_full;
    beat_lead_part <= walk_lead_part;
    beat_lead_word <= walk_lead_word;
  end

  assign tap_valid     = {beat_valid, walk_valid, pre_valid};
  assign tap_break     = {beat_break, walk_break, pre_break};
  assign tap_lead_full = {beat_lead_full, walk_lead_full, pre_lead_full};
  assign tap_lead_part = {beat_lead_part, walk_lead_part, pre_lead_part};
  assign tap_lead_word = {beat_lead_word, walk_lead_word, pre_lead_word};

endmodule
