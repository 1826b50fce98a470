// ============================================================================
// lairg_tm_tb.sv : self-checking testbench of lairg_tm
// ============================================================================

`timescale 1ns/1ps

module lairg_tm_tb;

  import tm_ref_model::*;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic          core_clk = 0;
  logic          core_rst_n = 1;
  logic          apb_pclk = 0;
  logic          apb_presetn = 1;
  logic          apb_psel = 0;
  logic          apb_penable = 0;
  logic          apb_pwrite = 0;
  logic [15:0]   apb_paddr = 0;
  logic [31:0]   apb_pwdata = 0;
  logic [3:0]    apb_pstrb = 0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          cap_valid;
  logic          cap_ready = 0;
  logic [63:0]   cap_data;
  logic [1023:0] lane_rx_data = 0;
  logic [127:0]  lane_rx_be = 0;
  logic [15:0]   lane_rx_valid = 0;
  logic [1023:0] lane_tx_data;
  logic [127:0]  lane_tx_be;
  logic [15:0]   lane_tx_valid;
  logic          test_mode = 0;
  logic          scan_en = 0;
  logic [7:0]    scan_in = 0;
  logic [7:0]    scan_out;

  lairg_tm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .cap_valid     (cap_valid),
    .cap_ready     (cap_ready),
    .cap_data      (cap_data),
    .lane_rx_data  (lane_rx_data),
    .lane_rx_be    (lane_rx_be),
    .lane_rx_valid (lane_rx_valid),
    .lane_tx_data  (lane_tx_data),
    .lane_tx_be    (lane_tx_be),
    .lane_tx_valid (lane_tx_valid),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns = 0.941;
  int  core_high_ps;
  int  core_low_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ps = int'(core_period_ns * 500.0);
    core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;
    forever begin
      #(core_low_ps * 1ps);
      core_clk = 1;
      #(core_high_ps * 1ps);
      core_clk = 0;
    end
  end

  // The APB clock starts off any core edge so that the two stay apart
  initial begin
    #3.217ns;
    forever begin
      apb_pclk = 1;
      #5ns;
      apb_pclk = 0;
      #5ns;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam int RING = 8192;
  localparam int PARTS = 8;

  string     test_name;
  int        errors = 0;
  longint    cycle = 0;
  event      cycle_done;

  part_model model [PARTS];

  // Scheduled lane beats
  lane_beat_t ring_beat  [PARTS][2][RING];
  longint     ring_cycle [PARTS][2][RING];

  // Core reset pipeline as seen from the pin
  logic   core_rst_next = 1;
  bit     sync_first = 1;
  bit     sync_second = 1;
  bit     rst_register = 1;
  bit     part_in_reset = 0;
  bit     in_reset_now = 0;
  longint reset_cycles_seen = 0;
  longint reset_end = -1;
  longint check_from = -1;

  // Top registers in the core domain
  bit [47:0] tb_load;
  bit [7:0]  trig_en [PARTS];
  bit [8:0]  rdo_ctrl;
  bit [15:0] rdo_range;
  int        rdo_sweeps;
  bit        rdo_running;
  int        rdo_words_left;
  bit [31:0] scratch;

  // Timebase at the partition pins, tb_time(c) = c - tb_offset
  longint tb_offset = 0;
  bit     tb_known = 0;

  // Trigger delivery
  longint last_trig_in [PARTS];
  longint trig_in_pending [PARTS][$];

  // Capture port
  int        cap_ready_mode = 0;
  bit        cap_prev_wait = 0;
  bit [63:0] cap_prev_data;
  bit [63:0] cap_words [$];
  longint    cap_word_cycles [$];
  bit        cap_quiet = 0;
  longint    pin_low_cycle = -1000;

  // Measurement
  longint lane_fifo [PARTS][2][$];
  longint latency_min = 1 << 30;
  longint latency_max = -1;
  longint egress_beats = 0;
  longint egress_from = 64'sd1 << 40;
  longint egress_to = 64'sd1 << 40;

  // Checks made
  longint checked_beats = 0;
  longint checked_reads = 0;
  longint checked_words = 0;

  // APB reset monitor
  int     apb_reset_low = 0;

  // Cycles in a row with test_mode at 1
  int     test_run = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // Mismatches are counted and the run goes on, so that one run shows them all
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 40) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%s: too many mismatches", test_name);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  localparam int GEN_OFF    = 0;
  localparam int GEN_PAIR   = 1;
  localparam int GEN_SINGLE = 2;
  localparam int GEN_TWOHOP = 3;
  localparam int GEN_ALTHOP = 4;
  localparam int GEN_STREAM = 5;

  int        gen_mode     [PARTS];
  bit        gen_stop     [PARTS];
  int        gen_hop_lo   [PARTS];
  int        gen_hop_hi   [PARTS];
  int        gen_len_lo   [PARTS];
  int        gen_len_hi   [PARTS];
  int        gen_pdf_only [PARTS];
  bit [15:0] gen_pdf_avoid[PARTS];
  int        gen_idle_pct [PARTS];
  int        gen_every    [PARTS];
  int        gen_skew     [PARTS];
  int        gen_hec_pct  [PARTS];
  int        gen_frame_pct[PARTS];
  int        gen_gap_pct  [PARTS];
  int        gen_long_pct [PARTS];
  int        gen_lone_hec_pct [PARTS];
  bit        gen_prev_idle[PARTS];
  int        gen_alt      [PARTS];
  bit [31:0] gen_words    [PARTS][$];
  bit [3:0]  gen_enables  [PARTS][$];
  longint    kill_cycle   [PARTS];
  int        kill_lane    [PARTS];

  localparam int GEN_LEAD = 4;

  function automatic void gen_defaults(int p);
    gen_mode[p] = GEN_OFF;
    gen_stop[p] = 0;
    gen_hop_lo[p] = 0;
    gen_hop_hi[p] = 15;
    gen_len_lo[p] = 0;
    gen_len_hi[p] = 4;
    gen_pdf_only[p] = -1;
    gen_pdf_avoid[p] = 0;
    gen_idle_pct[p] = 0;
    gen_every[p] = 1;
    gen_skew[p] = 0;
    gen_hec_pct[p] = 0;
    gen_frame_pct[p] = 0;
    gen_gap_pct[p] = 0;
    gen_long_pct[p] = 0;
    gen_lone_hec_pct[p] = 0;
    gen_prev_idle[p] = 0;
    gen_alt[p] = 0;
    gen_words[p].delete();
    gen_enables[p].delete();
    kill_cycle[p] = -1;
    kill_lane[p] = 0;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int pick_pdf(int p);
    int pdf;
    if (gen_pdf_only[p] >= 0)
      return gen_pdf_only[p];
    do
      pdf = pick(0, 15);
    while (gen_pdf_avoid[p][pdf]);
    return pdf;
  endfunction

  function automatic void put_beat(int p, int lane, longint at, lane_beat_t beat);
    int slot;
    slot = int'(at % RING);
    ring_beat[p][lane][slot] = beat;
    ring_cycle[p][lane][slot] = at;
  endfunction

  // Bonded beat: lane 0 at 'at', lane 1 at 'at + skew'
  function automatic void put_bonded(int p, longint at, int skew, bit [31:0] words [4], bit [3:0] enables [4]);
    lane_beat_t beat;
    /*verilator unroll_disable*/
    for (int l = 0; l < 2; l++) begin
      beat.valid = 1;
      beat.data = {words[2*l+1], words[2*l]};
      beat.be = {enables[2*l+1], enables[2*l]};
      put_beat(p, l, (l == 0) ? at : at + skew, beat);
    end
  endfunction

  function automatic void push_word(int p, bit [31:0] word, bit [3:0] enable);
    gen_words[p].push_back(word);
    gen_enables[p].push_back(enable);
  endfunction

  function automatic void push_packet(int p, int pdf, int hop, int length, bit [31:0] first_payload = $urandom);
    push_word(p, make_header(pdf, hop, length), 4'hF);
    /*verilator unroll_disable*/
    for (int w = 0; w < payload_words(length); w++)
      push_word(p, payload_word((w == 0) ? first_payload : $urandom), 4'hF);
  endfunction

  // Stream packet with the optional faults of the partition's generator
  function automatic void push_stream_packet(int p);
    int length;
    bit [31:0] header;

    // A lone header word with an HEC error lets a beat hold three headers. The
    // draw is made only when the setting is on, so that other tests keep their
    // random sequences.
    if (gen_lone_hec_pct[p] > 0 && pick(1, 100) <= gen_lone_hec_pct[p]) begin
      header = make_header(pick_pdf(p), pick(gen_hop_lo[p], gen_hop_hi[p]), pick(0, 255));
      header[31:24] ^= 8'(pick(1, 255));
      push_word(p, header, 4'hF);
    end

    length = pick(gen_len_lo[p], gen_len_hi[p]);
    if (pick(1, 100) <= gen_long_pct[p])
      length = pick(200, 255);
    header = make_header(pick_pdf(p), pick(gen_hop_lo[p], gen_hop_hi[p]), length);
    if (pick(1, 100) <= gen_hec_pct[p])
      header[31:24] ^= 8'(pick(1, 255));
    push_word(p, header, 4'hF);
    /*verilator unroll_disable*/
    for (int w = 0; w < payload_words(length); w++) begin
      if (pick(1, 100) <= gen_gap_pct[p])
        push_word(p, $urandom, 4'h0);
      if (pick(1, 100) <= gen_frame_pct[p])
        push_word(p, $urandom, (pick(0, 1) == 1) ? 4'h3 : 4'hE);
      push_word(p, payload_word($urandom), 4'hF);
    end
  endfunction

  // Generate the bonded beat whose earlier lane is presented at 'at'
  function automatic void generate_beat(int p, longint at);
    bit [31:0] words [4];
    bit [3:0]  enables [4];
    int        hop;
    int        pdf;
    int        length;
    longint    lane0_at;

    if (gen_mode[p] == GEN_OFF)
      return;
    if (gen_every[p] > 1 && (at % gen_every[p]) != 0)
      return;
    if (gen_mode[p] != GEN_STREAM && gen_stop[p]) begin
      gen_mode[p] = GEN_OFF;
      return;
    end
    if (gen_idle_pct[p] > 0 && !gen_prev_idle[p] && pick(1, 100) <= gen_idle_pct[p]) begin
      gen_prev_idle[p] = 1;
      return;
    end
    gen_prev_idle[p] = 0;

    /*verilator unroll_disable*/
    for (int w = 0; w < 4; w++) begin
      words[w] = $urandom;
      enables[w] = 4'h0;
    end
    case (gen_mode[p])
      GEN_PAIR, GEN_TWOHOP: begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 2; k++) begin
          hop = (gen_mode[p] == GEN_TWOHOP) ? ((k == 0) ? gen_hop_lo[p] : gen_hop_hi[p]) : pick(gen_hop_lo[p], gen_hop_hi[p]);
          length = pick(gen_len_lo[p], gen_len_hi[p]);
          words[2*k] = make_header(pick_pdf(p), hop, length);
          words[2*k+1] = payload_word($urandom);
          enables[2*k] = 4'hF;
          enables[2*k+1] = 4'hF;
        end
      end
      GEN_SINGLE, GEN_ALTHOP: begin
        if (gen_mode[p] == GEN_ALTHOP) begin
          hop = gen_alt[p] ? gen_hop_hi[p] : gen_hop_lo[p];
          gen_alt[p] = !gen_alt[p];
        end else begin
          hop = pick(gen_hop_lo[p], gen_hop_hi[p]);
        end
        length = pick(gen_len_lo[p], gen_len_hi[p]);
        words[0] = make_header(pick_pdf(p), hop, length);
        /*verilator unroll_disable*/
        for (int w = 1; w < 4; w++) begin
          words[w] = payload_word($urandom);
          enables[w] = 4'hF;
        end
        enables[0] = 4'hF;
      end
      default: begin
        if (gen_words[p].size() == 0 && gen_stop[p]) begin
          gen_mode[p] = GEN_OFF;
          return;
        end
        /*verilator unroll_disable*/
        for (int w = 0; w < 4; w++) begin
          if (gen_words[p].size() == 0 && !gen_stop[p])
            push_stream_packet(p);
          if (gen_words[p].size() > 0) begin
            words[w] = gen_words[p].pop_front();
            enables[w] = gen_enables[p].pop_front();
          end
        end
      end
    endcase
    lane0_at = at + ((gen_skew[p] < 0) ? -gen_skew[p] : 0);
    put_bonded(p, lane0_at, gen_skew[p], words, enables);
  endfunction

  // ==========================================================================
  // Core cycle: check outputs, drive inputs, step the model
  // ==========================================================================

  always @(negedge core_clk) begin
    lane_beat_t beats [2];
    lane_beat_t expect_beat;
    lane_beat_t seen;

    cycle++;

    // Core reset pin and its synchroniser
    core_rst_n = core_rst_next;
    if (!core_rst_n) begin
      sync_first = 0;
      sync_second = 0;
    end
    in_reset_now = part_in_reset;
    if (!in_reset_now)
      reset_cycles_seen = 0;
    if (in_reset_now) begin
      reset_end = cycle;
      reset_cycles_seen++;
      if (check_from < 0)
        check_from = cycle + 1;
    end

    // Egress lanes
    if (test_mode === 1'b1)
      test_run++;
    else
      test_run = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 2; l++) begin
        seen.valid = lane_tx_valid[2*p + l];
        seen.be = lane_tx_be[16*p + 8*l +: 8];
        seen.data = lane_tx_data[128*p + 64*l +: 64];
        expect_beat = model[p].expected(l, cycle - 13);
        if (check_from >= 0 && cycle >= check_from) begin
          if (seen.valid !== expect_beat.valid) begin
            fail($sformatf("u_part%0d lane %0d: lane_tx_valid %b, expected %b (beat of cycle %0d)",
                           p, l, seen.valid, expect_beat.valid, cycle - 13));
          end else if (expect_beat.valid) begin
            checked_beats++;
            if (seen.be !== expect_beat.be)
              fail($sformatf("u_part%0d lane %0d: lane_tx_be %h, expected %h (beat of cycle %0d)",
                             p, l, seen.be, expect_beat.be, cycle - 13));
            if (seen.data !== expect_beat.data)
              fail($sformatf("u_part%0d lane %0d: lane_tx_data %h, expected %h (beat of cycle %0d)",
                             p, l, seen.data, expect_beat.data, cycle - 13));
          end
        end

        // In test mode every delay-line gate is open, so idle beats pass as well.
        // A valid beat that a reset discarded is left out, since its edits are not defined.
        if (check_from >= 0 && cycle >= check_from && test_run >= 13 && !expect_beat.valid) begin
          lane_beat_t idle_beat;
          idle_beat = model[p].presented(l, cycle - 13);
          if (!idle_beat.valid && (seen.be !== idle_beat.be || seen.data !== idle_beat.data)) begin
            fail($sformatf("u_part%0d lane %0d: test mode, lane_tx_be %h data %h, expected %h %h (idle beat of cycle %0d)",
                           p, l, seen.be, seen.data, idle_beat.be, idle_beat.data, cycle - 13));
          end else if (!idle_beat.valid) begin
            checked_beats++;
          end
        end
        if (seen.valid === 1'b1 && lane_fifo[p][l].size() > 0) begin
          longint latency;
          latency = cycle - lane_fifo[p][l].pop_front();
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (cycle >= egress_from && cycle < egress_to)
            egress_beats++;
        end
      end
    end

    // Capture port
    if (!core_rst_n)
      pin_low_cycle = cycle;
    if (in_reset_now && reset_cycles_seen >= 2)
      cap_quiet = 1;
    if (check_from >= 0 && cycle >= check_from) begin
      if (cap_valid !== 1'b0 && cap_valid !== 1'b1)
        fail("cap_valid is unknown");
      if (cap_quiet && cap_valid !== 1'b0)
        fail("cap_valid is 1 after a core reset with no sweep started");
      if (cap_prev_wait && cycle > pin_low_cycle + 3 && (cap_valid !== 1'b1 || cap_data !== cap_prev_data))
        fail($sformatf("capture word withdrawn or changed while waiting (valid %b data %h, was %h)",
                       cap_valid, cap_data, cap_prev_data));
    end
    case (cap_ready_mode)
      0: cap_ready = 1;
      1: cap_ready = $urandom_range(1);
      2: cap_ready = 0;
      default: cap_ready = ($urandom_range(3) == 0);
    endcase
    if (check_from >= 0 && cycle >= check_from && cap_valid === 1'b1 && cap_ready && !in_reset_now) begin
      cap_words.push_back(cap_data);
      cap_word_cycles.push_back(cycle);
      if (rdo_words_left > 0) begin
        rdo_words_left--;
        if (rdo_words_left == 0) begin
          rdo_running = 0;
          rdo_sweeps++;
        end
      end
    end
    cap_prev_wait = (cap_valid === 1'b1) && !cap_ready;
    cap_prev_data = cap_data;

    // Ingress lanes
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      generate_beat(p, cycle + GEN_LEAD);
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 2; l++) begin
        int slot;
        slot = int'(cycle % RING);
        if (ring_cycle[p][l][slot] == cycle) begin
          beats[l] = ring_beat[p][l][slot];
        end else begin
          beats[l].valid = 0;
          beats[l].data = {$urandom, $urandom};
          beats[l].be = 8'($urandom);
        end
        if (kill_cycle[p] == cycle && kill_lane[p] == l)
          beats[l].valid = 0;
        lane_rx_valid[2*p + l] = beats[l].valid;
        lane_rx_be[16*p + 8*l +: 8] = beats[l].be;
        lane_rx_data[128*p + 64*l +: 64] = beats[l].data;
        if (beats[l].valid && !in_reset_now)
          lane_fifo[p][l].push_back(cycle);

        // Beats in flight leave the latency queues in reset
        if (in_reset_now)
          lane_fifo[p][l].delete();
      end
      model[p].step(cycle, in_reset_now, beats[0], beats[1]);
    end

    // Top registers in reset
    if (in_reset_now) begin
      tb_load = 0;
      /*verilator unroll_disable*/
      foreach (trig_en[s])
        trig_en[s] = 0;
      rdo_ctrl = 0;
      rdo_range = 0;
      rdo_sweeps = 0;
      rdo_running = 0;
      rdo_words_left = 0;
      tb_known = 0;
      /*verilator unroll_disable*/
      foreach (last_trig_in[d]) begin
        last_trig_in[d] = -1;
        trig_in_pending[d].delete();
      end
    end

    // Cross-trigger: trig_out in cycle m + 8 sets trig_in registers four cycles later
    /*verilator unroll_disable*/
    for (int s = 0; s < PARTS; s++) begin
      while (model[s].trig_out_cycles.size() > 0) begin
        longint out_cycle;
        out_cycle = model[s].trig_out_cycles.pop_front();
        /*verilator unroll_disable*/
        for (int d = 0; d < PARTS; d++)
          if (trig_en[s][d]) begin
            model[d].schedule_trig_in(out_cycle + 4);
            trig_in_pending[d].push_back(out_cycle + 4);
          end
      end
    end
    /*verilator unroll_disable*/
    for (int d = 0; d < PARTS; d++)
      while (trig_in_pending[d].size() > 0 && trig_in_pending[d][0] <= cycle) begin
        if (!in_reset_now)
          last_trig_in[d] = trig_in_pending[d][0];
        void'(trig_in_pending[d].pop_front());
      end

    // Advance the reset pipeline to the next cycle
    part_in_reset = !rst_register;
    rst_register = (test_mode === 1'b1) ? core_rst_n : sync_second;
    sync_second = core_rst_n ? sync_first : 1'b0;
    sync_first = core_rst_n;

    -> cycle_done;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(cycle_done);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // APB reset outputs
  always @(negedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_reset_low++;
      if (apb_reset_low >= 2 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
        fail($sformatf("APB reset: apb_pready %b apb_pslverr %b, expected 0 and 0", apb_pready, apb_pslverr));
    end else begin
      apb_reset_low = 0;
    end
  end

  // Every APB access is made by one process, the APB server below, so that
  // its code stands once in the compiled bench: Verilator inlines a task at
  // each of its calls, and with the accesses inlined at over 250 calls the
  // bench's one initial process compiled to 66 MB of C++. A caller fills in
  // the request, takes a ticket and waits until the server has served it.
  typedef enum int {APB_RAW, APB_WRITE, APB_READ, APB_CHECK} apb_kind_t;
  apb_kind_t apb_req_kind;
  bit        apb_req_write;
  bit [15:0] apb_req_addr;
  bit [31:0] apb_req_wdata;
  bit [3:0]  apb_req_strb;
  bit        apb_req_at_once;
  bit [31:0] apb_rsp_rdata;
  bit        apb_rsp_slverr;
  bit        apb_rsp_aborted;
  int        apb_rsp_waits;
  int        apb_issued = 0;
  int        apb_served = 0;

  task automatic apb_request(apb_kind_t kind, bit write, bit [15:0] addr, bit [31:0] wdata, bit [3:0] strb,
                             bit at_once);
    int ticket;
    wait (apb_served == apb_issued);
    apb_req_kind = kind;
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    apb_req_strb = strb;
    apb_req_at_once = at_once;
    apb_issued++;
    ticket = apb_issued;
    wait (apb_served == ticket);
  endtask

  // Returns with the transfer complete at the rising edge that follows
  task automatic apb_transfer(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                              output bit [31:0] rdata, output bit slverr, output bit aborted,
                              input bit at_once = 0, output int waits);
    apb_request(APB_RAW, write, addr, wdata, strb, at_once);
    rdata = apb_rsp_rdata;
    slverr = apb_rsp_slverr;
    aborted = apb_rsp_aborted;
    waits = apb_rsp_waits;
  endtask

  // The APB server: one transfer, then what the request's kind asks of it.
  // Its results are written only once the transfer has ended, so a caller
  // reads them before the next request can change them.
  initial begin
    bit        write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [3:0]  strb;
    bit        at_once;
    bit [31:0] rdata;
    bit        slverr;
    bit        aborted;
    int        waits;
    bit [31:0] value;
    bit [31:0] mask;
    apb_kind_t kind;
    forever begin
      wait (apb_issued != apb_served);
      kind = apb_req_kind;
      write = apb_req_write;
      addr = apb_req_addr;
      wdata = apb_req_wdata;
      strb = apb_req_strb;
      at_once = apb_req_at_once;
      rdata = 0;
      slverr = 0;
      aborted = 0;
      waits = 0;
      if (!at_once)
        @(negedge apb_pclk);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = wdata;
      apb_pstrb = write ? strb : 4'h0;
      @(negedge apb_pclk);
      apb_penable = 1;
      #1ns;
      forever begin
        if (!apb_presetn) begin
          aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          slverr = apb_pslverr;
          if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
            fail("apb_pslverr is unknown");
          break;
        end
        if (apb_pready !== 1'b0)
          fail("apb_pready is unknown");
        waits++;
        if (waits > 400) begin
          fail($sformatf("APB access to %h never completes", addr));
          break;
        end
        @(negedge apb_pclk);
        #1ns;
      end
      if (!aborted)
        @(posedge apb_pclk);
      @(negedge apb_pclk);
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      case (kind)
        APB_WRITE: begin
          if (slverr !== 1'b0)
            fail($sformatf("APB write to %h answered PSLVERR", addr));
          model_write(addr, wdata, strb);
          check_waits(addr, waits);
        end
        APB_READ: begin
          if (slverr !== 1'b0)
            fail($sformatf("APB read of %h answered PSLVERR", addr));
          check_waits(addr, waits);
        end
        APB_CHECK: begin
          if (slverr !== 1'b0)
            fail($sformatf("APB read of %h answered PSLVERR", addr));
          check_waits(addr, waits);
          model_read(addr, value, mask);
          checked_reads++;
          if (((rdata ^ value) & mask) != 0 || $isunknown(rdata & mask))
            fail($sformatf("read of %h gave %h, expected %h (mask %h)", addr, rdata, value, mask));
        end
        default: ;
      endcase
      apb_rsp_rdata = rdata;
      apb_rsp_slverr = slverr;
      apb_rsp_aborted = aborted;
      apb_rsp_waits = waits;
      apb_served = apb_issued;
    end
  end

  // ==========================================================================
  // Register model of the address map
  // ==========================================================================

  // A byte address that is not a register offset is unmapped
  function automatic bit is_core_address(bit [15:0] addr);
    if (addr[1:0] != 2'd0)
      return 0;
    return (addr >= 16'h0100 && addr < 16'h0200) || (addr >= 16'h1000 && addr < 16'h3000);
  endfunction

  function automatic bit [31:0] strobe_bits(bit [3:0] strb);
    bit [31:0] bits;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++)
      bits[8*b +: 8] = {8{strb[b]}};
    return bits;
  endfunction

  function automatic bit [31:0] tb_low(longint at);
    return 32'(at - tb_offset);
  endfunction

  function automatic bit [31:0] tb_high(longint at);
    return 32'(16'((at - tb_offset) >>> 32));
  endfunction

  function automatic void model_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb);
    bit [31:0] bits;
    bits = strobe_bits(strb);
    if (addr[1:0] != 2'd0)
      return;
    if (addr == 16'h0008) begin
      scratch = (scratch & ~bits) | (data & bits);
    end else if (addr >= 16'h1000 && addr < 16'h3000) begin
      int p;
      int offset;
      p = (addr - 16'h1000) / 16'h400;
      offset = (addr - 16'h1000) % 16'h400;
      if (offset < 16'h200)
        model[p].write(offset / 4, data, strb, cycle);
    end else begin
      case (addr)
        16'h0100: tb_load[31:0] = (tb_load[31:0] & ~bits) | (data & bits);
        16'h0104: tb_load[47:32] = (tb_load[47:32] & ~bits[15:0]) | (data[15:0] & bits[15:0]);
        16'h0108: if (strb[0] && data[0]) begin
          tb_known = 0;
          /*verilator unroll_disable*/
          foreach (model[p])
            model[p].disarm_timers();
        end
        16'h0180: rdo_ctrl = (rdo_ctrl & ~bits[8:0]) | (data[8:0] & bits[8:0]);
        16'h0184: rdo_range = (rdo_range & ~bits[15:0]) | (data[15:0] & bits[15:0]);
        default: begin
          if (addr >= 16'h0120 && addr < 16'h0140)
            trig_en[(addr - 16'h0120) / 4] = (trig_en[(addr - 16'h0120) / 4] & ~bits[7:0]) | (data[7:0] & bits[7:0]);
        end
      endcase
    end
  endfunction

  // Expected read value and the bits that the specification fixes
  function automatic void model_read(bit [15:0] addr, output bit [31:0] value, output bit [31:0] mask);
    value = 0;
    mask = 32'hFFFF_FFFF;
    if (addr[1:0] != 2'd0)
      return;
    if (addr >= 16'h1000 && addr < 16'h3000) begin
      int p;
      int offset;
      p = (addr - 16'h1000) / 16'h400;
      offset = (addr - 16'h1000) % 16'h400;
      if (offset < 16'h200) begin
        model[p].read(offset / 4, value, mask);
        case (offset)
          16'h028: begin
            value = (model[p].last_trig_out >= 0) ? tb_low(model[p].last_trig_out) : 0;
            mask = (model[p].last_trig_out < 0 || tb_known) ? 32'hFFFF_FFFF : 0;
          end
          16'h030: begin
            value = (last_trig_in[p] >= 0) ? tb_low(last_trig_in[p]) : 0;
            mask = (last_trig_in[p] < 0 || tb_known) ? 32'hFFFF_FFFF : 0;
          end
          16'h02C: begin
            value = (model[p].last_trig_out >= 0) ? tb_high(model[p].last_trig_out) : 0;
            mask = (model[p].last_trig_out < 0 || tb_known) ? 32'h0000_FFFF : 0;
          end
          16'h034: begin
            value = (last_trig_in[p] >= 0) ? tb_high(last_trig_in[p]) : 0;
            mask = (last_trig_in[p] < 0 || tb_known) ? 32'h0000_FFFF : 0;
          end
          default: ;
        endcase
      end
      return;
    end
    case (addr)
      16'h0000: value = 32'h4C54_4D01;
      16'h0004: mask = 0;
      16'h0008: value = scratch;
      16'h0100: value = tb_load[31:0];
      16'h0104: begin
        value = {16'd0, tb_load[47:32]};
        mask = 32'h0000_FFFF;
      end
      16'h0108, 16'h010C, 16'h0110, 16'h0188: mask = 0;
      16'h0180: begin
        value = {23'd0, rdo_ctrl};
        mask = 32'h0000_01FF;
      end
      16'h0184: begin
        value = {16'd0, rdo_range};
        mask = 32'h0000_FFFF;
      end
      16'h018C: begin
        value = {16'(rdo_sweeps), 15'd0, rdo_running};
        mask = 32'hFFFF_0001;
      end
      default: begin
        if (addr >= 16'h0120 && addr < 16'h0140) begin
          value = {24'd0, trig_en[(addr - 16'h0120) / 4]};
          mask = 32'h0000_00FF;
        end
      end
    endcase
  endfunction

  // Wait states while the core runs: none for the APB domain, three to six through the bridge
  function automatic void check_waits(bit [15:0] addr, int waits);
    if (is_core_address(addr) && (waits < 3 || waits > 6))
      fail($sformatf("APB access to core register %h took %0d wait states, expected 3 to 6", addr, waits));
    if (addr < 16'h0100 && waits != 0)
      fail($sformatf("APB access to global register %h took %0d wait states", addr, waits));
  endfunction

  // Ordinary accesses while both domains run
  task automatic reg_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    apb_request(APB_WRITE, 1, addr, data, strb, 0);
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    apb_request(APB_READ, 0, addr, 0, 0, 0);
    data = apb_rsp_rdata;
  endtask

  task automatic reg_check(bit [15:0] addr);
    apb_request(APB_CHECK, 0, addr, 0, 0, 0);
  endtask

  function automatic bit [15:0] part_addr(int p, int offset);
    return 16'(16'h1000 + p * 16'h400 + offset);
  endfunction

  // Wait for the APB domain to see the core out of reset
  task automatic wait_core_ready();
    bit [31:0] data;
    int tries;
    tries = 0;
    do begin
      reg_read(16'h0004, data);
      tries++;
    end while (data[0] !== 1'b1 && tries < 100);
    if (data[0] !== 1'b1)
      fail("STATUS[0] never shows the core out of reset");
  endtask

  // Tell the timebase from a trigger of rule 0 on a partition, at a known cycle
  task automatic learn_timebase(int p, int pdf);
    bit [31:0] words [4];
    bit [3:0]  enables [4];
    bit [31:0] data;
    longint    at;
    reg_write(part_addr(p, 'h100), 32'h0000_0F01 | (pdf << 4));
    reg_write(part_addr(p, 'h024), 32'h1);
    at = cycle + 8;
    words[0] = make_header(pdf, 100, 0);
    words[1] = payload_word($urandom);
    /*verilator unroll_disable*/
    for (int w = 2; w < 4; w++) begin
      words[w] = $urandom;
      enables[w] = 4'h0;
    end
    enables[0] = 4'hF;
    enables[1] = 4'hF;
    put_bonded(p, at, 0, words, enables);
    wait_until(at + 12);
    reg_read(part_addr(p, 'h028), data);
    tb_offset = (at + 8) - longint'(data);
    tb_known = 1;
    $display("timebase: tb_time(c) = c - %0d, from a trigger at cycle %0d", tb_offset, at);
  endtask

  // Status, error counts, injector and trigger times of every partition,
  // LATE_PAYLOAD aside where a common idle run has cut off a pending header
  task automatic check_partitions(bit [7:0] skip_late = 8'h00);
    int offsets [8] = '{'h000, 'h008, 'h00C, 'h010, 'h014, 'h028, 'h030, 'h048};
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      foreach (offsets[i])
        if (offsets[i] != 'h010 || !skip_late[p])
          reg_check(part_addr(p, offsets[i]));
  endtask

  // Every writable register of a partition: a full write, then two partial
  // writes with complementary byte strobes, each followed by a read, so that
  // every byte is seen both kept and written
  task automatic exercise_part_registers(int p);
    int        offsets [$];
    bit [3:0]  strobes [$];
    offsets = '{'h024, 'h040, 'h044, 'h048, 'h04C, 'h050, 'h054, 'h058};
    /*verilator unroll_disable*/
    for (int h = 0; h < 8; h++)
      offsets.push_back('h080 + 4 * h);
    /*verilator unroll_disable*/
    for (int r = 0; r <= NUM_RULES; r++)
      for (int k = 0; k < 4; k++)
        offsets.push_back('h100 + 16 * r + 4 * k);
    /*verilator unroll_disable*/
    foreach (offsets[i]) begin
      strobes.push_back(4'(pick(1, 14)));
      reg_write(part_addr(p, offsets[i]), $urandom);
    end
    /*verilator unroll_disable*/
    foreach (offsets[i])
      reg_write(part_addr(p, offsets[i]), $urandom, strobes[i]);
    /*verilator unroll_disable*/
    foreach (offsets[i])
      reg_check(part_addr(p, offsets[i]));
    /*verilator unroll_disable*/
    foreach (offsets[i])
      reg_write(part_addr(p, offsets[i]), $urandom, ~strobes[i]);
    /*verilator unroll_disable*/
    foreach (offsets[i])
      reg_check(part_addr(p, offsets[i]));
  endtask

  // ==========================================================================
  // Reset control
  // ==========================================================================

  task automatic core_reset_assert();
    core_rst_next = 0;
    @(cycle_done);
  endtask

  task automatic core_reset_release();
    core_rst_next = 1;
    @(cycle_done);
  endtask

  task automatic power_on();
    /*verilator unroll_disable*/
    foreach (model[p])
      gen_defaults(p);
    cap_ready_mode = 0;
    @(negedge apb_pclk);
    apb_presetn = 0;
    wait_cycles(3);
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();
    repeat (3) @(negedge apb_pclk);
    apb_presetn = 1;
    scratch = 0;
    repeat (4) @(negedge apb_pclk);
    wait_core_ready();
    reg_check(16'h0000);
  endtask

  // ==========================================================================
  // Readout sweeps
  // ==========================================================================

  typedef struct {
    bit [63:0] low;
    bit [63:0] high;
  } word_range_t;

  // Range of a counter word read between two cycles
  function automatic word_range_t counter_range(int p, int hop, int half, longint from, longint to);
    counter_value_t low;
    counter_value_t high;
    word_range_t range;
    low = model[p].counter(hop, from - 11);
    high = model[p].counter(hop, to);
    if (half == 0) begin
      range.low = {low.bytes, low.packets};
      range.high = {high.bytes, high.packets};
    end else begin
      range.low = {low.injected, low.hec_errors};
      range.high = {high.injected, high.hec_errors};
    end
    return range;
  endfunction

  function automatic bit in_range(bit [63:0] word, word_range_t range);
    return word[31:0] >= range.low[31:0] && word[31:0] <= range.high[31:0]
        && word[63:32] >= range.low[63:32] && word[63:32] <= range.high[63:32];
  endfunction

  // Sweep in progress
  bit [7:0] sweep_mask;
  bit       sweep_hist;
  int       sweep_first;
  int       sweep_last;
  int       sweep_count;
  longint   sweep_start_cycle;

  task automatic sweep_start(bit [7:0] mask, bit hist, int first, int last);
    sweep_mask = mask;
    sweep_hist = hist;
    sweep_first = first;
    sweep_last = last;
    sweep_count = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      if (mask[p])
        sweep_count += (last - first + 1) * (hist ? 1 : 2);
    if (rdo_ctrl != {hist, mask})
      reg_write(16'h0180, {23'd0, hist, mask});
    if (rdo_range != {8'(last), 8'(first)})
      reg_write(16'h0184, {16'd0, 8'(last), 8'(first)});
    cap_words.delete();
    cap_word_cycles.delete();
    cap_quiet = 0;
    sweep_start_cycle = cycle;
    rdo_running = 1;
    rdo_words_left = sweep_count;
    reg_write(16'h0188, 32'h1);
  endtask

  // Check every word of the sweep. A counter word holds at least every event
  // older than 'low_from' and no event newer than its arrival.
  task automatic sweep_finish(longint low_from = -1, int timeout = 3000);
    int     parts [$];
    longint deadline;
    bit     order_ok [2];
    int     k;
    int     span;

    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      if (sweep_mask[p])
        parts.push_back(p);
    if (low_from < 0)
      low_from = sweep_start_cycle;
    span = sweep_last - sweep_first + 1;

    deadline = cycle + timeout;
    while (cap_words.size() < sweep_count && cycle < deadline)
      @(cycle_done);
    wait_cycles(20);
    if (cap_words.size() != sweep_count)
      fail($sformatf("sweep of mask %h kind %0d indices %0d to %0d returned %0d words, expected %0d",
                     sweep_mask, sweep_hist, sweep_first, sweep_last, cap_words.size(), sweep_count));

    // Partitions in ascending order, each over its indices, else the other order is reported
    /*verilator unroll_disable*/
    for (int order = 0; order < 2; order++) begin
      order_ok[order] = 1;
      k = 0;
      /*verilator unroll_disable*/
      for (int outer = 0; outer < ((order == 0) ? parts.size() : span); outer++)
        for (int inner = 0; inner < ((order == 0) ? span : parts.size()); inner++) begin
          int p;
          int index;
          p = (order == 0) ? parts[outer] : parts[inner];
          index = sweep_first + ((order == 0) ? inner : outer);
          /*verilator unroll_disable*/
          for (int half = 0; half < (sweep_hist ? 1 : 2); half++) begin
            word_range_t range;
            if (k < cap_words.size()) begin
              if (sweep_hist) begin
                range.low = model[p].hist_word(index);
                range.high = range.low;
              end else begin
                range = counter_range(p, index, half, low_from, cap_word_cycles[k]);
              end
              if (order == 0)
                checked_words++;
              if (!in_range(cap_words[k], range)) begin
                if (order_ok[order] && (order == 1 || parts.size() == 1 || span == 1))
                  fail($sformatf("capture word %0d (u_part%0d index %0d half %0d) is %h, expected %h to %h",
                                 k, p, index, half, cap_words[k], range.low, range.high));
                order_ok[order] = 0;
              end
            end
            k++;
          end
        end
      if (order_ok[order] || parts.size() == 1 || span == 1)
        break;
    end
    if (!order_ok[0] && order_ok[1])
      $display("note: sweep words came index by index across partitions");
    rdo_running = 0;
    rdo_words_left = 0;
  endtask

  task automatic sweep(bit [7:0] mask, bit hist, int first, int last);
    sweep_start(mask, hist, first, last);
    sweep_finish();
  endtask

  task automatic stop_traffic(int drain = 30);
    bit busy;
    /*verilator unroll_disable*/
    foreach (gen_stop[p])
      gen_stop[p] = 1;
    do begin
      @(cycle_done);
      busy = 0;
      /*verilator unroll_disable*/
      foreach (gen_mode[p])
        if (gen_mode[p] != GEN_OFF)
          busy = 1;
    end while (busy);
    wait_cycles(drain);
    /*verilator unroll_disable*/
    foreach (gen_stop[p])
      gen_stop[p] = 0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    longint    start;
    longint    stop;
    longint    packets;
    real       cycles;

    power_on();
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      gen_mode[p] = GEN_PAIR;
      gen_len_lo[p] = (p == 2 || p == 5) ? 1 : 0;
    end
    start = cycle + GEN_LEAD + 1;
    egress_from = start + 13;

    // Injectors on length-0 headers: drop packet in u_part2, drop record in u_part5
    reg_write(part_addr(2, 'h100), 32'h0000_0001);
    reg_write(part_addr(2, 'h040), 32'h0000_0007);
    reg_write(part_addr(5, 'h100), 32'h0000_0001);
    reg_write(part_addr(5, 'h040), 32'h0000_0009);
    wait_cycles(4);
    gen_len_lo[2] = 0;
    gen_len_lo[5] = 0;

    wait_until(start + 3000);
    stop = cycle + GEN_LEAD + 1;
    egress_to = stop + 13;
    stop_traffic();

    sweep(8'hFF, 0, 0, 15);
    packets = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < cap_words.size(); k += 2)
      packets += cap_words[k][31:0];
    reg_check(part_addr(2, 'h014));
    reg_check(part_addr(5, 'h014));

    cycles = real'(stop - start);
    $display("FIGURE beats_per_cycle %0.4f", real'(egress_beats) / 2.0 / PARTS / cycles);
    $display("FIGURE headers_per_cycle %0.4f", real'(packets) / PARTS / cycles);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE latency_min_cycles %0d", latency_min);
  endtask

  // --------------------------------------------------------------------------
  // Core reset and APB reset, each alone in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_reset();
    bit [31:0] data;
    bit        slverr;
    bit        aborted;
    int        waits;
    bit        first_error;
    longint    asserted;

    power_on();
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      gen_mode[p] = GEN_PAIR;
      gen_hop_hi[p] = 7;
      gen_len_lo[p] = 1;
      gen_idle_pct[p] = 25;
    end
    reg_write(part_addr(1, 'h100), 32'h0000_0001);
    reg_write(part_addr(1, 'h040), 32'h0000_0007);
    gen_len_lo[1] = 0;
    reg_write(16'h0008, 32'hA5A5_0001);
    reg_check(16'h0008);

    // A sweep held by back-pressure
    cap_ready_mode = 2;
    sweep_start(8'hFF, 0, 0, 7);
    wait_cycles(150);
    if (cap_valid !== 1'b1)
      fail("no capture word waits under back-pressure");

    // Core reset in mid-traffic and mid-sweep
    gen_len_lo[1] = 1;
    core_reset_assert();
    asserted = cycle;
    wait_cycles(80);
    cap_ready_mode = 0;
    apb_transfer(1, 16'h0120, 32'h0000_00FF, 4'hF, data, slverr, aborted, 0, waits);
    if (slverr !== 1'b1)
      fail("core register write during core reset did not answer PSLVERR");
    apb_transfer(0, 16'h018C, 0, 0, data, slverr, aborted, 0, waits);
    if (slverr !== 1'b1)
      fail("core register read during core reset did not answer PSLVERR");
    apb_transfer(0, part_addr(3, 'h040), 0, 0, data, slverr, aborted, 0, waits);
    if (slverr !== 1'b1)
      fail("partition register read during core reset did not answer PSLVERR");
    reg_check(16'h0000);
    reg_read(16'h0004, data);
    if (data[0] !== 1'b0)
      fail("STATUS[0] shows the core out of reset during the reset");
    /*verilator unroll_disable*/
    foreach (gen_idle_pct[p])
      gen_idle_pct[p] = 0;
    wait_until(asserted + 400);

    // Core access in the first APB cycle after the reset ends, beats on every lane around it
    core_reset_release();
    apb_transfer(1, 16'h0128, 32'h0000_005A, 4'hF, data, first_error, aborted, 0, waits);
    wait_core_ready();
    reg_read(16'h0128, data);
    if (first_error ? (data[7:0] !== 8'h00) : (data[7:0] !== 8'h5A))
      fail($sformatf("first access after the core reset: PSLVERR %b but TRIG_EN2 reads %h", first_error, data));
    if (!first_error)
      model_write(16'h0128, 32'h5A, 4'hF);
    $display("first core access after the core reset: PSLVERR %b", first_error);
    /*verilator unroll_disable*/
    foreach (gen_idle_pct[p])
      gen_idle_pct[p] = 25;
    reg_check(16'h018C);
    if (cap_words.size() != 0)
      fail($sformatf("%0d capture words left after the core reset", cap_words.size()));
    rdo_running = 0;
    rdo_words_left = 0;

    // A common gap locks the partitions again
    /*verilator unroll_disable*/
    foreach (gen_mode[p])
      gen_mode[p] = GEN_OFF;
    wait_cycles(3);
    /*verilator unroll_disable*/
    foreach (gen_mode[p])
      gen_mode[p] = GEN_PAIR;
    reg_write(part_addr(1, 'h100), 32'h0000_0001);
    reg_write(part_addr(1, 'h040), 32'h0000_0007);
    gen_len_lo[1] = 0;
    reg_write(16'h0120, 32'h0000_0081);
    reg_write(16'h0008, 32'h1234_5678);

    // APB reset in mid-access, then an access in its first cycle
    fork
      begin
        apb_transfer(1, 16'h0124, 32'h0000_0033, 4'hF, data, slverr, aborted, 0, waits);
        if (!aborted && slverr)
          fail("write cut by the APB reset answered PSLVERR");
      end
      begin
        wait (apb_psel === 1'b1);
        repeat (3) @(negedge apb_pclk);
        apb_presetn = 0;
        repeat (6) @(negedge apb_pclk);
        apb_presetn = 1;
        scratch = 0;
        apb_transfer(0, 16'h0000, 0, 0, data, slverr, aborted, 1, waits);
        if (data !== 32'h4C54_4D01 || slverr !== 1'b0)
          fail($sformatf("first access after the APB reset read ID %h with PSLVERR %b", data, slverr));
      end
    join
    reg_check(16'h0008);
    reg_read(16'h0124, data);
    if (data[7:0] !== 8'h00 && data[7:0] !== 8'h33)
      fail($sformatf("TRIG_EN1 after a write cut by the APB reset reads %h", data));
    model_write(16'h0124, data, 4'hF);
    reg_check(16'h0120);
    reg_check(part_addr(1, 'h040));
    reg_check(part_addr(1, 'h100));

    // Counting carried on through the APB reset
    wait_cycles(200);
    stop_traffic();
    cap_ready_mode = 1;
    sweep(8'hFF, 0, 0, 7);
    reg_check(part_addr(1, 'h014));
    check_partitions();

    // Test mode with traffic, idle cycles and edits: idle beats reach the egress too
    cap_ready_mode = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      gen_defaults(p);
      gen_mode[p] = GEN_STREAM;
      gen_len_hi[p] = 12;
      gen_hop_hi[p] = 7;
      gen_idle_pct[p] = 30;
      gen_gap_pct[p] = 10;
      gen_skew[p] = p % 3 - 1;
    end
    wait_cycles(10);
    test_mode = 1;
    wait_cycles(400);

    // Core resets of one cycle and of ten, straight from the pin
    core_reset_assert();
    core_reset_release();
    wait_cycles(40);
    core_reset_assert();
    wait_cycles(9);
    core_reset_release();
    wait_cycles(200);
    test_mode = 0;
    wait_cycles(20);
    stop_traffic();
    wait_core_ready();
    sweep(8'hFF, 0, 0, 7);
    check_partitions();
  endtask

  // --------------------------------------------------------------------------
  // Core reset at several phases of an APB access
  // --------------------------------------------------------------------------

  task automatic reset_during_access(int phase, bit write, bit top, int delay, int length, bit prior);
    bit [15:0] addr;
    bit [31:0] value;
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] access_data;
    bit        slverr;
    bit        aborted;
    int        waits;
    longint    released;
    longint    finished;

    addr = top ? 16'(16'h0120 + 4 * (phase % 8)) : part_addr(phase % 8, 'h108);
    value = top ? 32'(8'h11 * (phase % 15 + 1)) : 32'hC0DE_0000 + phase;
    old_value = top ? 32'h0000_00A5 : 32'h5EED_0000 + phase;
    if (!write)
      reg_write(addr, old_value);

    released = -1;
    fork
      begin
        if (prior)
          wait (!core_rst_n);
        if (prior)
          wait_cycles(60);
        apb_transfer(write, addr, value, 4'hF, access_data, slverr, aborted, 0, waits);
        finished = cycle;
      end
      begin
        if (prior) begin
          core_reset_assert();
          wait (apb_psel === 1'b1);
        end else begin
          wait (apb_psel === 1'b1);
          wait_cycles(delay);
          core_reset_assert();
        end
        if (prior)
          wait_cycles(delay);
        else
          wait_cycles(length);
        core_reset_release();
        released = cycle;
      end
    join
    if (length > 100 && finished > released)
      fail($sformatf("phase %0d: the access waited for the end of a long core reset", phase));
    if (length > 100 && delay == 0 && !slverr)
      fail($sformatf("phase %0d: an access raised in a long core reset answered OKAY", phase));

    wait_core_ready();
    reg_read(addr, data);
    if (write) begin
      if (slverr && data !== 0)
        fail($sformatf("phase %0d: write answered PSLVERR but %h reads %h", phase, addr, data));
      if (!slverr && prior && data !== value)
        fail($sformatf("phase %0d: write after the reset answered OKAY but %h reads %h", phase, addr, data));
      if (!slverr && !prior && data !== value && data !== 0)
        fail($sformatf("phase %0d: write answered OKAY and %h reads %h", phase, addr, data));
    end else begin
      if (!slverr && access_data !== old_value && access_data !== 0)
        fail($sformatf("phase %0d: read answered OKAY with %h, expected %h or 0", phase, access_data, old_value));
      if (data !== 0)
        fail($sformatf("phase %0d: %h reads %h after a core reset", phase, addr, data));
    end
    $display("phase %0d: %s of a %s register, %s, PSLVERR %b, register %h",
             phase, write ? "write" : "read", top ? "top" : "partition",
             prior ? $sformatf("reset from before the access to %0d cycles into it", delay)
                   : $sformatf("reset of %0d cycles from %0d cycles into the access", length, delay),
             slverr, data);
    if (data != 0)
      model_write(addr, data, 4'hF);
  endtask

  task automatic test_apb_core_reset();
    power_on();
    reset_during_access(0, 1, 1, 0, 2, 0);
    reset_during_access(1, 1, 0, 3, 2, 0);
    reset_during_access(2, 1, 1, 8, 5, 0);
    reset_during_access(3, 1, 0, 15, 5, 0);
    reset_during_access(4, 0, 1, 5, 3, 0);
    reset_during_access(5, 0, 0, 12, 3, 0);
    reset_during_access(6, 1, 1, 0, 500, 0);
    reset_during_access(7, 0, 0, 6, 500, 0);
    reset_during_access(8, 1, 0, 5, 0, 1);
    reset_during_access(9, 1, 1, 30, 0, 1);
    reset_during_access(10, 1, 1, 25, 1, 0);
    reset_during_access(11, 1, 0, 40, 2, 0);
  endtask

  // --------------------------------------------------------------------------
  // Deskew and lock
  // --------------------------------------------------------------------------

  task automatic test_deskew();
    int     skews [5] = '{0, 1, 2, -1, -2};
    longint start;

    power_on();
    /*verilator unroll_disable*/
    for (int p = 0; p < 5; p++) begin
      gen_mode[p] = GEN_STREAM;
      gen_len_lo[p] = 5;
      gen_len_hi[p] = 8;
      gen_hop_hi[p] = 7;
      gen_skew[p] = skews[p];
    end
    gen_mode[5] = GEN_PAIR;
    gen_hop_hi[5] = 7;
    gen_mode[6] = GEN_PAIR;
    gen_hop_hi[6] = 7;
    gen_skew[6] = 3;
    gen_mode[7] = GEN_STREAM;
    gen_len_lo[7] = 5;
    gen_len_hi[7] = 8;
    gen_hop_hi[7] = 7;
    gen_skew[7] = 2;
    gen_every[7] = 2;
    start = cycle + GEN_LEAD + 1;
    kill_cycle[5] = start + 40;
    kill_lane[5] = 1;

    // Blind after the errors, locked with the skew elsewhere
    wait_until(start + 60);
    reg_check(part_addr(5, 'h000));
    reg_check(part_addr(6, 'h000));
    /*verilator unroll_disable*/
    for (int p = 0; p < 5; p++)
      reg_check(part_addr(p, 'h000));
    reg_check(part_addr(7, 'h000));

    // Recovery at the next common gap
    wait_until(start + 1300);
    gen_mode[5] = GEN_OFF;
    gen_mode[6] = GEN_OFF;
    /*verilator unroll_disable*/
    for (int p = 0; p < 5; p++)
      gen_stop[p] = 1;
    gen_stop[7] = 1;
    wait_cycles(3);
    gen_skew[6] = 0;
    gen_mode[5] = GEN_PAIR;
    gen_mode[6] = GEN_PAIR;
    wait_cycles(300);
    stop_traffic();
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      reg_check(part_addr(p, 'h004));
    reg_check(part_addr(5, 'h000));
    sweep(8'hFF, 0, 0, 7);

    // Core reset released during continuous traffic
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      gen_defaults(p);
      gen_mode[p] = GEN_PAIR;
      gen_hop_hi[p] = 7;
    end
    wait_cycles(50);
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    wait_cycles(300);
    /*verilator unroll_disable*/
    foreach (gen_mode[p])
      gen_mode[p] = GEN_OFF;
    wait_cycles(3);
    /*verilator unroll_disable*/
    foreach (gen_mode[p])
      gen_mode[p] = GEN_PAIR;
    wait_cycles(200);
    stop_traffic();
    wait_core_ready();
    sweep(8'hFF, 0, 0, 7);
    check_partitions();
  endtask

  // --------------------------------------------------------------------------
  // Delineation: HEC errors, framing errors, gaps, long packets
  // --------------------------------------------------------------------------

  task automatic test_delineate();
    power_on();
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      gen_mode[p] = GEN_STREAM;
      gen_hop_hi[p] = 15;
    end
    gen_len_hi[0] = 40;
    gen_hec_pct[0] = 10;
    gen_len_hi[1] = 20;
    gen_frame_pct[1] = 5;
    gen_len_hi[2] = 20;
    gen_gap_pct[2] = 20;
    gen_idle_pct[2] = 20;
    gen_mode[3] = GEN_PAIR;
    gen_hop_lo[3] = 3;
    gen_hop_hi[3] = 4;
    gen_len_hi[4] = 12;
    gen_long_pct[4] = 10;
    gen_len_hi[5] = 30;
    gen_hec_pct[5] = 5;
    gen_frame_pct[5] = 3;
    gen_gap_pct[5] = 10;
    gen_idle_pct[5] = 10;
    gen_long_pct[5] = 3;
    gen_mode[6] = GEN_SINGLE;
    gen_len_lo[6] = 9;
    gen_len_hi[6] = 12;
    gen_len_lo[7] = 5;
    gen_len_hi[7] = 8;

    wait_cycles(1500);
    stop_traffic(60);
    /*verilator unroll_disable*/
    for (int p = 0; p < 6; p++) begin
      reg_check(part_addr(p, 'h00C));
      reg_check(part_addr(p, 'h008));
    end
    reg_check(part_addr(0, 'h000));
    reg_check(part_addr(5, 'h000));
    reg_check(part_addr(5, 'h004));

    // Sticky bits clear on a write of one
    reg_write(part_addr(5, 'h000), 32'h0000_0002);
    reg_check(part_addr(5, 'h000));
    reg_write(part_addr(5, 'h000), 32'h0000_0007, 4'h0);
    reg_check(part_addr(5, 'h000));
    reg_write(part_addr(5, 'h000), 32'h0000_0005);
    reg_check(part_addr(5, 'h000));
    sweep(8'hFF, 0, 0, 15);

    // HEC and framing errors on every partition, with headers at every word position
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      gen_defaults(p);
      gen_mode[p] = GEN_STREAM;
      gen_hop_hi[p] = 127;
      gen_len_hi[p] = (p % 2 == 0) ? 4 : 16;
      gen_hec_pct[p] = 4 + p;
      gen_frame_pct[p] = 2 + (p % 3);
      gen_gap_pct[p] = 5 * (p % 4);
      gen_skew[p] = p % 3;
      gen_hec_pct[p] = 0;
    end

    // HEC errors begin once the lock stands; a lock after a cut packet has its own check below
    wait_cycles(40);
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      gen_hec_pct[p] = 4 + p;
    wait_cycles(1460);
    stop_traffic(60);
    check_partitions();
    sweep_start(8'hFF, 0, 0, 127);
    sweep_finish(-1, 20000);

    // A packet cut short by a common idle run: the lock that follows starts in
    // hunt, so the next beat's first word is a header
    begin
      bit [31:0] words [4];
      bit [3:0]  enables [4];
      longint    at;
      at = cycle + 20;
      /*verilator unroll_disable*/
      for (int p = 0; p < PARTS; p++) begin
        words[0] = make_header(1, 50, 8);
        words[1] = payload_word($urandom);
        words[2] = $urandom;
        words[3] = $urandom;
        enables = '{4'hF, 4'hF, 4'h0, 4'h0};
        put_bonded(p, at, 0, words, enables);
        words[0] = make_header(2, 51, 0);
        words[1] = payload_word($urandom);
        words[2] = make_header(3, 52, 0);
        words[3] = payload_word($urandom);
        enables = '{4'hF, 4'hF, 4'hF, 4'hF};
        put_bonded(p, at + 4, 0, words, enables);
      end
      wait_until(at + 40);
      /*verilator unroll_disable*/
      for (int p = 0; p < PARTS; p++)
        reg_check(part_addr(p, 'h00C));
      sweep(8'hFF, 0, 50, 52);
    end
  endtask

  // --------------------------------------------------------------------------
  // Injector actions and fire modes
  // --------------------------------------------------------------------------

  task automatic test_inject();
    bit [31:0] control [PARTS] = '{32'h0003, 32'h1003, 32'h0005, 32'h0007, 32'h0009, 32'h000B, 32'h1013, 32'h0029};
    bit [31:0] second [PARTS] = '{32'h0025, 32'h0037, 32'h1023, 32'h0019, 32'h002B, 32'h0033, 32'h0015, 32'h0039};
    bit [31:0] counts [PARTS] = '{0, 2, 3, 1, 4, 0, 2, 5};

    power_on();

    // Rule 0 takes PDF 5, and only u_part3 widens its length range
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      reg_write(part_addr(p, 'h100), 32'h0000_0F51);
    reg_write(part_addr(3, 'h104), 32'h0000_FF00);
    reg_write(part_addr(0, 'h04C), 32'h00F0_0F0F);
    reg_write(part_addr(1, 'h04C), 32'h8000_0001);
    reg_write(part_addr(2, 'h050), 32'h0000_00A5);
    reg_write(part_addr(5, 'h054), 32'h1234_5678);
    reg_write(part_addr(5, 'h058), 32'hFF00_FF00);
    reg_write(part_addr(6, 'h04C), 32'h0000_FFFF);
    reg_write(part_addr(6, 'h044), 32'h0000_0003);
    reg_write(part_addr(7, 'h048), 32'h8000_ACE1);
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      reg_write(part_addr(p, 'h040), control[p]);
    reg_check(part_addr(7, 'h048));

    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      gen_mode[p] = GEN_STREAM;
      gen_len_hi[p] = 6;
      gen_pdf_avoid[p] = 16'hFFFF & ~16'h0222;
    end
    gen_len_hi[3] = 30;
    gen_long_pct[3] = 5;
    gen_mode[4] = GEN_PAIR;
    gen_len_hi[4] = 2;
    wait_cycles(800);
    stop_traffic(60);

    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      reg_check(part_addr(p, 'h014));
      $display("u_part%0d: action %0d, fire mode %0d, %0d headers fired", p, control[p][3:1], control[p][5:4], model[p].inj_fired);
    end
    reg_check(part_addr(7, 'h048));
    reg_check(part_addr(6, 'h040));
    sweep(8'hFF, 0, 0, 15);

    // Actions and fire modes moved to other partitions, every HopID, HEC and framing errors
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      reg_write(part_addr(p, 'h104), 32'h0000_FF00);
      reg_write(part_addr(p, 'h04C), $urandom);
      reg_write(part_addr(p, 'h050), $urandom);
      reg_write(part_addr(p, 'h054), $urandom);
      reg_write(part_addr(p, 'h058), $urandom);
      reg_write(part_addr(p, 'h044), counts[p]);
      reg_write(part_addr(p, 'h048), {16'(16'h5000 + 16'h1000 * p), 16'(pick(1, 65535))});
      reg_write(part_addr(p, 'h040), second[p]);
      gen_defaults(p);
      gen_mode[p] = GEN_STREAM;
      gen_hop_hi[p] = 127;
      gen_len_hi[p] = 8;
      gen_pdf_avoid[p] = 16'hFFFF & ~16'h0226;
    end
    gen_hec_pct[2] = 4;
    gen_hec_pct[4] = 4;
    gen_hec_pct[6] = 4;
    gen_frame_pct[1] = 2;
    gen_frame_pct[5] = 2;
    gen_gap_pct[7] = 10;
    wait_cycles(1200);
    stop_traffic(60);
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      $display("u_part%0d: action %0d, fire mode %0d, %0d headers fired", p, second[p][3:1], second[p][5:4], model[p].inj_fired);
    check_partitions();
    sweep_start(8'hFF, 0, 0, 127);
    sweep_finish(-1, 20000);
  endtask

  // --------------------------------------------------------------------------
  // Payload look-ahead of the injector
  // --------------------------------------------------------------------------

  // Length-0 header of PDF 9 alone in its beat, its payload word alone in the
  // beat 'delay' cycles later
  function automatic void put_split_packet(int p, longint at, int skew, int hop, int place, int position, int delay,
                                           bit [31:0] payload);
    bit [31:0] words [4];
    bit [3:0]  enables [4];
    words = '{$urandom, $urandom, $urandom, $urandom};
    enables = '{4'h0, 4'h0, 4'h0, 4'h0};
    words[place] = make_header(9, hop, 0);
    enables[place] = 4'hF;
    put_bonded(p, at, skew, words, enables);
    words = '{$urandom, $urandom, $urandom, $urandom};
    enables = '{4'h0, 4'h0, 4'h0, 4'h0};
    words[position] = payload;
    enables[position] = 4'hF;
    put_bonded(p, at + delay, skew, words, enables);
  endfunction

  task automatic test_lookahead();
    int        idle [5] = '{0, 1, 3, 5, 0};
    int        skew [5] = '{0, 0, 2, 2, 0};
    longint    decide [5];
    bit [31:0] times [5];
    bit [31:0] words [4];
    bit [3:0]  enables [4];
    longint    start;
    longint    second;

    power_on();

    // Rule 0 takes PDF 6, length 0 and a payload word ending in 0xBEEF
    /*verilator unroll_disable*/
    for (int p = 0; p < 5; p++) begin
      reg_write(part_addr(p, 'h100), 32'h0000_0F61);
      reg_write(part_addr(p, 'h108), 32'h0000_BEEF);
      reg_write(part_addr(p, 'h10C), 32'h0000_FFFF);
      reg_write(part_addr(p, 'h040), 32'h0000_0009);
      if (p != 3) begin
        reg_write(part_addr(p, 'h080), 32'h0000_0001);
        reg_write(part_addr(p, 'h024), 32'h0000_0001);
      end
    end

    start = cycle + 20;
    second = start + 20;
    /*verilator unroll_disable*/
    for (int p = 0; p < 5; p++) begin
      longint later;

      // Header and payload in one beat
      words[0] = make_header(6, 10, 0);
      words[1] = payload_word(32'h1234_BEEF);
      words[2] = make_header(1, 11, 0);
      words[3] = payload_word($urandom);
      enables = '{4'hF, 4'hF, 4'hF, 4'hF};
      put_bonded(p, start - skew[p], skew[p], words, enables);

      // Header in word 3, payload word after the idle cycles
      words[0] = make_header(1, 12, 0);
      words[1] = payload_word($urandom);
      words[2] = $urandom;
      words[3] = make_header(6, 13, 0);
      enables = '{4'hF, 4'hF, 4'h0, 4'hF};
      put_bonded(p, second - skew[p], skew[p], words, enables);
      later = second + 1 + idle[p];
      if (p == 4) begin
        words = '{$urandom, $urandom, $urandom, $urandom};
        enables = '{4'h0, 4'h0, 4'h0, 4'h0};
        put_bonded(p, later - skew[p], skew[p], words, enables);
        later++;
      end
      words[0] = payload_word(32'h5678_BEEF);
      words[1] = make_header(1, 11, 0);
      words[2] = payload_word($urandom);
      words[3] = $urandom;
      enables = '{4'hF, 4'hF, 4'hF, 4'h0};
      put_bonded(p, later - skew[p], skew[p], words, enables);
      decide[p] = later;
    end
    wait_until(second + 60);

    /*verilator unroll_disable*/
    for (int p = 0; p < 5; p++) begin
      reg_check(part_addr(p, 'h014));
      if (p != 3)
        reg_check(part_addr(p, 'h010));
    end

    // Trigger times follow the beat that holds the payload word
    /*verilator unroll_disable*/
    for (int p = 0; p < 5; p++) begin
      bit [31:0] data;
      if (p == 3)
        continue;
      reg_read(part_addr(p, 'h028), data);
      times[p] = data;
      if (data - times[0] != 32'(decide[p] - decide[0]))
        fail($sformatf("u_part%0d: TRIG_OUT_TIME %0d is %0d after u_part0's, expected %0d",
                       p, data, data - times[0], decide[p] - decide[0]));
    end
    sweep(8'h17, 1, 0, 31);
    sweep(8'h1F, 0, 10, 13);

    // Every partition: a header in word 3, then after zero to three idle cycles
    // a beat led by a matching word, another word, a partial word or only gaps.
    // The lane skew is raised with the idle cycles so that no common idle run
    // of two cycles starts a new lock in between.
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      reg_write(part_addr(p, 'h100), 32'h0000_0F61);
      reg_write(part_addr(p, 'h108), 32'h0000_BEEF);
      reg_write(part_addr(p, 'h10C), 32'h0000_FFFF);
      reg_write(part_addr(p, 'h04C), 32'h0F00_00F0);
      reg_write(part_addr(p, 'h040), (p % 2 == 0) ? 32'h0000_0009 : 32'h0000_1003);
      reg_write(part_addr(p, 'h024), 32'h0000_0001);
    end
    /*verilator unroll_disable*/
    for (int lead = 0; lead < 4; lead++) begin
      start = cycle + 20;
      /*verilator unroll_disable*/
      for (int gap = 0; gap <= 3; gap++) begin
        /*verilator unroll_disable*/
        for (int p = 0; p < PARTS; p++) begin
          longint later;
          int     lag;
          lag = (gap - 1 > p % 3) ? gap - 1 : p % 3;
          words[0] = make_header(1, 12, 0);
          words[1] = payload_word($urandom);
          words[2] = $urandom;
          words[3] = make_header(6, 13, 0);
          enables = '{4'hF, 4'hF, 4'h0, 4'hF};
          put_bonded(p, start - lag, lag, words, enables);
          later = start + 1 + gap;
          if (lead == 3) begin
            words = '{$urandom, $urandom, $urandom, $urandom};
            enables = '{4'h0, 4'h0, 4'h0, 4'h0};
            put_bonded(p, later - lag, lag, words, enables);
            later++;
          end
          words[0] = payload_word((lead == 1) ? 32'h5678_BEE0 : 32'h5678_BEEF);
          words[1] = make_header(1, 11, 0);
          words[2] = payload_word($urandom);
          words[3] = $urandom;
          enables = '{(lead == 2) ? 4'h7 : 4'hF, 4'hF, 4'hF, 4'h0};
          put_bonded(p, later - lag, lag, words, enables);
        end
        start += 16;
      end

      // Counted per kind of lead word, so that errors of two kinds cannot cancel
      wait_until(start + 40);
      /*verilator unroll_disable*/
      for (int p = 0; p < PARTS; p++)
        if (p != 3) begin
          reg_check(part_addr(p, 'h010));
          reg_check(part_addr(p, 'h014));
        end
    end
    check_partitions(8'h08);
    sweep(8'hFF, 0, 11, 13);

    // Headers in word 1, 2 or 3 whose first payload word comes at any word of
    // a later beat, against payload rules of varied masks. The payload word is
    // the rule's value or differs from it in one bit, each bit in turn.
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      bit [31:0] values [PARTS][4];
      bit [31:0] masks [PARTS][4];
      bit [31:0] actions [4] = '{32'h1003, 32'h0009, 32'h000B, 32'h0005};
      int        flip_bit [PARTS][4];
      longint    last;

      /*verilator unroll_disable*/
      for (int p = 0; p < PARTS; p++) begin
        /*verilator unroll_disable*/
        for (int r = 0; r < 4; r++) begin
          values[p][r] = $urandom;
          flip_bit[p][r] = pick(0, 31);
        end
        masks[p] = '{32'hFFFF_FFFF, $urandom, $urandom & $urandom, $urandom | $urandom};
        values[p][3] = values[p][0] ^ (32'h1 << pick(0, 31));
        /*verilator unroll_disable*/
        for (int r = 0; r < 4; r++) begin
          reg_write(part_addr(p, 'h100 + 16 * r), 32'h0000_0F01 | (((r == 3) ? 1 : r + 1) << 4));
          reg_write(part_addr(p, 'h108 + 16 * r), values[p][r]);
          reg_write(part_addr(p, 'h10C + 16 * r), masks[p][r]);
          if (round == 0)
            reg_write(part_addr(p, 'h080 + 4 * r), 32'h0000_0001 | (r << 4) | (r << 8));
        end
        if (round == 0) begin
          reg_write(part_addr(p, 'h024), 32'h0000_000F);
          reg_write(part_addr(p, 'h054), $urandom);
          reg_write(part_addr(p, 'h058), $urandom);
          reg_write(part_addr(p, 'h140), 32'h0000_0001);
        end
        reg_write(part_addr(p, 'h040), actions[(p + round) % 4] | ((round == 1) ? 32'h0400 : 32'h0000));
      end

      start = cycle + 20;
      last = start;
      /*verilator unroll_disable*/
      for (int p = 0; p < PARTS; p++) begin
        longint at;
        int     lag;
        lag = p % 3;
        at = start;
        /*verilator unroll_disable*/
        for (int g = 0; g < 200; g++) begin
          int        place;
          int        position;
          int        rule;
          bit [31:0] header;
          bit [31:0] payload;
          longint    later;

          place = pick(1, 3);
          position = pick(0, 5);
          rule = pick(0, 2);
          header = make_header(rule + 1, pick(0, 127), 0);
          payload = values[p][rule];
          if (pick(0, 4) >= 2) begin
            payload ^= 32'h1 << flip_bit[p][rule];
            flip_bit[p][rule] = (flip_bit[p][rule] + 1) % 32;
          end

          // Header beat
          words = '{make_header(0, pick(0, 127), 0), payload_word($urandom), $urandom, $urandom};
          enables = '{4'hF, 4'hF, 4'h0, 4'h0};
          if (place == 1) begin
            words[1] = header;
            enables[0] = 4'h0;
          end else begin
            words[place] = header;
            enables[place] = 4'hF;
          end
          put_bonded(p, at - lag, lag, words, enables);

          // Payload word after at most one idle cycle, in this beat or the next
          later = at + 1 + pick(0, 1);
          if (position >= 4) begin
            words = '{$urandom, $urandom, $urandom, $urandom};
            enables = '{4'h0, 4'h0, 4'h0, 4'h0};
            put_bonded(p, later - lag, lag, words, enables);
            later++;
            position -= 4;
          end
          words = '{$urandom, $urandom, $urandom, $urandom};
          enables = '{4'h0, 4'h0, 4'h0, 4'h0};
          words[position] = payload;
          enables[position] = 4'hF;
          put_bonded(p, later - lag, lag, words, enables);
          at += 8;
        end
        if (at > last)
          last = at;
      end
      wait_until(last + 40);
      check_partitions();
    end
    sweep_start(8'hFF, 1, 0, 127);
    sweep_finish(-1, 20000);

    // Carried payload words one bit away from a rule's value, every bit in
    // turn, each between two words equal to it. Histogram 4 starts and stops
    // on that rule, so the equal words complete it into bin 5 only, and a match
    // on a differing word would split one completion into bins 2 and 3. Each
    // pass gives every partition another rule, so each rule's compare is
    // walked in u_part0.
    /*verilator unroll_disable*/
    for (int pass = 0; pass < NUM_RULES; pass++) begin
      int        lags [4] = '{0, 1, 2, -1};
      int        rules [4];
      bit [31:0] values [4];
      longint    at;

      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++) begin
        rules[p] = (p + pass) % NUM_RULES;
        values[p] = $urandom;
        reg_write(part_addr(p, 'h018), 32'h0000_0002);
        reg_write(part_addr(p, 'h100 + 16 * rules[p]), 32'h0000_0F91);
        reg_write(part_addr(p, 'h104 + 16 * rules[p]), 32'h0000_0000);
        reg_write(part_addr(p, 'h108 + 16 * rules[p]), values[p]);
        reg_write(part_addr(p, 'h10C + 16 * rules[p]), 32'hFFFF_FFFF);
        reg_write(part_addr(p, 'h090), 32'h0000_0001 | (rules[p] << 8) | (rules[p] << 4));
      end

      start = cycle + 20;
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++) begin
        at = start;
        /*verilator unroll_disable*/
        for (int k = 0; k <= 32; k++) begin
          put_split_packet(p, at, lags[p], 90, k % 3 + 1, (k + p) % 4, 1, values[p]);
          if (k < 32)
            put_split_packet(p, at + 2, lags[p], 91, (k + 1) % 3 + 1, (k + p + 2) % 4, 1 + k % 2,
                             values[p] ^ (32'h1 << ((k + 8 * p) % 32)));
          at += 5;
        end
      end
      wait_until(start + 5 * 33 + 30);

      sweep(8'h0F, 1, 128, 130);
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++) begin
        if (cap_words.size() == 12 && {cap_words[3 * p + 2], cap_words[3 * p + 1], cap_words[3 * p]} !== {32'd32, 160'd0})
          fail($sformatf("u_part%0d rule %0d: histogram 4 bins 5 to 0 read %0d %0d %0d %0d %0d %0d, expected 32 and five 0",
                         p, rules[p], cap_words[3 * p + 2][63:32], cap_words[3 * p + 2][31:0],
                         cap_words[3 * p + 1][63:32], cap_words[3 * p + 1][31:0], cap_words[3 * p][63:32],
                         cap_words[3 * p][31:0]));
        reg_write(part_addr(p, 'h100 + 16 * rules[p]), 32'h0000_0000);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Cross-trigger and timebase
  // --------------------------------------------------------------------------

  task automatic send_trigger(int p, int pdf, longint at);
    bit [31:0] words [4];
    bit [3:0]  enables [4];
    words[0] = make_header(pdf, 20, 0);
    words[1] = payload_word($urandom);
    words[2] = $urandom;
    words[3] = $urandom;
    enables = '{4'hF, 4'hF, 4'h0, 4'h0};
    put_bonded(p, at, 0, words, enables);
  endtask

  task automatic test_trigger();
    bit [31:0] data;
    bit [31:0] high;
    longint    at;
    longint    started;

    power_on();
    reg_write(part_addr(0, 'h100), 32'h0000_0F71);
    reg_write(part_addr(0, 'h024), 32'h0000_0001);
    reg_write(16'h0120, 32'h0000_00FE);
    reg_write(part_addr(7, 'h100), 32'h0000_0F31);
    reg_write(part_addr(7, 'h040), 32'h0000_2007);
    reg_check(part_addr(7, 'h040));

    // Traffic everywhere but in the trigger source
    /*verilator unroll_disable*/
    for (int p = 1; p < PARTS; p++) begin
      gen_mode[p] = GEN_PAIR;
      gen_pdf_avoid[p] = 16'h0080;
    end
    gen_pdf_only[7] = 3;
    gen_len_hi[7] = 0;
    gen_hop_hi[7] = 7;
    wait_cycles(30);

    // First trigger: injector of u_part7 armed from the stated cycle
    at = cycle + 10;
    send_trigger(0, 7, at);
    wait_until(at + 40);
    reg_check(part_addr(7, 'h040));
    reg_read(part_addr(0, 'h028), data);
    tb_offset = (at + 8) - longint'(data);
    tb_known = 1;
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      reg_check(part_addr(p, 'h030));

    // Second trigger, later
    at = cycle + 10;
    send_trigger(0, 7, at);
    wait_until(at + 20);
    reg_check(part_addr(0, 'h028));
    /*verilator unroll_disable*/
    for (int p = 1; p < PARTS; p += 2)
      reg_check(part_addr(p, 'h030));

    // Timebase load, then a third trigger
    reg_write(16'h0100, 32'hFFFF_FF00);
    reg_write(16'h0104, 32'h0000_1234);
    reg_check(16'h0100);
    reg_check(16'h0104);
    reg_write(16'h0108, 32'h0000_0001);
    at = cycle + 10;
    send_trigger(0, 7, at);
    wait_until(at + 20);
    reg_read(part_addr(0, 'h028), data);
    reg_read(part_addr(0, 'h02C), high);
    tb_offset = (at + 8) - longint'({high[15:0], data});
    tb_known = 1;
    if (high[15:0] !== 16'h1234 && high[15:0] !== 16'h1235)
      fail($sformatf("TRIG_OUT_TIME_HI %h after loading 0x1234FFFFFF00", high));
    reg_read(part_addr(4, 'h034), data);
    if (data[15:0] !== high[15:0])
      fail($sformatf("TRIG_IN_TIME_HI %h differs from TRIG_OUT_TIME_HI %h", data, high));
    /*verilator unroll_disable*/
    for (int p = 2; p < PARTS; p += 2)
      reg_check(part_addr(p, 'h030));

    // Timebase readings
    started = cycle;
    reg_read(16'h010C, data);
    reg_read(16'h0110, high);
    if ({high[15:0], data} < 48'(started - tb_offset) || {high[15:0], data} > 48'(cycle - tb_offset))
      fail($sformatf("TB_NOW %h%h outside %h to %h", high[15:0], data, 48'(started - tb_offset), 48'(cycle - tb_offset)));

    // A write to INJ_CTRL disarms the injector
    stop_traffic();
    reg_check(part_addr(7, 'h014));
    $display("u_part7: %0d headers fired after arming", model[7].inj_fired);
    reg_write(part_addr(7, 'h040), 32'h0000_2007);
    reg_check(part_addr(7, 'h040));
    sweep(8'h80, 0, 0, 7);

    // Every partition as a source, at a timebase with many high bits set
    reg_write(16'h0100, 32'h5A0F_FF00);
    reg_write(16'h0104, 32'h0000_A5C3);
    reg_write(16'h0108, 32'h0000_0001);
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      reg_write(part_addr(p, 'h110), 32'h0000_0F71);
      reg_write(part_addr(p, 'h024), 32'h0000_0002);
    end
    at = cycle + 10;
    send_trigger(0, 7, at);
    wait_until(at + 20);
    reg_read(part_addr(0, 'h028), data);
    reg_read(part_addr(0, 'h02C), high);
    tb_offset = (at + 8) - longint'({high[15:0], data});
    tb_known = 1;
    if (high[15:0] !== 16'hA5C3)
      fail($sformatf("TRIG_OUT_TIME_HI %h after loading 0xA5C35A0FFF00", high));
    /*verilator unroll_disable*/
    for (int s = 0; s < PARTS; s++) begin
      reg_write(16'(16'h0120 + 4 * s), 32'(pick(1, 255)));
      at = cycle + 10;
      send_trigger(s, 7, at);
      wait_until(at + 20);
      reg_check(part_addr(s, 'h028));
      reg_check(part_addr(s, 'h02C));
      /*verilator unroll_disable*/
      for (int d = 0; d < PARTS; d++)
        reg_check(part_addr(d, 'h030));
      reg_check(part_addr((s + 3) % PARTS, 'h034));
    end

    // Clear times carry the high bits, then the other high bits
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        reg_write(16'h0100, 32'hA5F0_00FF);
        reg_write(16'h0104, 32'h0000_5A3C);
        reg_write(16'h0108, 32'h0000_0001);
        at = cycle + 10;
        send_trigger(0, 7, at);
        wait_until(at + 20);
        reg_read(part_addr(0, 'h028), data);
        reg_read(part_addr(0, 'h02C), high);
        tb_offset = (at + 8) - longint'({high[15:0], data});
        tb_known = 1;
        if (high[15:0] !== 16'h5A3C)
          fail($sformatf("TRIG_OUT_TIME_HI %h after loading 0x5A3CA5F000FF", high));
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PARTS; p++) begin
        longint from;
        bit [47:0] cleared;
        from = cycle;
        reg_write(part_addr(p, 'h018), 32'h0000_0001);
        reg_read(part_addr(p, 'h01C), data);
        reg_read(part_addr(p, 'h020), high);
        cleared = {high[15:0], data};
        if (cleared < 48'(from - tb_offset) || cleared > 48'(cycle - tb_offset))
          fail($sformatf("u_part%0d: CLEAR_TIME %h outside %h to %h", p, cleared, 48'(from - tb_offset), 48'(cycle - tb_offset)));
        model[p].clear_counters(longint'(cleared) + tb_offset);
      end

      // Trigger times of the earlier timebase are checked before it is loaded again
      if (pass == 0)
        check_partitions();
    end
  endtask

  // --------------------------------------------------------------------------
  // Counter clear while the counters are hit
  // --------------------------------------------------------------------------

  task automatic test_clear();
    bit [31:0] data;
    longint    from;

    power_on();
    learn_timebase(0, 9);
    /*verilator unroll_disable*/
    for (int p = 1; p < 7; p++) begin
      gen_hop_lo[p] = 5;
      gen_hop_hi[p] = 5;
      gen_len_lo[p] = 9;
      gen_len_hi[p] = 12;
    end
    gen_mode[1] = GEN_SINGLE;
    gen_mode[2] = GEN_SINGLE;
    gen_every[2] = 2;
    gen_mode[3] = GEN_ALTHOP;
    gen_hop_hi[3] = 6;
    gen_mode[4] = GEN_PAIR;
    gen_len_lo[4] = 0;
    gen_len_hi[4] = 4;
    gen_mode[5] = GEN_TWOHOP;
    gen_hop_hi[5] = 6;
    gen_len_lo[5] = 0;
    gen_len_hi[5] = 4;
    gen_mode[6] = GEN_SINGLE;
    gen_idle_pct[6] = 30;
    gen_mode[7] = GEN_PAIR;
    gen_mode[0] = GEN_TWOHOP;
    gen_hop_lo[0] = 5;
    gen_hop_hi[0] = 6;
    gen_pdf_avoid[0] = 16'h0200;
    wait_cycles(100);

    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      longint cleared;
      from = cycle;
      reg_write(part_addr(p, 'h018), 32'h0000_0001);
      reg_read(part_addr(p, 'h01C), data);
      cleared = longint'(data) + tb_offset;
      if (cleared < from || cleared > cycle)
        fail($sformatf("u_part%0d: CLEAR_TIME %0d outside the access", p, data));
      model[p].clear_counters(cleared);
    end
    wait_cycles(100);
    stop_traffic();
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      $display("u_part%0d: HopID 5 counts %0d packets after the clear", p, model[p].counter(5, cycle).packets);
    sweep(8'hFF, 0, 5, 7);
    check_partitions();

    // A clear with no traffic leaves zero
    reg_write(part_addr(1, 'h018), 32'h0000_0001);
    model[1].clear_counters(cycle);
    sweep(8'h02, 0, 5, 6);
  endtask

  // --------------------------------------------------------------------------
  // Counter readout under traffic and back-pressure
  // --------------------------------------------------------------------------

  task automatic test_readout();
    longint stopped;

    power_on();
    gen_mode[0] = GEN_SINGLE;
    gen_len_lo[0] = 12;
    gen_len_hi[0] = 12;
    gen_mode[1] = GEN_TWOHOP;
    gen_hop_lo[1] = 1;
    gen_hop_hi[1] = 2;
    gen_len_lo[1] = 4;
    gen_len_hi[1] = 4;
    /*verilator unroll_disable*/
    for (int p = 2; p < PARTS; p++) begin
      gen_mode[p] = (p % 2 == 0) ? GEN_SINGLE : GEN_ALTHOP;
      gen_len_lo[p] = 8;
      gen_len_hi[p] = 12;
      gen_hop_lo[p] = p;
      gen_hop_hi[p] = 40 + p;
      gen_every[p] = 1 + p % 3;
    end
    wait_cycles(100);

    // Readouts that meet single-event beats on every partition
    sweep_start(8'hFD, 0, 0, 47);
    sweep_finish(-1, 8000);
    /*verilator unroll_disable*/
    for (int p = 2; p < PARTS; p++)
      gen_mode[p] = GEN_PAIR;

    // Full readout at one header per beat
    sweep(8'h01, 0, 0, 15);
    /*verilator unroll_disable*/
    for (int k = 0; k < cap_words.size(); k += 2) begin
      if (cap_words[k][63:32] != 16 * cap_words[k][31:0])
        fail($sformatf("HopID %0d: %0d bytes for %0d packets", k / 2, cap_words[k][63:32], cap_words[k][31:0]));
      if (cap_words[k][31:0] == 0)
        fail($sformatf("HopID %0d read no packet", k / 2));
    end

    // Two HopIDs in every beat: the readout waits for the traffic to pause
    sweep_start(8'h02, 0, 0, 3);
    wait_cycles(500);
    if (cap_words.size() != 0)
      fail($sformatf("%0d words read while every beat brought two events", cap_words.size()));
    gen_mode[1] = GEN_OFF;
    stopped = cycle + GEN_LEAD + 1;
    sweep_finish(stopped + 12);
    $display("readout of u_part1 waited until cycle %0d, traffic stopped at %0d",
             (cap_word_cycles.size() > 0) ? cap_word_cycles[0] : -1, stopped);

    // Back-pressure on the capture port, and a second start that is ignored
    stop_traffic();
    cap_ready_mode = 2;
    sweep_start(8'hFF, 0, 0, 7);
    wait_cycles(40);
    reg_check(16'h018C);
    reg_write(16'h0188, 32'h0000_0001);
    cap_ready_mode = 3;
    sweep_finish();
    cap_ready_mode = 0;
    wait_cycles(20);
    if (cap_words.size() != 128)
      fail($sformatf("%0d words after a start during a sweep", cap_words.size()));
    reg_check(16'h018C);

    // A first index above the last gives no word
    reg_write(16'h0184, 32'h0000_0205);
    cap_words.delete();
    reg_write(16'h0188, 32'h0000_0001);
    wait_cycles(60);
    if (cap_words.size() != 0)
      fail($sformatf("%0d words from a sweep whose first index is above its last", cap_words.size()));
    check_partitions();
  endtask

  // --------------------------------------------------------------------------
  // Histograms
  // --------------------------------------------------------------------------

  function automatic void put_rule_beat(int p, longint at, int pdf0, int pdf1);
    bit [31:0] words [4];
    bit [3:0]  enables [4];
    words[0] = make_header((pdf0 < 0) ? 0 : pdf0, 30, 0);
    words[1] = payload_word($urandom);
    words[2] = make_header((pdf1 < 0) ? 0 : pdf1, 31, 0);
    words[3] = payload_word($urandom);
    enables = '{(pdf0 < 0) ? 4'h0 : 4'hF, (pdf0 < 0) ? 4'h0 : 4'hF,
                (pdf1 < 0) ? 4'h0 : 4'hF, (pdf1 < 0) ? 4'h0 : 4'hF};
    put_bonded(p, at, 0, words, enables);
  endfunction

  // Four completions of histogram 0 into bins 6 and up, rules set up first
  task automatic fill_histogram(int p, int spread);
    longint at;
    reg_write(part_addr(p, 'h100), 32'h0000_0F11);
    reg_write(part_addr(p, 'h110), 32'h0000_0F21);
    reg_write(part_addr(p, 'h080), 32'h0000_0101);
    at = cycle + 10;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      put_rule_beat(p, at, 1, -1);
      put_rule_beat(p, at + 6 + 5 * i + spread, 2, -1);
      at += 8 + 5 * i + spread;
    end
    wait_until(at + 20);
  endtask

  task automatic test_histogram();
    int     intervals [10] = '{7, 40, 100, 5, 5, 6, 63, 64, 9, 5};
    int     spans [8] = '{5, 9, 30, 6, 12, 5, 21, 8};
    bit [31:0] configs [8] = '{32'h0101, 32'h1101, 32'h0201, 32'h0111, 32'h2101, 32'h0121, 32'h0301, 32'h0031};
    int     pdfs [6] = '{-1, 1, 2, 3, 4, 5};
    int     gaps [11] = '{1, 1, 2, 3, 4, 5, 6, 8, 12, 30, 70};
    int     pairs [6][2] = '{'{1, 2}, '{1, 3}, '{2, 2}, '{3, 2}, '{1, 4}, '{4, 1}};
    longint at;
    longint last;

    power_on();
    /*verilator unroll_disable*/
    for (int p = 0; p < 3; p++) begin
      reg_write(part_addr(p, 'h100), 32'h0000_0F11);
      reg_write(part_addr(p, 'h110), 32'h0000_0F21);
    end
    reg_write(part_addr(1, 'h120), 32'h0000_0F31);
    /*verilator unroll_disable*/
    for (int h = 0; h < 4; h++)
      reg_write(part_addr(0, 'h080 + 4 * h), 32'h0000_0101);
    reg_write(part_addr(0, 'h090), 32'h0000_2101);
    reg_write(part_addr(1, 'h080), 32'h0000_0201);
    reg_write(part_addr(1, 'h084), 32'h0000_0211);
    reg_write(part_addr(1, 'h088), 32'h0000_1201);
    reg_write(part_addr(1, 'h08C), 32'h0000_2211);
    reg_write(part_addr(2, 'h080), 32'h0000_0101);

    // Four histograms of SRAM 0 on one pair of rules: start, stop and start, stop
    at = cycle + 20;
    put_rule_beat(0, at, 1, -1);
    put_rule_beat(0, at + 1, 2, 1);
    put_rule_beat(0, at + 3, 2, -1);
    put_rule_beat(0, at + 6, 1, 2);
    at += 10;
    /*verilator unroll_disable*/
    foreach (intervals[i]) begin
      put_rule_beat(0, at, 1, -1);
      put_rule_beat(0, at + intervals[i], 2, -1);
      at += intervals[i] + 2;
    end
    last = at;

    // Shared stop rule on four histograms
    at = cycle + 20;
    /*verilator unroll_disable*/
    foreach (spans[i]) begin
      put_rule_beat(1, at, 1, -1);
      put_rule_beat(1, at + 3, 2, -1);
      put_rule_beat(1, at + 3 + spans[i], 3, -1);
      at += spans[i] + 8;
    end
    if (at > last)
      last = at;
    wait_until(last + 30);

    // A timebase load disarms an armed timer
    at = cycle + 10;
    put_rule_beat(2, at, 1, -1);
    wait_until(at + 20);
    reg_write(16'h0100, 32'h0000_4000);
    reg_write(16'h0108, 32'h0000_0001);
    at = cycle + 10;
    put_rule_beat(2, at, 2, -1);
    put_rule_beat(2, at + 5, 1, -1);
    put_rule_beat(2, at + 17, 2, -1);
    wait_until(at + 40);

    sweep(8'h07, 1, 0, 159);

    // Histogram clear
    reg_write(part_addr(0, 'h018), 32'h0000_0002);
    sweep(8'h01, 1, 0, 31);

    // Every histogram of every partition, each configuration on a different
    // histogram index in each partition, under random rule traffic
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      reg_write(part_addr(p, 'h018), 32'h0000_0002);
      /*verilator unroll_disable*/
      for (int r = 0; r < 4; r++)
        reg_write(part_addr(p, 'h100 + 16 * r), 32'h0000_0F01 | ((r + 1) << 4));
      /*verilator unroll_disable*/
      for (int h = 0; h < 8; h++)
        reg_write(part_addr(p, 'h080 + 4 * h), configs[(h + p) % 8]);
    end
    at = cycle + 20;
    last = at;
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      longint next;
      next = at + p;
      /*verilator unroll_disable*/
      for (int i = 0; i < 120; i++) begin
        put_rule_beat(p, next, pdfs[pick(0, 5)], pdfs[pick(0, 5)]);
        next += gaps[pick(0, 10)];
      end
      if (next > last)
        last = next;
    end
    wait_until(last + 30);

    // A completion into a low bin soon after one into a high bin, for every
    // start and stop pair of the configurations
    at = cycle + 20;
    /*verilator unroll_disable*/
    for (int k = 1; k <= 4; k++)
      foreach (pairs[i]) begin
        /*verilator unroll_disable*/
        for (int p = 0; p < PARTS; p++) begin
          put_rule_beat(p, at + p, pairs[i][0], -1);
          put_rule_beat(p, at + 28 + p, pairs[i][1], pairs[i][0]);
          put_rule_beat(p, at + 28 + k + p, pairs[i][1], -1);
        end
        at += 48;
      end
    wait_until(at + 30);

    // Rules with a payload term, decided in the beat after their header
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      for (int r = 0; r < 4; r++) begin
        reg_write(part_addr(p, 'h108 + 16 * r), 32'h0000_BEEF);
        reg_write(part_addr(p, 'h10C + 16 * r), 32'h0000_FFFF);
      end
    at = cycle + 20;
    last = at;
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      bit [31:0] words [4];
      bit [3:0]  enables [4];
      longint    next;
      next = at + p;
      /*verilator unroll_disable*/
      for (int i = 0; i < 60; i++) begin
        int pdf0;
        int pdf1;
        pdf0 = pdfs[pick(0, 5)];
        pdf1 = pdfs[pick(1, 5)];
        words[0] = make_header((pdf0 < 0) ? 0 : pdf0, 30, 0);
        words[1] = payload_word(32'h1234_BEEF);
        words[2] = $urandom;
        words[3] = make_header(pdf1, 31, 0);
        enables = '{(pdf0 < 0) ? 4'h0 : 4'hF, (pdf0 < 0) ? 4'h0 : 4'hF, 4'h0, 4'hF};
        put_bonded(p, next, 0, words, enables);
        words[0] = payload_word(32'h5678_BEEF);
        enables = '{4'hF, 4'h0, 4'h0, 4'h0};
        put_bonded(p, next + 1, 0, words, enables);
        next += 2 + gaps[pick(0, 10)];
      end
      if (next > last)
        last = next;
    end
    wait_until(last + 30);
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      for (int r = 0; r < 4; r++)
        reg_write(part_addr(p, 'h10C + 16 * r), 32'h0000_0000);

    // Over 512 completions into bins 5 and 6 of the histograms in SRAM 1, from
    // rule 0 every five cycles and rule 2 every six
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      for (int h = 4; h < 8; h++)
        reg_write(part_addr(p, 'h080 + 4 * h), (h % 2 == 0) ? 32'h0000_0001 : 32'h0000_0221);
    at = cycle + 20;
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      for (int c = 0; c < 3140; c++) begin
        if (c % 5 == 0 || c % 6 == 0)
          put_rule_beat(p, at + c, (c % 5 == 0) ? 1 : -1, (c % 6 == 0) ? 3 : -1);
      end
    wait_until(at + 3170);
    sweep_start(8'hFF, 1, 128, 255);
    sweep_finish(-1, 20000);
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      for (int h = 4; h < 8; h++)
        reg_write(part_addr(p, 'h080 + 4 * h), configs[(h + p) % 8]);

    // Timers armed across a carry into timebase bit 47 see every stamp bit change
    reg_write(16'h0100, 32'hFFFF_FC00);
    reg_write(16'h0104, 32'h0000_7FFF);
    reg_write(16'h0108, 32'h0000_0001);
    at = cycle + 40;
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      put_rule_beat(p, at + p, 1, 4);
      put_rule_beat(p, at + 1300 + p, 2, 3);
    end
    wait_until(at + 1340);
    sweep_start(8'hFF, 1, 0, 255);
    sweep_finish(-1, 20000);

    // A core reset in mid-readout empties every histogram
    sweep_start(8'h01, 1, 0, 255);
    wait_cycles(80);
    core_reset_assert();
    wait_cycles(30);
    core_reset_release();
    wait_core_ready();
    sweep_start(8'hFF, 1, 0, 255);
    sweep_finish(-1, 20000);

    // Fresh completions of histogram 0 read whole after that reset
    reg_write(part_addr(0, 'h100), 32'h0000_0F11);
    reg_write(part_addr(0, 'h110), 32'h0000_0F21);
    reg_write(part_addr(0, 'h080), 32'h0000_0101);
    at = cycle + 10;
    /*verilator unroll_disable*/
    foreach (spans[i]) begin
      put_rule_beat(0, at, 1, -1);
      put_rule_beat(0, at + spans[i], 2, -1);
      at += spans[i] + 2;
    end
    wait_until(at + 20);
    sweep(8'h01, 1, 0, 15);
  endtask

  // Resets of one cycle, from the pin in test mode, while u_part0 reads
  // histogram 0 from SRAM 0, one at each phase of its five-cycle schedule.
  // Test mode is held for a while after each reset, because leaving it at
  // once would hand the reset to the synchroniser and make it longer.
  task automatic test_reset_pulse();
    power_on();
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 5; phase++) begin
      int seen;
      fill_histogram(0, phase);
      sweep_start(8'h01, 1, 0, 31);
      wait_cycles(40);
      wait_cycles(int'((phase + 5 - (cycle - reset_end) % 5) % 5));
      test_mode = 1;
      core_reset_assert();
      core_reset_release();
      wait_cycles(2);
      seen = cap_words.size();
      wait_cycles(40);
      test_mode = 0;
      if (cap_words.size() != seen)
        fail($sformatf("%0d capture words after a reset of one cycle in mid-readout", cap_words.size() - seen));
      wait_core_ready();
    end
    fill_histogram(0, 5);
    sweep(8'h01, 1, 0, 31);
  endtask

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  task automatic test_registers();
    bit [15:0] unmapped [10] = '{16'h000C, 16'h00FC, 16'h0114, 16'h01FC, 16'h0200, 16'h0FFC,
                                 16'h3000, 16'hFFFC, 16'h1038, 16'h2FFC};
    bit [15:0] misaligned [14] = '{16'h0001, 16'h0009, 16'h000A, 16'h000B, 16'h0102, 16'h0107, 16'h0121,
                                   16'h0181, 16'h1025, 16'h1042, 16'h1103, 16'h1909, 16'h2C41, 16'h2D0A};

    power_on();

    // Global registers
    reg_check(16'h0008);
    reg_write(16'h0008, 32'hDEAD_BEEF);
    reg_check(16'h0008);
    reg_write(16'h0008, 32'h1234_5678, 4'b0101);
    reg_check(16'h0008);
    reg_check(16'h0004);

    // Unmapped addresses read 0 and ignore writes
    /*verilator unroll_disable*/
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end

    // Core registers of the top
    reg_write(16'h0100, 32'h89AB_CDEF);
    reg_write(16'h0104, 32'hFFFF_FFFF, 4'b0001);
    reg_check(16'h0100);
    reg_check(16'h0104);
    reg_write(16'h0120, 32'h0000_0081);
    reg_write(16'h0134, 32'h0000_0042);
    reg_write(16'h013C, 32'h0000_00FF, 4'b0010);
    reg_check(16'h0120);
    reg_check(16'h0134);
    reg_check(16'h013C);
    reg_write(16'h0180, 32'h0000_01A5);
    reg_write(16'h0184, 32'h0000_2010, 4'b0010);
    reg_check(16'h0180);
    reg_check(16'h0184);
    reg_check(16'h018C);

    // Each partition decodes its own base
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      reg_write(part_addr(p, 'h108), 32'h0101_0101 * (p + 1));
    /*verilator unroll_disable*/
    for (int p = PARTS - 1; p >= 0; p--)
      reg_check(part_addr(p, 'h108));

    // Partition registers
    reg_write(part_addr(3, 'h024), 32'hFFFF_FFFF);
    reg_write(part_addr(3, 'h040), 32'hFFFF_D0F6);
    reg_write(part_addr(3, 'h044), 32'h1234_5678);
    reg_write(part_addr(3, 'h048), 32'h9876_5432);
    reg_write(part_addr(3, 'h04C), 32'hF0F0_1234);
    reg_write(part_addr(3, 'h050), 32'hFFFF_FFFF);
    reg_write(part_addr(3, 'h054), 32'h5555_AAAA);
    reg_write(part_addr(3, 'h058), 32'hAAAA_5555, 4'b1001);
    reg_write(part_addr(3, 'h094), 32'hFFFF_FFFF);
    reg_write(part_addr(3, 'h170), 32'hFFFF_FFFF);
    reg_write(part_addr(3, 'h174), 32'h0000_3344);
    reg_write(part_addr(3, 'h17C), 32'h0F0F_0F0F, 4'b0110);
    reg_write(part_addr(3, 'h180), 32'hFFFF_FFFF);
    /*verilator unroll_disable*/
    foreach (model[p])
      if (p == 3) begin
        int offsets [15] = '{'h000, 'h004, 'h008, 'h00C, 'h010, 'h014, 'h040, 'h044, 'h048, 'h04C,
                             'h050, 'h054, 'h058, 'h094, 'h170};
        /*verilator unroll_disable*/
        foreach (offsets[i])
          reg_check(part_addr(3, offsets[i]));
      end
    reg_check(part_addr(3, 'h024));
    reg_check(part_addr(3, 'h174));
    reg_check(part_addr(3, 'h17C));
    reg_check(part_addr(3, 'h180));
    reg_check(part_addr(3, 'h1FC));

    // Every writable field of every partition, with byte strobes
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      exercise_part_registers(p);

    // Top registers with complementary byte strobes
    begin
      bit [15:0] top [12] = '{16'h0008, 16'h0100, 16'h0104, 16'h0120, 16'h0124, 16'h0128, 16'h012C,
                              16'h0130, 16'h0134, 16'h0138, 16'h013C, 16'h0180};
      bit [3:0]  strobes [12];
      /*verilator unroll_disable*/
      foreach (top[i]) begin
        strobes[i] = 4'(pick(1, 14));
        reg_write(top[i], $urandom, strobes[i]);
      end
      /*verilator unroll_disable*/
      foreach (top[i])
        reg_write(top[i], $urandom, ~strobes[i]);
      reg_write(16'h0184, $urandom, 4'b0001);
      reg_write(16'h0184, $urandom, 4'b1110);
      /*verilator unroll_disable*/
      foreach (top[i])
        reg_check(top[i]);
      reg_check(16'h0184);
    end

    // Byte addresses off a word boundary are unmapped
    /*verilator unroll_disable*/
    foreach (misaligned[i]) begin
      reg_write(misaligned[i], 32'hFFFF_FFFF);
      reg_check(misaligned[i]);
      reg_check(misaligned[i] & 16'hFFFC);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      reg_check(part_addr(p, 'h108));
  endtask

  // --------------------------------------------------------------------------
  // Three headers in a beat after an HEC error
  // --------------------------------------------------------------------------

  // Full words from 'at' on, four to a bonded beat at skew 0, the last beat
  // padded with gaps
  function automatic int put_words(int p, longint at, bit [31:0] stream [$]);
    bit [31:0] words [4];
    bit [3:0]  enables [4];
    int        beats;
    beats = (stream.size() + 3) / 4;
    /*verilator unroll_disable*/
    for (int b = 0; b < beats; b++) begin
      /*verilator unroll_disable*/
      for (int w = 0; w < 4; w++) begin
        words[w] = (4 * b + w < stream.size()) ? stream[4 * b + w] : $urandom;
        enables[w] = (4 * b + w < stream.size()) ? 4'hF : 4'h0;
      end
      put_bonded(p, at + b, 0, words, enables);
    end
    return beats;
  endfunction

  // Beat n holds HopIDs 30 and 31, beat n + 1 an HEC error on HopID 40, then
  // 41 and 42, and 44 and 45 follow once 42's payload has passed
  function automatic void put_three_headers(int p, longint at, int length);
    bit [31:0] stream [$];
    stream = '{make_header(1, 30, 4), payload_word($urandom), make_header(1, 31, 4), payload_word($urandom),
               32'h0204_0281, make_header(1, 41, 0), payload_word($urandom), make_header(1, 42, length)};
    /*verilator unroll_disable*/
    for (int w = 0; w < payload_words(length); w++)
      stream.push_back(payload_word($urandom));
    stream.push_back(make_header(1, 44, 4));
    stream.push_back(payload_word($urandom));
    stream.push_back(make_header(1, 45, 4));
    stream.push_back(payload_word($urandom));
    void'(put_words(p, at, stream));
  endfunction

  task automatic clear_counts(int p);
    bit [31:0] data;
    reg_write(part_addr(p, 'h018), 32'h0000_0001);
    reg_read(part_addr(p, 'h01C), data);
    model[p].clear_counters(longint'(data) + tb_offset);
  endtask

  // HopIDs 30 to 45 of u_part0 after 'passes' runs of the example since the
  // last clear, 'lengths' being the sum of HopID 42's lengths
  task automatic check_three_counts(int passes, int lengths, int injected, int hec_total);
    bit [31:0] data;
    sweep(8'h01, 0, 30, 45);
    /*verilator unroll_disable*/
    for (int hop = 30; hop <= 45; hop++) begin
      bit [63:0] counts;
      bit [63:0] others;
      counts = 0;
      others = 0;
      case (hop)
        30, 31, 44, 45: counts = {32'(8 * passes), 32'(passes)};
        41:             counts = {32'(4 * passes), 32'(passes)};
        42: begin
          counts = {32'(4 * passes + lengths), 32'(passes)};
          others = {32'(injected), 32'd0};
        end
        40:             others = {32'd0, 32'(passes)};
        default: ;
      endcase
      if (cap_words.size() < 2 * (hop - 29))
        break;
      if (cap_words[2 * (hop - 30)] !== counts)
        fail($sformatf("HopID %0d reads {bytes, packets} = {%0d, %0d}, expected {%0d, %0d}", hop,
                       cap_words[2 * (hop - 30)][63:32], cap_words[2 * (hop - 30)][31:0], counts[63:32], counts[31:0]));
      if (cap_words[2 * (hop - 30) + 1] !== others)
        fail($sformatf("HopID %0d reads {injected, HEC errors} = {%0d, %0d}, expected {%0d, %0d}", hop,
                       cap_words[2 * (hop - 30) + 1][63:32], cap_words[2 * (hop - 30) + 1][31:0],
                       others[63:32], others[31:0]));
    end
    reg_read(part_addr(0, 'h00C), data);
    if (data !== 32'(hec_total))
      fail($sformatf("HEC_ERRORS reads %0d, expected %0d", data, hec_total));
    reg_check(part_addr(0, 'h000));
  endtask

  task automatic check_egress_word(int p, int word, bit [31:0] value);
    bit [31:0] seen;
    seen = lane_tx_data[128 * p + 32 * word +: 32];
    if (lane_tx_valid[2 * p + word / 2] !== 1'b1 || seen !== value)
      fail($sformatf("u_part%0d egress word %0d is %h (valid %b), expected %h", p, word, seen,
                     lane_tx_valid[2 * p + word / 2], value));
  endtask

  task automatic test_three_headers();
    bit [31:0] words [4];
    bit [3:0]  enables [4];
    bit [31:0] data;
    bit [31:0] high;
    bit [31:0] old_time;
    bit [31:0] stream [$];
    int        hec_total;
    int        lengths [3] = '{5, 30, 64};
    int        lost [4] = '{74, 77, 78, 81};
    int        next_slot;
    int        next_error;
    longint    at;

    power_on();
    learn_timebase(0, 9);
    reg_write(part_addr(0, 'h024), 32'h0000_0000);
    hec_total = 0;

    // Counts
    clear_counts(0);
    at = cycle + 20;
    put_three_headers(0, at, 4);
    wait_until(at + 14);
    check_egress_word(0, 3, 32'h4004_02A1);
    wait_until(at + 40);
    hec_total++;
    check_three_counts(1, 4, 0, hec_total);

    // Injector: flip bits of the header of HopID 42, in slot 1 behind the HEC error
    reg_write(part_addr(0, 'h100), 32'h03FA_A001);
    reg_write(part_addr(0, 'h104), 32'h0000_FF00);
    reg_write(part_addr(0, 'h04C), 32'h0000_F000);
    reg_write(part_addr(0, 'h040), 32'h0000_0003);
    clear_counts(0);
    at = cycle + 20;
    put_three_headers(0, at, 4);
    wait_until(at + 14);
    check_egress_word(0, 3, 32'h4004_F2A1);
    wait_until(at + 15);
    check_egress_word(0, 3, 32'h2704_02D1);
    wait_until(at + 40);
    hec_total++;
    check_three_counts(1, 4, 1, hec_total);
    reg_read(part_addr(0, 'h014), data);
    if (data !== 32'd1)
      fail($sformatf("INJ_FIRED reads %0d after the injection pass, expected 1", data));

    // Trigger on rule 0, delivered to u_part1, whose injector arms on trig_in.
    // trig_out in cycle n + 9 sets u_part1's trig_in register in n + 13, so its
    // header decided in n + 13 does not fire and the one decided in n + 14 does.
    reg_write(part_addr(0, 'h040), 32'h0000_0000);
    reg_write(part_addr(0, 'h024), 32'h0000_0001);
    reg_write(16'h0120, 32'h0000_0002);
    reg_write(part_addr(1, 'h100), 32'h0000_0F21);
    reg_write(part_addr(1, 'h04C), 32'h0000_0F00);
    reg_write(part_addr(1, 'h040), 32'h0000_2003);
    reg_read(part_addr(0, 'h028), old_time);
    clear_counts(0);
    at = cycle + 20;
    put_three_headers(0, at, 4);
    words = '{make_header(2, 50, 0), payload_word($urandom), $urandom, $urandom};
    enables = '{4'hF, 4'hF, 4'h0, 4'h0};
    put_bonded(1, at + 6, 0, words, enables);
    words[0] = make_header(2, 51, 0);
    put_bonded(1, at + 7, 0, words, enables);
    wait_until(at + 40);
    hec_total++;
    reg_read(part_addr(0, 'h028), data);
    reg_read(part_addr(0, 'h02C), high);
    if (data !== tb_low(at + 9) || high[15:0] !== tb_high(at + 9) || data === old_time)
      fail($sformatf("TRIG_OUT_TIME %h_%h (was %h), expected %h_%h from trig_out in cycle n + 9",
                     high[15:0], data, old_time, tb_high(at + 9), tb_low(at + 9)));
    reg_read(part_addr(1, 'h030), data);
    if (data !== tb_low(at + 13))
      fail($sformatf("u_part1 TRIG_IN_TIME_LO %h, expected %h", data, tb_low(at + 13)));
    reg_read(part_addr(1, 'h014), data);
    if (data !== 32'd1)
      fail($sformatf("u_part1 INJ_FIRED reads %0d, expected 1", data));
    check_three_counts(1, 4, 0, hec_total);
    sweep(8'h02, 0, 50, 51);
    if (cap_words.size() == 4 && (cap_words[1] !== 64'd0 || cap_words[3] !== {32'd1, 32'd0}))
      fail($sformatf("u_part1 HopIDs 50 and 51 read injected %0d and %0d, expected 0 and 1",
                     cap_words[1][63:32], cap_words[3][63:32]));

    // Histogram 0 from rule 0 on HopID 42 to rule 1 on HopID 44, one beat apart
    reg_write(part_addr(0, 'h024), 32'h0000_0000);
    reg_write(part_addr(0, 'h110), 32'h03FA_C001);
    reg_write(part_addr(0, 'h114), 32'h0000_FF00);
    reg_write(part_addr(0, 'h080), 32'h0000_0101);
    clear_counts(0);
    at = cycle + 20;
    put_three_headers(0, at, 4);
    wait_until(at + 40);
    hec_total++;
    check_three_counts(1, 4, 0, hec_total);
    sweep(8'h01, 1, 0, 31);
    if (cap_words.size() > 0 && cap_words[0] !== {32'd1, 32'd0})
      fail($sformatf("histogram 0 bins 1 and 0 read %0d and %0d, expected 1 and 0", cap_words[0][63:32], cap_words[0][31:0]));

    // Longer third packets, every configuration on
    reg_write(part_addr(0, 'h040), 32'h0000_0003);
    reg_write(part_addr(0, 'h024), 32'h0000_0001);
    clear_counts(0);
    /*verilator unroll_disable*/
    foreach (lengths[i]) begin
      at = cycle + 20;
      put_three_headers(0, at, lengths[i]);
      wait_until(at + 40);
      hec_total++;
    end
    check_three_counts(3, 99, 3, hec_total);
    sweep(8'h01, 1, 0, 31);

    // Beats of three events back to back: A is an HEC error, a length-0 header,
    // its payload and an HEC error; B is a header, its payload, an HEC error
    // and a header found by the hunt; C is that header's payload, an HEC
    // error, a length-0 header and its payload. A beat of two packets leads,
    // so that the first A is in track. Then come A, B, C four times and a last
    // A, and the first B has one HopID in both slots. The queue holds four
    // from the seventh A, B or C on, so the HEC errors of HopIDs 74, 77, 78
    // and 81 find it full and are not counted.
    clear_counts(0);
    stream = '{make_header(1, 20, 0), payload_word($urandom), make_header(1, 21, 0), payload_word($urandom)};
    next_slot = 1;
    next_error = 64;
    /*verilator unroll_disable*/
    for (int period = 0; period < 5; period++) begin
      stream.push_back(make_header(1, next_error, 4) ^ 32'hA500_0000);
      stream.push_back(make_header(1, next_slot, 0));
      stream.push_back(payload_word($urandom));
      stream.push_back(make_header(1, next_error + 1, 4) ^ 32'hA500_0000);
      next_slot++;
      next_error += 2;
      if (period == 4)
        break;
      stream.push_back(make_header(1, next_slot, 0));
      stream.push_back(payload_word($urandom));
      stream.push_back(make_header(1, next_error, 4) ^ 32'hA500_0000);
      stream.push_back(make_header(1, (period == 0) ? next_slot : next_slot + 1, 4));
      stream.push_back(payload_word($urandom));
      stream.push_back(make_header(1, next_error + 1, 4) ^ 32'hA500_0000);
      stream.push_back(make_header(1, next_slot + 2, 0));
      stream.push_back(payload_word($urandom));
      next_slot += 3;
      next_error += 2;
    end
    at = cycle + 20;
    void'(put_words(0, at, stream));
    wait_until(at + 60);
    hec_total += 18;
    reg_read(part_addr(0, 'h00C), data);
    if (data !== 32'(hec_total))
      fail($sformatf("HEC_ERRORS reads %0d after the queue overflow, expected %0d", data, hec_total));
    sweep_start(8'h01, 0, 0, 127);
    sweep_finish(-1, 4000);
    /*verilator unroll_disable*/
    for (int hop = 64; hop < 82; hop++) begin
      bit [31:0] expected;
      expected = (hop inside {lost}) ? 0 : 1;
      if (cap_words.size() == 256 && cap_words[2 * hop + 1] !== {32'd0, expected})
        fail($sformatf("HopID %0d reads %0d HEC errors, expected %0d", hop, cap_words[2 * hop + 1][31:0], expected));
    end
    if (cap_words.size() == 256 && cap_words[4] !== {32'd12, 32'd2})
      fail($sformatf("HopID 2, in both slots of one beat, reads {%0d, %0d}, expected {12, 2}",
                     cap_words[4][63:32], cap_words[4][31:0]));
    $display("u_part0: %0d HEC-error events waited, %0d were lost", model[0].hec_waited, model[0].hec_lost);

    // Random streams with lone HEC errors on every partition. Packets of up
    // to 4 bytes on even partitions keep the queue full, so their readout
    // would wait for the end of the traffic. The odd partitions carry longer
    // packets, and they are read in mid-traffic. Counters are cleared in
    // mid-traffic on a full queue and on a draining one.
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      gen_defaults(p);
      gen_mode[p] = GEN_STREAM;
      gen_hop_hi[p] = 31;
      gen_len_hi[p] = (p % 2 == 0) ? 4 : 16;
      gen_lone_hec_pct[p] = (p % 2 == 0) ? 20 + 5 * p : 15;
      gen_hec_pct[p] = 5;
      gen_skew[p] = p % 3 - 1;
      gen_gap_pct[p] = (p == 6) ? 10 : 0;
      gen_idle_pct[p] = (p == 7) ? 10 : 0;
    end
    wait_cycles(200);
    sweep_start(8'hAA, 0, 0, 3);
    sweep_finish(-1, 3000);
    clear_counts(2);
    clear_counts(5);
    wait_cycles(200);
    stop_traffic(60);
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++)
      $display("u_part%0d: %0d HEC-error events waited, %0d were lost", p, model[p].hec_waited, model[p].hec_lost);
    check_partitions();
    sweep_start(8'hFF, 0, 0, 31);
    sweep_finish(-1, 6000);
  endtask

  task automatic run_one(string name);
    case (name)
      "workload":       test_workload();
      "reset":          test_reset();
      "apb_core_reset": test_apb_core_reset();
      "deskew":         test_deskew();
      "delineate":      test_delineate();
      "inject":         test_inject();
      "lookahead":      test_lookahead();
      "trigger":        test_trigger();
      "clear":          test_clear();
      "readout":        test_readout();
      "histogram":      test_histogram();
      "registers":      test_registers();
      "reset_pulse":    test_reset_pulse();
      "three_headers":  test_three_headers();
      default:          fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run may name several tests, separated by commas, each from its own power-on
  task automatic run_test(string names);
    int from;
    from = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        run_one(names.substr(from, i - 1));
        from = i + 1;
      end
    $display("checked %0d egress beats, %0d register reads, %0d capture words", checked_beats, checked_reads, checked_words);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    /*verilator unroll_disable*/
    for (int p = 0; p < PARTS; p++) begin
      model[p] = new(p);
      gen_defaults(p);
      last_trig_in[p] = -1;
      /*verilator unroll_disable*/
      for (int l = 0; l < 2; l++)
        for (int i = 0; i < RING; i++)
          ring_cycle[p][l][i] = -1;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (make_header(1, 5, 8) != 32'h2208_0051 || make_header(2, 3, 1) != 32'h6501_0032)
      fail("HEC of the reference model disagrees with the specification's examples");
    run_test(test_name);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%s: %0d mismatches", test_name, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cycle >= limit);
    $error("watchdog: %s still running after %0d core cycles", test_name, cycle);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
