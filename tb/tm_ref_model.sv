// ============================================================================
// tm_ref_model.sv : reference model of the partition monitor
// ============================================================================

package tm_ref_model;

  // Sizes and codes of the specification
  localparam int          NUM_RULES = tm_pkg::NUM_RULES;
  localparam int          NUM_HISTS = 8;
  localparam logic [15:0] LFSR_TAPS = 16'hB400;
  localparam logic [7:0]  HEC_COSET = 8'h55;
  localparam int          HEC_QUEUE = 4;

  // ==========================================================================
  // Types and helpers
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic [7:0]  be;
    logic [63:0] data;
  } lane_beat_t;

  typedef struct {
    longint    cycle;
    int        hop;
    bit [31:0] packets;
    bit [31:0] bytes;
    bit [31:0] injected;
    bit [31:0] hec_errors;
  } counter_event_t;

  typedef struct {
    bit [31:0] packets;
    bit [31:0] bytes;
    bit [31:0] injected;
    bit [31:0] hec_errors;
  } counter_value_t;

  // Packet being delineated
  typedef struct {
    bit         active;
    bit [31:0]  header;
    longint     beat_cycle;
    int         remaining;
    bit         first_seen;
    int         group;
    bit [11:0]  pay_candidates;
    bit         inj_wait;
    bit         fired;
    bit         drop_all;
    bit         edit_first;
    int         event_index;
    int         header_lane;
    longint     header_cycle;
    int         header_half;
  } packet_t;

  localparam int HISTORY = 64;

  function automatic logic [7:0] hec_of(logic [23:0] fields);
    logic [7:0] crc;
    crc = 8'h00;
    for (int b = 0; b < 3; b++) begin
      crc ^= fields[8*b +: 8];
      for (int i = 0; i < 8; i++)
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    end
    return crc ^ HEC_COSET;
  endfunction

  function automatic bit [31:0] make_header(int pdf, int hop, int length);
    bit [23:0] fields;
    fields = {8'(length), 5'd0, 7'(hop), 4'(pdf)};
    return {hec_of(fields), fields};
  endfunction

  function automatic bit hec_ok(bit [31:0] word);
    return hec_of(word[23:0]) == word[31:24];
  endfunction

  // Payload words never carry a correct HEC, so hunt finds only real headers
  function automatic bit [31:0] payload_word(bit [31:0] seed);
    bit [31:0] word;
    word = seed;
    if (hec_ok(word))
      word[31:24] = ~word[31:24];
    return word;
  endfunction

  function automatic int payload_words(int length);
    int words;
    words = (length + 3) / 4;
    return (words < 1) ? 1 : words;
  endfunction

  function automatic bit [15:0] lfsr_step(bit [15:0] state);
    return state[0] ? ((state >> 1) ^ LFSR_TAPS) : (state >> 1);
  endfunction

  // ==========================================================================
  // Partition model
  // ==========================================================================

  class part_model;

    typedef enum int {BLIND, WAIT_FIRST, MEASURE, LOCKED} lock_state_t;

    int id;

    // Registers by word address
    bit [31:0] regs [256];

    // Lane history and expected egress
    lane_beat_t lane_in  [2][HISTORY];
    lane_beat_t lane_out [2][HISTORY];
    longint     lane_cyc [2][HISTORY];

    // Lock
    lock_state_t lock_state;
    int          idle_run;
    int          skew;
    longint      measure_start;
    int          measure_lane;

    // Delineator
    bit      hunt;
    packet_t cur;

    // Counters and status
    counter_event_t events[$];
    counter_event_t hec_waiting[$];
    counter_event_t beat_hec_events[$];
    int        beat_slot_hops[$];
    longint    hec_waited;
    longint    hec_lost;
    longint    clear_from;
    bit [2:0]  sticky;
    bit [31:0] deskew_errors;
    bit [31:0] framing_errors;
    bit [31:0] hec_errors;
    bit [31:0] late_payload;
    bit [31:0] inj_fired;

    // Injector
    bit [15:0] inj_counter;
    bit [15:0] lfsr_state;
    longint    trig_in_cycles[$];
    longint    arm_after;

    // Histograms
    bit [31:0] hist_bins [NUM_HISTS][64];
    bit        timer_armed [NUM_HISTS];
    longint    timer_start [NUM_HISTS];

    // Triggers and times
    longint    trig_out_cycles[$];
    longint    last_trig_out;

    function new(int index);
      id = index;
      for (int l = 0; l < 2; l++)
        for (int i = 0; i < HISTORY; i++)
          lane_cyc[l][i] = -1000;
      reset_state();
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void reset_state();
      foreach (regs[i])
        regs[i] = 0;
      lock_state = BLIND;
      idle_run = 0;
      skew = 0;
      hunt = 1;
      cur = '{default: 0};
      events.delete();
      hec_waiting.delete();
      beat_hec_events.delete();
      beat_slot_hops.delete();
      hec_waited = 0;
      hec_lost = 0;
      clear_from = -(64'sd1 <<< 60);
      sticky = 0;
      deskew_errors = 0;
      framing_errors = 0;
      hec_errors = 0;
      late_payload = 0;
      inj_fired = 0;
      inj_counter = 0;
      lfsr_state = 0;
      trig_in_cycles.delete();
      arm_after = -1;
      foreach (hist_bins[h, b])
        hist_bins[h][b] = 0;
      foreach (timer_armed[h]) begin
        timer_armed[h] = 0;
        timer_start[h] = 0;
      end
      trig_out_cycles.delete();
      last_trig_out = -1;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration access
    // ------------------------------------------------------------------------

    function bit [31:0] write_mask(int addr);
      if (addr == 'h09) return 32'h0000_0FFF;
      if (addr == 'h10) return 32'h0000_3F3F;
      if (addr == 'h11) return 32'h0000_FFFF;
      if (addr >= 'h12 && addr <= 'h16) return (addr == 'h14) ? 32'h0000_00FF : 32'hFFFF_FFFF;
      if (addr >= 'h20 && addr <= 'h27) return 32'h0000_FFF1;
      if (addr >= 'h40 && addr < 'h40 + 4 * NUM_RULES) begin
        case (addr % 4)
          0: return 32'h03FF_FFF1;
          1: return 32'h0000_FFFF;
          default: return 32'hFFFF_FFFF;
        endcase
      end
      return 0;
    endfunction

    function void write(int addr, bit [31:0] data, bit [3:0] strb, longint cycle);
      bit [31:0] bytes;
      bit [31:0] mask;
      for (int b = 0; b < 4; b++)
        bytes[8*b +: 8] = {8{strb[b]}};
      if (addr == 'h00) begin
        sticky &= ~(data[2:0] & bytes[2:0]);
        return;
      end
      if (addr == 'h06) begin
        if (strb[0] && data[1])
          clear_histograms();
        return;
      end
      mask = write_mask(addr) & bytes;
      regs[addr] = (regs[addr] & ~mask) | (data & mask);
      if (addr == 'h10 || addr == 'h11)
        inj_counter = 0;
      if (addr == 'h10)
        arm_after = cycle;
      // A byte left out by the strobes keeps the running state
      if (addr == 'h12) begin
        if (strb[0])
          lfsr_state[7:0] = data[7:0];
        if (strb[1])
          lfsr_state[15:8] = data[15:8];
      end
    endfunction

    // Expected value and the mask of bits that the specification fixes
    function void read(int addr, output bit [31:0] value, output bit [31:0] mask);
      value = 0;
      mask = 32'hFFFF_FFFF;
      case (addr)
        'h00: begin
          value = {25'd0, 3'(skew), lock_state == LOCKED, sticky};
          case (lock_state)
            LOCKED:  mask = 32'h0000_007F;
            BLIND:   mask = 32'h0000_000F;
            default: mask = 32'h0000_0007;
          endcase
        end
        'h01: value = deskew_errors;
        'h02: value = framing_errors;
        'h03: value = hec_errors;
        'h04: value = late_payload;
        'h05: value = inj_fired;
        'h09: begin
          value = regs[addr];
          mask = (1 << NUM_RULES) - 1;
        end
        'h10: begin
          value = regs[addr] | (32'(armed_at(-1)) << 14);
          mask = regs['h10][13] ? 32'h0000_7F3F : 32'h0000_3F3F;
        end
        'h12: value = {regs['h12][31:16], lfsr_state};
        'h06, 'h07, 'h08, 'h0A, 'h0B, 'h0C, 'h0D: mask = 0;
        default: begin
          value = regs[addr];
          if (write_mask(addr) != 0)
            mask = write_mask(addr);
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Decoded configuration
    // ------------------------------------------------------------------------

    function bit [31:0] rule_reg(int rule, int field);
      if (rule >= NUM_RULES)
        return 0;
      return regs['h40 + 4 * rule + field];
    endfunction

    function bit rule_header_terms(int rule, bit [31:0] header);
      bit [31:0] ctrl;
      bit [31:0] len;
      ctrl = rule_reg(rule, 0);
      len = rule_reg(rule, 1);
      if (!ctrl[0]) return 0;
      if ((header[3:0] & ctrl[11:8]) != (ctrl[7:4] & ctrl[11:8])) return 0;
      if ((header[10:4] & ctrl[25:19]) != (ctrl[18:12] & ctrl[25:19])) return 0;
      if (header[23:16] < len[7:0] || header[23:16] > len[15:8]) return 0;
      return 1;
    endfunction

    function bit rule_has_payload(int rule);
      return rule_reg(rule, 3) != 0;
    endfunction

    function bit rule_payload_term(int rule, bit [31:0] word);
      bit [31:0] value;
      bit [31:0] mask;
      value = rule_reg(rule, 2);
      mask = rule_reg(rule, 3);
      return (word & mask) == (value & mask);
    endfunction

    function int inj_rule();
      return int'(regs['h10][11:8]);
    endfunction

    function bit inj_enabled();
      return regs['h10][0];
    endfunction

    function int inj_action();
      return int'(regs['h10][3:1]);
    endfunction

    // Armed in a given cycle (-1 for the state after all known triggers)
    function bit armed_at(longint cycle);
      if (!regs['h10][13])
        return 1;
      foreach (trig_in_cycles[i])
        if (trig_in_cycles[i] >= arm_after && (cycle < 0 || trig_in_cycles[i] + 1 <= cycle))
          return 1;
      return 0;
    endfunction

    function void schedule_trig_in(longint cycle);
      trig_in_cycles.push_back(cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Egress expectation
    // ------------------------------------------------------------------------

    function lane_beat_t expected(int lane, longint cycle);
      int slot;
      lane_beat_t none;
      none = '0;
      slot = int'(cycle % HISTORY);
      if (cycle < 0 || lane_cyc[lane][slot] != cycle)
        return none;
      return lane_out[lane][slot];
    endfunction

    // Ingress beat as presented, valid or not
    function lane_beat_t presented(int lane, longint cycle);
      int slot;
      lane_beat_t none;
      none = '0;
      slot = int'(cycle % HISTORY);
      if (cycle < 0 || lane_cyc[lane][slot] != cycle)
        return none;
      return lane_in[lane][slot];
    endfunction

    function void edit_word(int lane, longint cycle, int half, bit [31:0] xor_mask, bit clear_enables,
                            bit [31:0] keep_mask, bit [31:0] set_bits);
      int slot;
      slot = int'(cycle % HISTORY);
      if (lane_cyc[lane][slot] != cycle)
        return;
      lane_out[lane][slot].data[32*half +: 32] =
        ((lane_out[lane][slot].data[32*half +: 32] ^ xor_mask) & keep_mask) | set_bits;
      if (clear_enables)
        lane_out[lane][slot].be[4*half +: 4] = 4'h0;
    endfunction

    // ------------------------------------------------------------------------
    // Cycle step
    // ------------------------------------------------------------------------

    function void step(longint cycle, bit in_reset, lane_beat_t beat0, lane_beat_t beat1);
      lane_beat_t beats[2];
      bit v0, v1;
      int slot;

      beats[0] = beat0;
      beats[1] = beat1;
      slot = int'(cycle % HISTORY);
      for (int l = 0; l < 2; l++) begin
        lane_in[l][slot] = beats[l];
        lane_out[l][slot] = beats[l];
        lane_cyc[l][slot] = cycle;
      end

      // Beats in flight are discarded in reset
      if (in_reset) begin
        for (int l = 0; l < 2; l++)
          for (longint n = cycle - 12; n <= cycle; n++)
            if (lane_cyc[l][int'(n % HISTORY)] == n)
              lane_out[l][int'(n % HISTORY)].valid = 0;
        reset_state();
        return;
      end

      v0 = beat0.valid;
      v1 = beat1.valid;

      // Pairing and lock
      case (lock_state)
        LOCKED: begin
          longint early;
          bit early_valid;
          bit late_valid;
          int late_lane;
          late_lane = (skew >= 0) ? 1 : 0;
          early = cycle - ((skew >= 0) ? skew : -skew);
          late_valid = late_lane ? v1 : v0;
          early_valid = valid_at(1 - late_lane, early);
          if (late_valid != early_valid)
            deskew_error();
          else if (late_valid)
            bonded_beat(cycle, (late_lane == 1) ? early : cycle, (late_lane == 1) ? cycle : early);
        end
        MEASURE: begin
          bit other_valid;
          other_valid = measure_lane ? v0 : v1;
          if (other_valid) begin
            skew = measure_lane ? -int'(cycle - measure_start) : int'(cycle - measure_start);
            lock_state = LOCKED;
            start_lock();
            bonded_beat(cycle, measure_lane ? cycle : measure_start, measure_lane ? measure_start : cycle);
          end else if (cycle >= measure_start + 2) begin
            deskew_error();
          end
        end
        WAIT_FIRST: begin
          if (v0 && v1) begin
            skew = 0;
            lock_state = LOCKED;
            start_lock();
            bonded_beat(cycle, cycle, cycle);
          end else if (v0 || v1) begin
            lock_state = MEASURE;
            measure_start = cycle;
            measure_lane = v0 ? 0 : 1;
          end
        end
        default: ;
      endcase
      take_events(cycle);

      // Common idle run
      if (!v0 && !v1) begin
        idle_run++;
        if (idle_run >= 2)
          lock_state = WAIT_FIRST;
      end else begin
        idle_run = 0;
      end

      // Injector window expiry
      if (lock_state == LOCKED && cur.active && cur.inj_wait && cycle >= cur.beat_cycle + 4) begin
        cur.inj_wait = 0;
        if (inj_enabled())
          late_payload++;
      end
    endfunction

    function bit valid_at(int lane, longint cycle);
      int slot;
      slot = int'(cycle % HISTORY);
      return lane_cyc[lane][slot] == cycle && lane_in[lane][slot].valid;
    endfunction

    function void deskew_error();
      sticky[0] = 1;
      deskew_errors++;
      lock_state = BLIND;
      cur.active = 0;
      hunt = 1;
    endfunction

    // Every lock starts in hunt
    function void start_lock();
      hunt = 1;
      cur.active = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Counter engines
    // ------------------------------------------------------------------------

    // Two slots of one HopID are one event
    function int slot_events();
      if (beat_slot_hops.size() == 2 && beat_slot_hops[0] == beat_slot_hops[1])
        return 1;
      return beat_slot_hops.size();
    endfunction

    // Engines of the cycle: slot events, the oldest waiting HEC error, then the
    // beat's HEC errors. A waiting event takes the cycle in which an engine
    // takes it as its own, for the clear rule and for reads alike.
    function void take_events(longint n);
      int free;
      free = 2 - slot_events();
      if (free > 0 && hec_waiting.size() > 0) begin
        counter_event_t ev;
        ev = hec_waiting.pop_front();
        ev.cycle = n;
        events.push_back(ev);
        free--;
      end
      foreach (beat_hec_events[i]) begin
        if (free > 0) begin
          events.push_back(beat_hec_events[i]);
          free--;
        end else if (hec_waiting.size() < HEC_QUEUE) begin
          hec_waiting.push_back(beat_hec_events[i]);
          hec_waited++;
        end else begin
          hec_lost++;
        end
      end
      beat_hec_events.delete();
      beat_slot_hops.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Bonded beat
    // ------------------------------------------------------------------------

    function void bonded_beat(longint n, longint cycle0, longint cycle1);
      bit [31:0] words [4];
      bit [3:0]  enables [4];
      longint    word_cycle [4];
      bit [11:0] group_match [3];
      int        slots;
      lane_beat_t lane0;
      lane_beat_t lane1;

      lane0 = lane_in[0][int'(cycle0 % HISTORY)];
      lane1 = lane_in[1][int'(cycle1 % HISTORY)];
      for (int w = 0; w < 4; w++) begin
        words[w] = (w < 2) ? lane0.data[32*w +: 32] : lane1.data[32*(w-2) +: 32];
        enables[w] = (w < 2) ? lane0.be[4*w +: 4] : lane1.be[4*(w-2) +: 4];
        word_cycle[w] = (w < 2) ? cycle0 : cycle1;
      end
      group_match[0] = 0;
      group_match[1] = 0;
      group_match[2] = 0;
      slots = 0;

      // Pending injector decision of a header in an earlier beat
      if (cur.active && cur.inj_wait && n > cur.beat_cycle + 4) begin
        cur.inj_wait = 0;
        if (inj_enabled())
          late_payload++;
      end

      for (int w = 0; w < 4; w++) begin
        int lane;
        int half;
        lane = w / 2;
        half = w % 2;
        if (enables[w] == 4'h0)
          continue;

        // Framing error
        if (enables[w] != 4'hF) begin
          sticky[1] = 1;
          framing_errors++;
          hunt = 1;
          cur.active = 0;
          continue;
        end

        // Payload word
        if (!hunt && cur.active && cur.remaining > 0) begin
          if (!cur.first_seen) begin
            bit [11:0] decided;
            int g;
            cur.first_seen = 1;
            decided = 0;
            for (int r = 0; r < NUM_RULES; r++)
              if (cur.pay_candidates[r] && rule_payload_term(r, words[w]))
                decided[r] = 1;
            g = (cur.beat_cycle == n) ? cur.group : 0;
            group_match[g] |= decided;
            if (cur.inj_wait) begin
              cur.inj_wait = 0;
              if (decided[inj_rule()])
                injector_decide();
            end
            if (cur.fired && cur.edit_first)
              edit_first_payload(lane, word_cycle[w], half);
          end
          if (cur.fired && cur.drop_all)
            edit_word(lane, word_cycle[w], half, 0, 1, 32'hFFFF_FFFF, 0);
          cur.remaining--;
          continue;
        end

        // Header position in track
        if (!hunt && cur.active) begin
          if (hec_ok(words[w])) begin
            new_header(words[w], n, slots, lane, word_cycle[w], half, group_match);
            slots++;
          end else begin
            counter_event_t ev;
            sticky[2] = 1;
            hec_errors++;
            ev = '{cycle: n, hop: int'(words[w][10:4]), packets: 0, bytes: 0, injected: 0, hec_errors: 1};
            beat_hec_events.push_back(ev);
            hunt = 1;
            cur.active = 0;
          end
          continue;
        end

        // Hunt
        if (hec_ok(words[w])) begin
          hunt = 0;
          new_header(words[w], n, slots, lane, word_cycle[w], half, group_match);
          slots++;
        end
      end

      // A beat whose payload word did not come in the window
      if (cur.active && cur.inj_wait && cur.beat_cycle != n) begin
        cur.inj_wait = 0;
        if (inj_enabled())
          late_payload++;
      end

      // Matches in order: earlier header, slot 0, slot 1
      for (int g = 0; g < 3; g++)
        if (group_match[g] != 0)
          take_matches(group_match[g], n);
    endfunction

    function void new_header(bit [31:0] header, longint n, int slot, int lane, longint lane_cycle, int half,
                             ref bit [11:0] group_match [3]);
      bit [11:0] immediate;
      bit [11:0] candidates;
      counter_event_t ev;
      int ri;

      immediate = 0;
      candidates = 0;
      for (int r = 0; r < NUM_RULES; r++)
        if (rule_header_terms(r, header)) begin
          if (rule_has_payload(r))
            candidates[r] = 1;
          else
            immediate[r] = 1;
        end

      ev = '{cycle: n, hop: int'(header[10:4]), packets: 1, bytes: 4 + int'(header[23:16]), injected: 0, hec_errors: 0};
      events.push_back(ev);
      beat_slot_hops.push_back(ev.hop);

      cur = '{default: 0};
      cur.active = 1;
      cur.header = header;
      cur.beat_cycle = n;
      cur.remaining = payload_words(int'(header[23:16]));
      cur.group = (slot >= 1) ? 2 : 1;
      cur.pay_candidates = candidates;
      cur.event_index = events.size() - 1;
      cur.header_lane = lane;
      cur.header_cycle = lane_cycle;
      cur.header_half = half;
      group_match[cur.group] |= immediate;

      // Injector decision now, or a wait for the payload word
      ri = inj_rule();
      if (ri < NUM_RULES && rule_header_terms(ri, header)) begin
        if (rule_has_payload(ri))
          cur.inj_wait = 1;
        else
          injector_decide();
      end
    endfunction

    function void injector_decide();
      bit fire;
      bit [15:0] target;
      if (!inj_enabled() || !armed_at(cur.beat_cycle + 7))
        return;
      fire = 0;
      case (regs['h10][5:4])
        2'd1: begin
          target = regs['h11][15:0];
          if (target == 0)
            target = 1;
          inj_counter++;
          if (inj_counter == target) begin
            fire = 1;
            inj_counter = 0;
          end
        end
        2'd2: begin
          fire = lfsr_state < regs['h12][31:16];
          lfsr_state = lfsr_step(lfsr_state);
        end
        default: fire = 1;
      endcase
      if (!fire)
        return;
      inj_fired++;
      cur.fired = 1;
      events[cur.event_index].injected++;
      header_edit(cur.header_lane, cur.header_cycle, cur.header_half);
    endfunction

    function void header_edit(int lane, longint lane_cycle, int half);
      case (inj_action())
        1: begin
          if (!regs['h10][12])
            edit_word(lane, lane_cycle, half, regs['h13], 0, 32'hFFFF_FFFF, 0);
          else
            cur.edit_first = 1;
        end
        2: edit_word(lane, lane_cycle, half, {regs['h14][7:0], 24'd0}, 0, 32'hFFFF_FFFF, 0);
        3: begin
          edit_word(lane, lane_cycle, half, 0, 1, 32'hFFFF_FFFF, 0);
          cur.drop_all = 1;
        end
        4, 5: cur.edit_first = 1;
        default: ;
      endcase
    endfunction

    function void edit_first_payload(int lane, longint lane_cycle, int half);
      case (inj_action())
        1: edit_word(lane, lane_cycle, half, regs['h13], 0, 32'hFFFF_FFFF, 0);
        4: edit_word(lane, lane_cycle, half, 0, 1, 32'hFFFF_FFFF, 0);
        5: edit_word(lane, lane_cycle, half, 0, 0, ~regs['h16], regs['h15] & regs['h16]);
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Matches: histograms and trigger
    // ------------------------------------------------------------------------

    function void take_matches(bit [11:0] matched, longint n);
      longint stamp;
      stamp = n + 1;
      for (int h = 0; h < NUM_HISTS; h++) begin
        bit [31:0] cfg;
        int start_rule;
        int stop_rule;
        cfg = regs['h20 + h];
        if (!cfg[0])
          continue;
        start_rule = int'(cfg[7:4]);
        stop_rule = int'(cfg[11:8]);
        if (stop_rule < NUM_RULES && matched[stop_rule] && timer_armed[h]) begin
          longint delta;
          int bin;
          delta = (stamp - timer_start[h]) >>> int'(cfg[15:12]);
          bin = (delta > 63) ? 63 : int'(delta);
          hist_bins[h][bin]++;
          timer_armed[h] = 0;
        end
        if (start_rule < NUM_RULES && matched[start_rule] && !timer_armed[h]) begin
          timer_armed[h] = 1;
          timer_start[h] = stamp;
        end
      end
      if ((matched & regs['h09][11:0]) != 0)
        if (trig_out_cycles.size() == 0 || trig_out_cycles[$] != n + 8) begin
          trig_out_cycles.push_back(n + 8);
          last_trig_out = n + 8;
        end
    endfunction

    function void disarm_timers();
      foreach (timer_armed[h])
        timer_armed[h] = 0;
    endfunction

    function void clear_histograms();
      foreach (hist_bins[h, b])
        hist_bins[h][b] = 0;
      disarm_timers();
    endfunction

    // ------------------------------------------------------------------------
    // Counter queries
    // ------------------------------------------------------------------------

    // Events of beats presented before cycle 'limit' and not removed by a clear
    function counter_value_t counter(int hop, longint limit);
      counter_value_t value;
      value = '{default: 0};
      foreach (events[i])
        if (events[i].hop == hop && events[i].cycle >= clear_from && events[i].cycle < limit) begin
          value.packets += events[i].packets;
          value.bytes += events[i].bytes;
          value.injected += events[i].injected;
          value.hec_errors += events[i].hec_errors;
        end
      return value;
    endfunction

    function void clear_counters(longint clear_cycle);
      clear_from = clear_cycle - 10;
    endfunction

    function bit [63:0] hist_word(int index);
      int h;
      int w;
      h = index / 32;
      w = index % 32;
      return {hist_bins[h][2*w+1], hist_bins[h][2*w]};
    endfunction

  endclass

endpackage
