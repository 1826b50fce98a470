diff -ru a/tb/lairg_tm_tb.sv b/tb/lairg_tm_tb.sv
--- a/tb/lairg_tm_tb.sv
+++ b/tb/lairg_tm_tb.sv
@@ -108,6 +108,7 @@
 
   string     test_name;
   int        errors = 0;
+  int        error_limit = 40;
   longint    cycle = 0;
   event      cycle_done;
 
@@ -181,7 +182,7 @@
   function automatic void fail(string message);
     errors++;
     $display("ERROR cycle %0d: %s", cycle, message);
-    if (errors >= 40) begin
+    if (errors >= error_limit) begin
       $display("BENCH FAIL (%0d errors)", errors);
       $error("%s: too many mismatches", test_name);
       $finish;
@@ -2657,11 +2658,623 @@
       reg_check(part_addr(p, 'h108));
   endtask
 
+  // --------------------------------------------------------------------------
+  // One-shot injection
+  // --------------------------------------------------------------------------
+
+  localparam int QUIET_HOP = 127;
+
+  int fired_total [PARTS];
+  int fired_seen [PARTS];
+
+  function automatic bit [127:0] hop_bit(int hop);
+    return 128'(1) << hop;
+  endfunction
+
+  function automatic bit [127:0] hop_span(int first, int last);
+    bit [127:0] hops;
+    hops = 0;
+    /*verilator unroll_disable*/
+    for (int h = first; h <= last; h++)
+      hops[h] = 1;
+    return hops;
+  endfunction
+
+  // Beat of two packets of length 0 with headers in words 0 and 2. Every first
+  // payload word ends in 0xBEEF, which the payload rule of u_part7 takes.
+  function automatic void put_headers(int p, longint at, int pdf0, int hop0, int pdf1, int hop1);
+    bit [31:0] words [4];
+    bit [3:0]  enables [4];
+    words[0] = make_header(pdf0, hop0, 0);
+    words[1] = payload_word({16'($urandom), 16'hBEEF});
+    words[2] = make_header(pdf1, hop1, 0);
+    words[3] = payload_word({16'($urandom), 16'hBEEF});
+    enables = '{4'hF, 4'hF, 4'hF, 4'hF};
+    put_bonded(p, at, 0, words, enables);
+  endfunction
+
+  // Consecutive beats of matching headers (PDF 5) of HopIDs from 'hop' on, in
+  // both slots, or in slot 0 with a quiet header (PDF 2) in slot 1
+  function automatic void put_matches(int p, longint at, int beats, int hop, bit both = 0);
+    /*verilator unroll_disable*/
+    for (int k = 0; k < beats; k++)
+      if (both)
+        put_headers(p, at + k, 5, hop + 2 * k, 5, hop + 2 * k + 1);
+      else
+        put_headers(p, at + k, 5, hop + k, 2, QUIET_HOP);
+  endfunction
+
+  function automatic void put_quiet(int p, longint at, int beats);
+    /*verilator unroll_disable*/
+    for (int k = 0; k < beats; k++)
+      put_headers(p, at + k, 2, QUIET_HOP, 2, QUIET_HOP);
+  endfunction
+
+  function automatic bit [15:0] lfsr_after(bit [15:0] state, int steps);
+    /*verilator unroll_disable*/
+    for (int k = 0; k < steps; k++)
+      state = lfsr_step(state);
+    return state;
+  endfunction
+
+  // A state under which match 'first' is the first to fire, and the match
+  // after it would fire again if the injector were still armed
+  function automatic bit [15:0] lfsr_seed(bit [15:0] threshold, int first);
+    bit [15:0] seed;
+    bit [15:0] state;
+    bit        found;
+    found = 0;
+    while (!found) begin
+      seed = 16'($urandom);
+      state = seed;
+      found = (seed != 0);
+      /*verilator unroll_disable*/
+      for (int k = 1; k <= first + 1; k++) begin
+        if ((state < threshold) != (k >= first))
+          found = 0;
+        state = lfsr_step(state);
+      end
+    end
+    return seed;
+  endfunction
+
+  // INJ_FIRED, and the injected counts of HopIDs first to last against the
+  // HopIDs that fired in this step, on the design and in the reference model.
+  // The counts come from the last sweep, in which p was partition 'rank'.
+  task automatic expect_shots(int p, string name, int first, int last, bit [127:0] fired, int rank);
+    bit [31:0] data;
+    fired_total[p] += $countones(fired);
+    reg_read(part_addr(p, 'h014), data);
+    if (data - 32'(fired_seen[p]) != 32'($countones(fired)))
+      fail($sformatf("%s, u_part%0d: INJ_FIRED rose by %0d, expected %0d", name, p, data - 32'(fired_seen[p]),
+                     $countones(fired)));
+    fired_seen[p] = int'(data);
+    if (model[p].inj_fired != 32'(fired_total[p]))
+      fail($sformatf("%s, u_part%0d: the reference model fired %0d, expected %0d", name, p, model[p].inj_fired,
+                     fired_total[p]));
+    /*verilator unroll_disable*/
+    for (int hop = first; hop <= last; hop++) begin
+      int index;
+      index = 2 * (rank * (last - first + 1) + hop - first) + 1;
+      if (index < cap_words.size() && cap_words[index][63:32] != 32'(fired[hop]))
+        fail($sformatf("%s, u_part%0d: HopID %0d injected %0d, expected %0d", name, p, hop,
+                       cap_words[index][63:32], fired[hop]));
+      if (model[p].counter(hop, cycle).injected != 32'(fired[hop]))
+        fail($sformatf("%s, u_part%0d: the reference model injected %0d on HopID %0d, expected %0d", name, p,
+                       model[p].counter(hop, cycle).injected, hop, fired[hop]));
+    end
+    $display("%s, u_part%0d: %0d fired", name, p, $countones(fired));
+  endtask
+
+  // INJ_CTRL read back, with the armed bit checked where 'armed' is 0 or 1
+  task automatic expect_control(int p, string name, int armed);
+    bit [31:0] data;
+    bit [31:0] value;
+    bit [31:0] mask;
+    reg_read(part_addr(p, 'h040), data);
+    model[p].read('h10, value, mask);
+    if (data[15] !== value[15])
+      fail($sformatf("%s, u_part%0d: INJ_CTRL[15] reads %b, expected %b", name, p, data[15], value[15]));
+    if (armed >= 0 && data[14] !== armed[0])
+      fail($sformatf("%s, u_part%0d: INJ_CTRL[14] reads %b, expected %b", name, p, data[14], armed[0]));
+    if (armed >= 0 && value[14] != armed[0])
+      fail($sformatf("%s, u_part%0d: the reference model reads INJ_CTRL[14] as %b, expected %b", name, p,
+                     value[14], armed[0]));
+    if (((data ^ value) & mask) != 0 || $isunknown(data & mask))
+      fail($sformatf("%s, u_part%0d: INJ_CTRL reads %h, expected %h (mask %h)", name, p, data, value, mask));
+  endtask
+
+  task automatic expect_lfsr(int p, string name, bit [15:0] seed, int steps);
+    bit [31:0] data;
+    bit [15:0] expected;
+    expected = lfsr_after(seed, steps);
+    reg_read(part_addr(p, 'h048), data);
+    if (data[15:0] !== expected)
+      fail($sformatf("%s, u_part%0d: INJ_LFSR state %h, expected %h after %0d steps", name, p, data[15:0],
+                     expected, steps));
+    if (model[p].lfsr_state != expected)
+      fail($sformatf("%s, u_part%0d: the reference model holds INJ_LFSR state %h, expected %h", name, p,
+                     model[p].lfsr_state, expected));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Writes with a known cfg_req cycle
+  // --------------------------------------------------------------------------
+
+  // The latency from the APB falling edge that sets up a partition write to
+  // its cfg_req depends on where that edge falls in the core period. It is
+  // measured with counter clears at several phases: a clear acts in the cycle
+  // after its cfg_req, and CLEAR_TIME gives that cycle.
+  localparam longint APB_PERIOD_PS = 10000;
+
+  int     request_residue [$];
+  longint request_latency [$];
+
+  function automatic longint now_ps();
+    return longint'($realtime * 1000.0);
+  endfunction
+
+  function automatic longint core_ps();
+    return longint'(core_high_ps + core_low_ps);
+  endfunction
+
+  task automatic measure_request(int p);
+    bit [31:0] data;
+    bit        slverr;
+    bit        aborted;
+    int        waits;
+    longint    start;
+    int        residue;
+
+    // Edges next to a core edge are left out, since their order in a time step is free
+    do begin
+      @(negedge apb_pclk);
+      residue = int'(now_ps() % core_ps());
+    end while (residue < 20 || residue > core_ps() - 20);
+    start = cycle;
+    apb_transfer(1, part_addr(p, 'h018), 32'h1, 4'hF, data, slverr, aborted, 1, waits);
+    if (slverr)
+      fail($sformatf("u_part%0d: counter clear answered PSLVERR", p));
+    reg_read(part_addr(p, 'h01C), data);
+    model[p].clear_counters(longint'(data) + tb_offset);
+    request_residue.push_back(residue);
+    request_latency.push_back(longint'(data) + tb_offset - 1 - start);
+    $display("u_part%0d: clear set up at phase %0d ps had its cfg_req %0d cycles later", p, residue,
+             request_latency[$]);
+  endtask
+
+  // Latency at a phase that lies strictly between two measured phases of equal
+  // latency, else -1. The latency steps once in a core period, so it holds there.
+  function automatic longint latency_at(int residue);
+    int below;
+    int above;
+    below = -1;
+    above = -1;
+    foreach (request_residue[i]) begin
+      if (request_residue[i] < residue && (below < 0 || request_residue[i] > request_residue[below]))
+        below = i;
+      if (request_residue[i] > residue && (above < 0 || request_residue[i] < request_residue[above]))
+        above = i;
+    end
+    if (below < 0 || above < 0 || request_latency[below] != request_latency[above])
+      return -1;
+    return request_latency[below];
+  endfunction
+
+  // The first APB falling edge, two or more ahead, whose latency is known:
+  // edges to wait for, then the cycles of the set-up and of the cfg_req
+  task automatic plan_request(int p, output int edges, output longint start, output longint request);
+    edges = 0;
+    while (edges == 0) begin
+      longint now;
+      @(negedge apb_pclk);
+      now = now_ps();
+      if (cycle != now / core_ps())
+        fail($sformatf("cycle %0d does not match time %0d ps", cycle, now));
+      /*verilator unroll_disable*/
+      for (int k = 2; k <= 40 && edges == 0; k++) begin
+        longint edge_ps;
+        longint latency;
+        edge_ps = now + APB_PERIOD_PS * k;
+        latency = latency_at(int'(edge_ps % core_ps()));
+        if (latency >= 0) begin
+          edges = k;
+          start = edge_ps / core_ps();
+          request = start + latency;
+        end
+      end
+      if (edges == 0)
+        measure_request(p);
+    end
+  endtask
+
+  task automatic timed_write(int p, int edges, longint start, bit [31:0] value);
+    bit [31:0] data;
+    bit        slverr;
+    bit        aborted;
+    int        waits;
+    repeat (edges) @(negedge apb_pclk);
+    if (cycle != start)
+      fail($sformatf("u_part%0d: write set up in cycle %0d, planned for cycle %0d", p, cycle, start));
+    apb_transfer(1, part_addr(p, 'h040), value, 4'hF, data, slverr, aborted, 1, waits);
+    if (slverr)
+      fail($sformatf("u_part%0d: INJ_CTRL write answered PSLVERR", p));
+    model_write(part_addr(p, 'h040), value, 4'hF);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // One-shot test
+  // --------------------------------------------------------------------------
+
+  task automatic test_one_shot();
+    bit [31:0]  control [PARTS];
+    string      name [PARTS];
+    bit [127:0] fired [PARTS];
+    bit [15:0]  seed [PARTS];
+    bit [15:0]  held;
+    longint     at;
+    longint     trigger_at;
+    int         edges;
+    longint     start;
+    longint     request;
+
+    power_on();
+    learn_timebase(7, 9);
+    reg_write(part_addr(7, 'h024), 32'h0000_0000);
+
+    // Rule 0 takes PDF 5 at any length, in u_part7 with a payload word ending in 0xBEEF
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++) begin
+      fired_total[p] = 0;
+      fired_seen[p] = 0;
+      reg_write(part_addr(p, 'h100), 32'h0000_0F51);
+      reg_write(part_addr(p, 'h104), 32'h0000_FF00);
+    end
+    reg_write(part_addr(7, 'h108), 32'h0000_BEEF);
+    reg_write(part_addr(7, 'h10C), 32'h0000_FFFF);
+
+    // Shot in each fire mode, slot 0 matching on consecutive beats
+
+    control = '{32'h8003, 32'h8015, 32'h8027, 32'h8039, 32'h801B, 32'h9023, 32'h0003, 32'h8001};
+    name = '{"shot in match mode, flip header", "shot in count mode N=3, corrupt HEC",
+             "shot in LFSR mode, drop packet", "shot in match mode 3, drop record",
+             "shot in count mode N=0, rewrite record", "shot in LFSR mode, flip payload word",
+             "one-shot off, match mode", "shot on a payload rule, action none"};
+    seed[2] = lfsr_seed(16'h4000, 3);
+    seed[5] = lfsr_seed(16'h3000, 5);
+    reg_write(part_addr(0, 'h04C), 32'h00F0_0F0F);
+    reg_write(part_addr(1, 'h044), 32'h0000_0003);
+    reg_write(part_addr(1, 'h050), 32'h0000_00A5);
+    reg_write(part_addr(2, 'h048), {16'h4000, seed[2]});
+    reg_write(part_addr(4, 'h044), 32'h0000_0000);
+    reg_write(part_addr(4, 'h054), 32'h1234_5678);
+    reg_write(part_addr(4, 'h058), 32'hFF00_FF00);
+    reg_write(part_addr(5, 'h04C), 32'h0000_FFFF);
+    reg_write(part_addr(5, 'h048), {16'h3000, seed[5]});
+    reg_write(part_addr(6, 'h04C), 32'h8000_0001);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++)
+      reg_write(part_addr(p, 'h040), control[p]);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++)
+      expect_control(p, "INJ_CTRL read back before the shot", (p == 6) ? -1 : 1);
+
+    at = cycle + 20;
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++) begin
+      put_quiet(p, at - 2, 2);
+      put_matches(p, at, 10, 0);
+    end
+    wait_until(at + 40);
+    sweep(8'hFF, 0, 0, 9);
+    fired[0] = hop_bit(0);
+    fired[1] = hop_bit(2);
+    fired[2] = hop_bit(2);
+    fired[3] = hop_bit(0);
+    fired[4] = hop_bit(0);
+    fired[5] = hop_bit(4);
+    fired[6] = hop_span(0, 9);
+    fired[7] = hop_bit(0);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++) begin
+      expect_shots(p, name[p], 0, 9, fired[p], p);
+      expect_control(p, name[p], (p == 6) ? -1 : 0);
+    end
+    expect_lfsr(2, name[2], seed[2], 3);
+    expect_lfsr(5, name[5], seed[5], 5);
+
+    // Both slots matching, after re-arming writes
+
+    control = '{32'h8007, 32'h8013, 32'h8025, 32'h8029, 32'h8003, 32'h8015, 32'h0003, 32'h800B};
+    name = '{"both slots, match mode, drop packet", "both slots, count mode N=2, flip header",
+             "both slots, LFSR fires slot 0, corrupt HEC", "both slots, LFSR fires slot 1, drop record",
+             "both slots on one HopID, match mode", "both slots, count mode N=1, corrupt HEC",
+             "both slots, one-shot off", "both slots, payload rule, rewrite record"};
+    seed[2] = lfsr_seed(16'h8000, 1);
+    seed[3] = lfsr_seed(16'h8000, 2);
+    reg_write(part_addr(1, 'h044), 32'h0000_0002);
+    reg_write(part_addr(1, 'h04C), 32'h0000_00FF);
+    reg_write(part_addr(2, 'h048), {16'h8000, seed[2]});
+    reg_write(part_addr(2, 'h050), 32'h0000_003C);
+    reg_write(part_addr(3, 'h048), {16'h8000, seed[3]});
+    reg_write(part_addr(4, 'h04C), 32'h0F00_0000);
+    reg_write(part_addr(5, 'h044), 32'h0000_0001);
+    reg_write(part_addr(5, 'h050), 32'h0000_0081);
+    reg_write(part_addr(7, 'h054), 32'hCAFE_0000);
+    reg_write(part_addr(7, 'h058), 32'hFFFF_0000);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++)
+      reg_write(part_addr(p, 'h040), control[p]);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++)
+      expect_control(p, name[p], (p == 6) ? -1 : 1);
+
+    at = cycle + 20;
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++) begin
+      put_quiet(p, at - 2, 2);
+      if (p == 4) begin
+        /*verilator unroll_disable*/
+        for (int k = 0; k < 6; k++)
+          put_headers(p, at + k, 5, 16 + 2 * k, 5, 16 + 2 * k);
+      end else begin
+        put_matches(p, at, 6, 16, 1);
+      end
+    end
+    wait_until(at + 40);
+    sweep(8'hFF, 0, 16, 27);
+    fired[0] = hop_bit(16);
+    fired[1] = hop_bit(17);
+    fired[2] = hop_bit(16);
+    fired[3] = hop_bit(17);
+    fired[4] = hop_bit(16);
+    fired[5] = hop_bit(16);
+    fired[6] = hop_span(16, 27);
+    fired[7] = hop_bit(16);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++) begin
+      expect_shots(p, name[p], 16, 27, fired[p], p);
+      expect_control(p, name[p], (p == 6) ? -1 : 0);
+    end
+    expect_lfsr(2, name[2], seed[2], 1);
+    expect_lfsr(3, name[3], seed[3], 2);
+
+    // Other writes leave the shot taken
+
+    name = '{"INJ_COUNT write after the shot", "INJ_LFSR write after the shot, count mode",
+             "INJ_LFSR load after the shot", "RULE_CTRL and INJ_FLIP_MASK writes after the shot",
+             "INJ_HEC_MASK write after the shot", "TRIG_MASK write after the shot",
+             "one-shot set by a write", "INJ_REWRITE_VALUE write after the shot"};
+    held = lfsr_after(seed[3], 2);
+    seed[2] = lfsr_seed(16'h8000, 2);
+    reg_write(part_addr(0, 'h044), 32'h0000_0005);
+    reg_write(part_addr(1, 'h048), 32'h8000_1234);
+    reg_write(part_addr(2, 'h048), {16'h8000, seed[2]});
+    reg_write(part_addr(3, 'h100), 32'h0000_0F51);
+    reg_write(part_addr(3, 'h04C), 32'h0000_F000);
+    reg_write(part_addr(4, 'h050), 32'h0000_0011);
+    reg_write(part_addr(5, 'h024), 32'h0000_0000);
+    reg_write(part_addr(6, 'h040), 32'h0000_8003);
+    reg_write(part_addr(7, 'h054), 32'h1357_9BDF);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++)
+      expect_control(p, name[p], (p == 6) ? 1 : 0);
+
+    at = cycle + 20;
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++) begin
+      put_quiet(p, at - 2, 2);
+      put_matches(p, at, 4, 32);
+    end
+    wait_until(at + 40);
+    sweep(8'hFF, 0, 32, 35);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++) begin
+      expect_shots(p, name[p], 32, 35, (p == 6) ? hop_bit(32) : 0, p);
+      expect_control(p, name[p], 0);
+    end
+    expect_lfsr(2, name[2], seed[2], 0);
+    expect_lfsr(3, "LFSR held after the shot", held, 0);
+
+    // Re-arming writes to INJ_CTRL
+
+    name = '{"re-armed by a write of the same value", "re-armed by a write of byte 0 alone",
+             "re-armed by a write of byte 1 alone", "re-armed by a write of another fire mode",
+             "one-shot cleared by a write", "re-armed by a write, count mode N=1",
+             "re-armed by a write, second shot", "re-armed by a write, payload rule"};
+    reg_write(part_addr(0, 'h040), 32'h0000_8007);
+    reg_write(part_addr(1, 'h040), 32'h0000_8013, 4'b0001);
+    reg_write(part_addr(2, 'h040), 32'h0000_8025, 4'b0010);
+    reg_write(part_addr(3, 'h040), 32'h0000_8003);
+    reg_write(part_addr(4, 'h040), 32'h0000_0003);
+    reg_write(part_addr(5, 'h040), 32'h0000_8015);
+    reg_write(part_addr(6, 'h040), 32'h0000_8003);
+    reg_write(part_addr(7, 'h040), 32'h0000_800B);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++)
+      expect_control(p, name[p], (p == 4) ? -1 : 1);
+
+    at = cycle + 20;
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++) begin
+      put_quiet(p, at - 2, 2);
+      put_matches(p, at, 6, 36);
+    end
+    wait_until(at + 40);
+    sweep(8'hFF, 0, 36, 41);
+    fired[0] = hop_bit(36);
+    fired[1] = hop_bit(37);
+    fired[2] = hop_bit(37);
+    fired[3] = hop_bit(36);
+    fired[4] = hop_span(36, 41);
+    fired[5] = hop_bit(36);
+    fired[6] = hop_bit(36);
+    fired[7] = hop_bit(36);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++) begin
+      expect_shots(p, name[p], 36, 41, fired[p], p);
+      expect_control(p, name[p], (p == 4) ? -1 : 0);
+    end
+    expect_lfsr(2, name[2], seed[2], 2);
+
+    // Arm on trigger from u_part7
+
+    control[0:2] = '{32'hA003, 32'hA017, 32'hA025};
+    name[0:2] = '{"arm on trigger, match mode", "arm on trigger, count mode N=2", "arm on trigger, LFSR mode"};
+    seed[2] = lfsr_seed(16'h8000, 2);
+    reg_write(part_addr(7, 'h110), 32'h0000_0F71);
+    reg_write(part_addr(7, 'h024), 32'h0000_0002);
+    reg_write(16'h013C, 32'h0000_0007);
+    reg_write(part_addr(1, 'h044), 32'h0000_0002);
+    reg_write(part_addr(2, 'h048), {16'h8000, seed[2]});
+    /*verilator unroll_disable*/
+    for (int p = 0; p < 3; p++) begin
+      reg_write(part_addr(p, 'h040), control[p]);
+      expect_control(p, name[p], 0);
+    end
+
+    // Matches before the first trig_in, then matches from before the arming cycle on
+    at = cycle + 20;
+    trigger_at = at + 10;
+    send_trigger(7, 7, trigger_at);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < 3; p++) begin
+      put_quiet(p, at - 2, 2);
+      put_matches(p, at, 3, 48);
+      put_quiet(p, trigger_at, 2);
+      put_matches(p, trigger_at + 2, 10, 51);
+    end
+    wait_until(trigger_at + 40);
+    sweep(8'h07, 0, 48, 60);
+    fired[0] = hop_bit(55);
+    fired[1] = hop_bit(56);
+    fired[2] = hop_bit(56);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < 3; p++) begin
+      expect_shots(p, {name[p], ", first trig_in"}, 48, 60, fired[p], p);
+      expect_control(p, {name[p], ", first trig_in"}, 0);
+    end
+
+    // A second trig_in leaves the shot taken
+    trigger_at = cycle + 20;
+    send_trigger(7, 7, trigger_at);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < 3; p++) begin
+      put_quiet(p, trigger_at, 2);
+      put_matches(p, trigger_at + 2, 8, 61);
+    end
+    wait_until(trigger_at + 40);
+    sweep(8'h07, 0, 61, 68);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < 3; p++) begin
+      expect_shots(p, {name[p], ", second trig_in"}, 61, 68, 0, p);
+      expect_control(p, {name[p], ", second trig_in"}, 0);
+    end
+    expect_lfsr(2, {name[2], ", second trig_in"}, seed[2], 2);
+
+    // A write disarms, and the next trig_in arms one more shot
+    seed[2] = lfsr_seed(16'h8000, 1);
+    reg_write(part_addr(2, 'h048), {16'h8000, seed[2]});
+    /*verilator unroll_disable*/
+    for (int p = 0; p < 3; p++) begin
+      reg_write(part_addr(p, 'h040), control[p]);
+      expect_control(p, {name[p], ", written again"}, 0);
+    end
+    at = cycle + 20;
+    trigger_at = at + 10;
+    send_trigger(7, 7, trigger_at);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < 3; p++) begin
+      put_quiet(p, at - 2, 2);
+      put_matches(p, at, 3, 69);
+      put_quiet(p, trigger_at, 2);
+      put_matches(p, trigger_at + 2, 8, 72);
+    end
+    wait_until(trigger_at + 40);
+    sweep(8'h07, 0, 69, 79);
+    fired[0] = hop_bit(76);
+    fired[1] = hop_bit(77);
+    fired[2] = hop_bit(76);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < 3; p++) begin
+      expect_shots(p, {name[p], ", written again"}, 69, 79, fired[p], p);
+      expect_control(p, {name[p], ", written again"}, 0);
+    end
+    expect_lfsr(2, {name[2], ", written again"}, seed[2], 1);
+    reg_write(16'h013C, 32'h0000_0000);
+    reg_write(part_addr(7, 'h024), 32'h0000_0000);
+
+    // INJ_CTRL write in a decision cycle
+
+    name[0:1] = '{"write in the cycle of a fire", "write in a decision cycle after the shot"};
+    /*verilator unroll_disable*/
+    for (int p = 0; p < 2; p++) begin
+      reg_write(part_addr(p, 'h040), 32'h0000_8003);
+      expect_control(p, name[p], 1);
+    end
+
+    // The header decided in the cfg_req cycle takes the shot, and the write
+    // then re-arms for the first match three cycles later
+    request_residue.delete();
+    request_latency.delete();
+    repeat (3) measure_request(0);
+    plan_request(0, edges, start, request);
+    $display("u_part0: INJ_CTRL write set up in cycle %0d, cfg_req in cycle %0d", start, request);
+    model[0].announce_rearm(request);
+    put_quiet(0, request - 9, 2);
+    put_headers(0, request - 7, 5, 80, 2, QUIET_HOP);
+    put_quiet(0, request - 6, 2);
+    put_matches(0, request - 4, 6, 81);
+    timed_write(0, edges, start, 32'h0000_8003);
+    wait_until(request + 40);
+    sweep(8'h01, 0, 80, 86);
+    expect_shots(0, name[0], 80, 86, hop_bit(80) | hop_bit(81), 0);
+    expect_control(0, name[0], 0);
+
+    // A shot taken earlier still holds in the cfg_req cycle
+    request_residue.delete();
+    request_latency.delete();
+    repeat (3) measure_request(1);
+    plan_request(1, edges, start, request);
+    $display("u_part1: INJ_CTRL write set up in cycle %0d, cfg_req in cycle %0d", start, request);
+    model[1].announce_rearm(request);
+    put_quiet(1, request - 14, 2);
+    put_headers(1, request - 12, 5, 88, 2, QUIET_HOP);
+    put_quiet(1, request - 11, 4);
+    put_headers(1, request - 7, 5, 89, 2, QUIET_HOP);
+    put_quiet(1, request - 6, 2);
+    put_matches(1, request - 4, 6, 90);
+    timed_write(1, edges, start, 32'h0000_8003);
+    wait_until(request + 40);
+    sweep(8'h02, 0, 88, 95);
+    expect_shots(1, name[1], 88, 95, hop_bit(88) | hop_bit(90), 0);
+    expect_control(1, name[1], 0);
+
+    // Every partition against the model
+
+    check_partitions();
+    sweep_start(8'hFF, 0, 0, 127);
+    sweep_finish(-1, 20000);
+
+    // Core reset with the one-shot set and the shot taken
+    core_reset_assert();
+    wait_cycles(20);
+    core_reset_release();
+    wait_core_ready();
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PARTS; p++)
+      expect_control(p, "INJ_CTRL after a core reset", -1);
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload":       test_workload();
       "reset":          test_reset();
       "apb_core_reset": test_apb_core_reset();
+      "resets":         begin
+        test_reset();
+        test_apb_core_reset();
+      end
       "deskew":         test_deskew();
       "delineate":      test_delineate();
       "inject":         test_inject();
@@ -2671,6 +3284,7 @@
       "readout":        test_readout();
       "histogram":      test_histogram();
       "registers":      test_registers();
+      "one_shot":       test_one_shot();
       default:          fail($sformatf("unknown test %s", name));
     endcase
     $display("checked %0d egress beats, %0d register reads, %0d capture words", checked_beats, checked_reads, checked_words);
@@ -2692,6 +3306,7 @@
         for (int i = 0; i < RING; i++)
           ring_cycle[p][l][i] = -1;
     end
+    void'($value$plusargs("error_limit=%d", error_limit));
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (make_header(1, 5, 8) != 32'h2208_0051 || make_header(2, 3, 1) != 32'h6501_0032)
diff -ru a/tb/tm_ref_model.sv b/tb/tm_ref_model.sv
--- a/tb/tm_ref_model.sv
+++ b/tb/tm_ref_model.sv
@@ -142,6 +142,11 @@
     longint    trig_in_cycles[$];
     longint    arm_after;
 
+    // One-shot
+    bit        shot_taken;
+    longint    rearm_cycles[$];
+    int        rearms_announced;
+
     // Histograms
     bit [31:0] hist_bins [NUM_HISTS][64];
     bit        timer_armed [NUM_HISTS];
@@ -183,6 +188,9 @@
       lfsr_state = 0;
       trig_in_cycles.delete();
       arm_after = -1;
+      shot_taken = 0;
+      rearm_cycles.delete();
+      rearms_announced = 0;
       foreach (hist_bins[h, b])
         hist_bins[h][b] = 0;
       foreach (timer_armed[h]) begin
@@ -199,7 +207,7 @@
 
     function bit [31:0] write_mask(int addr);
       if (addr == 'h09) return 32'h0000_0FFF;
-      if (addr == 'h10) return 32'h0000_3F3F;
+      if (addr == 'h10) return 32'h0000_BF3F;
       if (addr == 'h11) return 32'h0000_FFFF;
       if (addr >= 'h12 && addr <= 'h16) return (addr == 'h14) ? 32'h0000_00FF : 32'hFFFF_FFFF;
       if (addr >= 'h20 && addr <= 'h27) return 32'h0000_FFF1;
@@ -231,8 +239,18 @@
       regs[addr] = (regs[addr] & ~mask) | (data & mask);
       if (addr == 'h10 || addr == 'h11)
         inj_counter = 0;
-      if (addr == 'h10)
+
+      // A write that the bench announced has its cfg_req cycle queued already
+      if (addr == 'h10) begin
         arm_after = cycle;
+        if (rearms_announced > 0) begin
+          rearms_announced--;
+        end else begin
+          apply_rearms(cycle + 1);
+          shot_taken = 0;
+        end
+      end
+
       // A byte left out by the strobes keeps the running state
       if (addr == 'h12) begin
         if (strb[0])
@@ -265,8 +283,9 @@
           mask = (1 << NUM_RULES) - 1;
         end
         'h10: begin
-          value = regs[addr] | (32'(armed_at(-1)) << 14);
-          mask = regs['h10][13] ? 32'h0000_7F3F : 32'h0000_3F3F;
+          apply_rearms(64'h7FFF_FFFF_FFFF_FFFF);
+          value = regs[addr] | (32'(armed_at(-1) && !shot_held()) << 14);
+          mask = (regs['h10][13] || regs['h10][15]) ? 32'h0000_FF3F : 32'h0000_BF3F;
         end
         'h12: value = {regs['h12][31:16], lfsr_state};
         'h06, 'h07, 'h08, 'h0A, 'h0B, 'h0C, 'h0D: mask = 0;
@@ -338,6 +357,26 @@
       trig_in_cycles.push_back(cycle);
     endfunction
 
+    // Shot taken and not yet cleared by a write to INJ_CTRL
+    function bit shot_held();
+      return regs['h10][15] && shot_taken;
+    endfunction
+
+    // Writes to INJ_CTRL whose cfg_req came before the decision cycle clear the
+    // shot, a fire in the cfg_req cycle included
+    function void apply_rearms(longint decided);
+      while (rearm_cycles.size() > 0 && rearm_cycles[0] < decided) begin
+        void'(rearm_cycles.pop_front());
+        shot_taken = 0;
+      end
+    endfunction
+
+    // INJ_CTRL write whose cfg_req cycle the bench knows before the traffic around it
+    function void announce_rearm(longint request_cycle);
+      rearm_cycles.push_back(request_cycle);
+      rearms_announced++;
+    endfunction
+
     // ------------------------------------------------------------------------
     // Egress expectation
     // ------------------------------------------------------------------------
@@ -645,7 +684,8 @@
     function void injector_decide();
       bit fire;
       bit [15:0] target;
-      if (!inj_enabled() || !armed_at(cur.beat_cycle + 7))
+      apply_rearms(cur.beat_cycle + 7);
+      if (!inj_enabled() || !armed_at(cur.beat_cycle + 7) || shot_held())
         return;
       fire = 0;
       case (regs['h10][5:4])
@@ -667,6 +707,8 @@
       endcase
       if (!fire)
         return;
+      if (regs['h10][15])
+        shot_taken = 1;
       inj_fired++;
       cur.fired = 1;
       events[cur.event_index].injected++;
