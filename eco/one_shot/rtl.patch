diff -ru a/rtl/tm_injector.sv b/rtl/tm_injector.sv
--- a/rtl/tm_injector.sv
+++ b/rtl/tm_injector.sv
@@ -14,6 +14,9 @@
   input  logic [1:0]                        inj_mode,
   input  logic                              inj_target,
   input  logic                              inj_armed,
+  input  logic                              inj_one_shot,
+  input  logic                              inj_ctrl_write,
+  output logic                              inj_shot,
   input  logic [15:0]                       inj_count_limit,
   input  logic                              inj_count_clear,
   input  logic [15:0]                       inj_threshold,
@@ -151,6 +154,9 @@
   logic [15:0] lfsr_first;
   logic [1:0]  eligible;
   logic [1:0]  fire;
+  logic        shot;
+  logic        slot0_hit;
+  logic        slot1_blocked;
 
   function automatic logic [15:0] lfsr_step(input logic [15:0] state);
     return {1'b0, state[15:1]} ^ (state[0] ? LFSR_TAPS : 16'h0000);
@@ -158,7 +164,19 @@
 
   always_comb begin
     count_limit = (inj_count_limit == 16'd0) ? 16'd1 : inj_count_limit;
-    eligible    = inj_match & {2{inj_enable && inj_armed && now_valid}};
+
+    // A one-shot that both slots would fire goes to slot 0. Slot 1's block
+    // comes from slot 0's match and mode terms rather than from fire[0],
+    // which ends the count chain.
+    case (inj_mode)
+      FIRE_COUNT: slot0_hit = (count + 16'd1 == count_limit);
+      FIRE_LFSR:  slot0_hit = (lfsr_state < inj_threshold);
+      default:    slot0_hit = 1'b1;
+    endcase
+    slot1_blocked = inj_one_shot && inj_match[0] && slot0_hit;
+
+    eligible    = inj_match & {2{inj_enable && inj_armed && now_valid && !shot}};
+    eligible[1] = eligible[1] && !slot1_blocked;
     fire        = 2'd0;
     count_next  = count;
     lfsr_first  = lfsr_state;
@@ -209,6 +227,19 @@
     end
   end
 
+  // One-shot state, cleared by a write to INJ_CTRL, the write winning
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      shot <= 1'b0;
+    end else if (inj_ctrl_write) begin
+      shot <= 1'b0;
+    end else if (inj_one_shot && fire != 2'd0) begin
+      shot <= 1'b1;
+    end
+  end
+
+  assign inj_shot = shot;
+
   // ==========================================================================
   // Edit masks
   // ==========================================================================
diff -ru a/rtl/tm_part.sv b/rtl/tm_part.sv
--- a/rtl/tm_part.sv
+++ b/rtl/tm_part.sv
@@ -215,6 +215,9 @@
   logic [3:0]                       inj_rule;
   logic                             inj_target;
   logic                             inj_armed;
+  logic                             inj_one_shot;
+  logic                             inj_ctrl_write;
+  logic                             inj_shot;
   logic [15:0]                      inj_count_limit;
   logic                             inj_count_clear;
   logic [15:0]                      inj_threshold;
@@ -277,6 +280,9 @@
     .inj_rule          (inj_rule),
     .inj_target        (inj_target),
     .inj_armed         (inj_armed),
+    .inj_one_shot      (inj_one_shot),
+    .inj_ctrl_write    (inj_ctrl_write),
+    .inj_shot          (inj_shot),
     .inj_count_limit   (inj_count_limit),
     .inj_count_clear   (inj_count_clear),
     .inj_threshold     (inj_threshold),
@@ -359,6 +365,9 @@
     .inj_mode           (inj_mode),
     .inj_target         (inj_target),
     .inj_armed          (inj_armed),
+    .inj_one_shot       (inj_one_shot),
+    .inj_ctrl_write     (inj_ctrl_write),
+    .inj_shot           (inj_shot),
     .inj_count_limit    (inj_count_limit),
     .inj_count_clear    (inj_count_clear),
     .inj_threshold      (inj_threshold),
diff -ru a/rtl/tm_part_regs.sv b/rtl/tm_part_regs.sv
--- a/rtl/tm_part_regs.sv
+++ b/rtl/tm_part_regs.sv
@@ -52,6 +52,9 @@
   output logic [3:0]                        inj_rule,
   output logic                              inj_target,
   output logic                              inj_armed,
+  output logic                              inj_one_shot,
+  output logic                              inj_ctrl_write,
+  input  logic                              inj_shot,
   output logic [15:0]                       inj_count_limit,
   output logic                              inj_count_clear,
   output logic [15:0]                       inj_threshold,
@@ -134,8 +137,8 @@
   logic [31:0] inj_ctrl_word;
   logic [31:0] inj_lfsr_word;
 
-  assign inj_ctrl_word = {16'd0, 1'b0, inj_armed, inj_arm_on_trigger, inj_target, inj_rule,
-                          2'd0, inj_mode, inj_action, inj_enable};
+  assign inj_ctrl_word = {16'd0, inj_one_shot, inj_armed && !inj_shot, inj_arm_on_trigger, inj_target,
+                          inj_rule, 2'd0, inj_mode, inj_action, inj_enable};
   assign inj_lfsr_word = {inj_threshold, lfsr_state};
 
   function automatic logic [31:0] rule_word(
@@ -163,6 +166,7 @@
 
   // Injector count clear and LFSR load act with the write itself
   assign inj_count_clear = write && (addr == ADDR_INJ_CTRL || addr == ADDR_INJ_COUNT);
+  assign inj_ctrl_write  = write && addr == ADDR_INJ_CTRL;
   assign inj_lfsr_load   = write && (addr == ADDR_INJ_LFSR) && (strb[1:0] != 2'd0);
   assign inj_lfsr_value  = {strb[1] ? wdata[15:8] : lfsr_state[15:8],
                             strb[0] ? wdata[7:0] : lfsr_state[7:0]};
@@ -176,6 +180,7 @@
       inj_rule           <= 4'd0;
       inj_target         <= 1'b0;
       inj_arm_on_trigger <= 1'b0;
+      inj_one_shot       <= 1'b0;
       inj_count_limit    <= 16'd0;
       inj_threshold      <= 16'd0;
       inj_flip_mask      <= 32'd0;
@@ -211,6 +216,7 @@
         inj_rule           <= value[11:8];
         inj_target         <= value[12];
         inj_arm_on_trigger <= value[13];
+        inj_one_shot       <= value[15];
       end
 
       if (addr == ADDR_INJ_COUNT) begin
