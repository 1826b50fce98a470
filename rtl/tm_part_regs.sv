// ============================================================================
// tm_part_regs.sv : partition registers and cross-trigger
// ============================================================================

module tm_part_regs
  import tm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [TIME_BITS-1:0]              tb_time,

  // Register port
  input  logic                              cfg_req_valid,
  input  logic                              cfg_req_write,
  input  logic [CFG_ADDR_BITS-1:0]          cfg_req_addr,
  input  logic [31:0]                       cfg_req_wdata,
  input  logic [3:0]                        cfg_req_strb,
  output logic                              cfg_rsp_valid,
  output logic [31:0]                       cfg_rsp_rdata,

  // Cross-trigger
  input  logic                              trig_in,
  output logic                              trig_out,
  input  logic [2:0]                        match_valid,
  input  logic [2:0][NUM_RULES-1:0]         match_rules,

  // Status events
  input  logic                              locked,
  input  logic [2:0]                        locked_skew,
  input  logic                              deskew_error,
  input  logic [2:0]                        framing_count,
  input  logic [1:0]                        hec_count,
  input  logic [1:0]                        late_count,
  input  logic [1:0]                        fired_count,
  input  logic [15:0]                       lfsr_state,

  // Rules
  output logic [NUM_RULES-1:0]              rule_enable,
  output logic [NUM_RULES-1:0][3:0]         rule_pdf_value,
  output logic [NUM_RULES-1:0][3:0]         rule_pdf_mask,
  output logic [NUM_RULES-1:0][6:0]         rule_hop_value,
  output logic [NUM_RULES-1:0][6:0]         rule_hop_mask,
  output logic [NUM_RULES-1:0][7:0]         rule_min_length,
  output logic [NUM_RULES-1:0][7:0]         rule_max_length,
  output logic [NUM_RULES-1:0][31:0]        rule_pay_value,
  output logic [NUM_RULES-1:0][31:0]        rule_pay_mask,

  // Injector
  output logic                              inj_enable,
  output logic [2:0]                        inj_action,
  output logic [1:0]                        inj_mode,
  output logic [3:0]                        inj_rule,
  output logic                              inj_target,
  output logic                              inj_armed,
  output logic [15:0]                       inj_count_limit,
  output logic                              inj_count_clear,
  output logic [15:0]                       inj_threshold,
  output logic                              inj_lfsr_load,
  output logic [15:0]                       inj_lfsr_value,
  output logic [31:0]                       inj_flip_mask,
  output logic [7:0]                        inj_hec_mask,
  output logic [31:0]                       inj_rewrite_value,
  output logic [31:0]                       inj_rewrite_mask,

  // Histograms and clears
  output logic [NUM_HISTS-1:0]              hist_enable,
  output logic [NUM_HISTS-1:0][3:0]         hist_start_rule,
  output logic [NUM_HISTS-1:0][3:0]         hist_stop_rule,
  output logic [NUM_HISTS-1:0][3:0]         hist_shift,
  output logic                              clear_counters,
  output logic                              clear_hists
);

  // ==========================================================================
  // Word addresses
  // ==========================================================================

  localparam logic [7:0] ADDR_STATUS         = 8'h00;
  localparam logic [7:0] ADDR_DESKEW_ERRORS  = 8'h01;
  localparam logic [7:0] ADDR_FRAMING_ERRORS = 8'h02;
  localparam logic [7:0] ADDR_HEC_ERRORS     = 8'h03;
  localparam logic [7:0] ADDR_LATE_PAYLOAD   = 8'h04;
  localparam logic [7:0] ADDR_INJ_FIRED      = 8'h05;
  localparam logic [7:0] ADDR_CMD            = 8'h06;
  localparam logic [7:0] ADDR_CLEAR_TIME_LO  = 8'h07;
  localparam logic [7:0] ADDR_CLEAR_TIME_HI  = 8'h08;
  localparam logic [7:0] ADDR_TRIG_MASK      = 8'h09;
  localparam logic [7:0] ADDR_TRIG_OUT_LO    = 8'h0A;
  localparam logic [7:0] ADDR_TRIG_OUT_HI    = 8'h0B;
  localparam logic [7:0] ADDR_TRIG_IN_LO     = 8'h0C;
  localparam logic [7:0] ADDR_TRIG_IN_HI     = 8'h0D;
  localparam logic [7:0] ADDR_INJ_CTRL       = 8'h10;
  localparam logic [7:0] ADDR_INJ_COUNT      = 8'h11;
  localparam logic [7:0] ADDR_INJ_LFSR       = 8'h12;
  localparam logic [7:0] ADDR_INJ_FLIP_MASK  = 8'h13;
  localparam logic [7:0] ADDR_INJ_HEC_MASK   = 8'h14;
  localparam logic [7:0] ADDR_INJ_RW_VALUE   = 8'h15;
  localparam logic [7:0] ADDR_INJ_RW_MASK    = 8'h16;
  localparam logic [7:0] ADDR_HIST_CFG       = 8'h20;
  localparam logic [7:0] ADDR_RULE           = 8'h40;

  function automatic logic [31:0] merge(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      value[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return value;
  endfunction

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic        write;
  logic [31:0] wdata;
  logic [3:0]  strb;
  logic [7:0]  addr;

  assign write = cfg_req_valid && cfg_req_write;
  assign wdata = cfg_req_wdata;
  assign strb  = cfg_req_strb;
  assign addr  = cfg_req_addr;

  logic [NUM_RULES-1:0] trig_mask;
  logic                 inj_arm_on_trigger;
  logic                 armed_flag;
  logic                 trig_in_reg;
  logic [2:0]           sticky;

  logic [31:0] inj_ctrl_word;
  logic [31:0] inj_lfsr_word;

  assign inj_ctrl_word = {16'd0, 1'b0, inj_armed, inj_arm_on_trigger, inj_target, inj_rule,
                          2'd0, inj_mode, inj_action, inj_enable};
  assign inj_lfsr_word = {inj_threshold, lfsr_state};

  function automatic logic [31:0] rule_word(
    input int          r,
    input int          k,
    input logic [NUM_RULES-1:0]      enable,
    input logic [NUM_RULES-1:0][3:0] pdf_value,
    input logic [NUM_RULES-1:0][3:0] pdf_mask,
    input logic [NUM_RULES-1:0][6:0] hop_value,
    input logic [NUM_RULES-1:0][6:0] hop_mask,
    input logic [NUM_RULES-1:0][7:0] min_length,
    input logic [NUM_RULES-1:0][7:0] max_length,
    input logic [NUM_RULES-1:0][31:0] pay_value,
    input logic [NUM_RULES-1:0][31:0] pay_mask
  );
    logic [31:0] value;
    case (k)
      0:       value = {6'd0, hop_mask[r], hop_value[r], pdf_mask[r], pdf_value[r], 3'd0, enable[r]};
      1:       value = {16'd0, max_length[r], min_length[r]};
      2:       value = pay_value[r];
      default: value = pay_mask[r];
    endcase
    return value;
  endfunction

  // Injector count clear and LFSR load act with the write itself
  assign inj_count_clear = write && (addr == ADDR_INJ_CTRL || addr == ADDR_INJ_COUNT);
  assign inj_lfsr_load   = write && (addr == ADDR_INJ_LFSR) && (strb[1:0] != 2'd0);
  assign inj_lfsr_value  = {strb[1] ? wdata[15:8] : lfsr_state[15:8],
                            strb[0] ? wdata[7:0] : lfsr_state[7:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_mask          <= '0;
      inj_enable         <= 1'b0;
      inj_action         <= 3'd0;
      inj_mode           <= 2'd0;
      inj_rule           <= 4'd0;
      inj_target         <= 1'b0;
      inj_arm_on_trigger <= 1'b0;
      inj_count_limit    <= 16'd0;
      inj_threshold      <= 16'd0;
      inj_flip_mask      <= 32'd0;
      inj_hec_mask       <= 8'd0;
      inj_rewrite_value  <= 32'd0;
      inj_rewrite_mask   <= 32'd0;
      hist_enable        <= '0;
      hist_start_rule    <= '0;
      hist_stop_rule     <= '0;
      hist_shift         <= '0;
      rule_enable        <= '0;
      rule_pdf_value     <= '0;
      rule_pdf_mask      <= '0;
      rule_hop_value     <= '0;
      rule_hop_mask      <= '0;
      rule_min_length    <= '0;
      rule_max_length    <= '0;
      rule_pay_value     <= '0;
      rule_pay_mask      <= '0;
    end else if (write) begin
      logic [31:0] value;

      if (addr == ADDR_TRIG_MASK) begin
        value     = merge(32'(trig_mask), wdata, strb);
        trig_mask <= value[NUM_RULES-1:0];
      end

      if (addr == ADDR_INJ_CTRL) begin
        value              = merge(inj_ctrl_word, wdata, strb);
        inj_enable         <= value[0];
        inj_action         <= value[3:1];
        inj_mode           <= value[5:4];
        inj_rule           <= value[11:8];
        inj_target         <= value[12];
        inj_arm_on_trigger <= value[13];
      end

      if (addr == ADDR_INJ_COUNT) begin
        value           = merge({16'd0, inj_count_limit}, wdata, strb);
        inj_count_limit <= value[15:0];
      end

      if (addr == ADDR_INJ_LFSR) begin
        value         = merge(inj_lfsr_word, wdata, strb);
        inj_threshold <= value[31:16];
      end

      if (addr == ADDR_INJ_FLIP_MASK) begin
        inj_flip_mask <= merge(inj_flip_mask, wdata, strb);
      end

      if (addr == ADDR_INJ_HEC_MASK) begin
        value        = merge({24'd0, inj_hec_mask}, wdata, strb);
        inj_hec_mask <= value[7:0];
      end

      if (addr == ADDR_INJ_RW_VALUE) begin
        inj_rewrite_value <= merge(inj_rewrite_value, wdata, strb);
      end

      if (addr == ADDR_INJ_RW_MASK) begin
        inj_rewrite_mask <= merge(inj_rewrite_mask, wdata, strb);
      end

      for (int h = 0; h < NUM_HISTS; h++) begin
        if (addr == ADDR_HIST_CFG + 8'(h)) begin
          value              = merge({16'd0, hist_shift[h], hist_stop_rule[h], hist_start_rule[h],
                                      3'd0, hist_enable[h]}, wdata, strb);
          hist_enable[h]     <= value[0];
          hist_start_rule[h] <= value[7:4];
          hist_stop_rule[h]  <= value[11:8];
          hist_shift[h]      <= value[15:12];
        end
      end

      for (int r = 0; r < NUM_RULES; r++) begin
        if (addr == ADDR_RULE + 8'(4 * r)) begin
          value             = merge(rule_word(r, 0, rule_enable, rule_pdf_value, rule_pdf_mask,
                                              rule_hop_value, rule_hop_mask, rule_min_length,
                                              rule_max_length, rule_pay_value, rule_pay_mask),
                                    wdata, strb);
          rule_enable[r]    <= value[0];
          rule_pdf_value[r] <= value[7:4];
          rule_pdf_mask[r]  <= value[11:8];
          rule_hop_value[r] <= value[18:12];
          rule_hop_mask[r]  <= value[25:19];
        end
        if (addr == ADDR_RULE + 8'(4 * r + 1)) begin
          value              = merge({16'd0, rule_max_length[r], rule_min_length[r]}, wdata, strb);
          rule_min_length[r] <= value[7:0];
          rule_max_length[r] <= value[15:8];
        end
        if (addr == ADDR_RULE + 8'(4 * r + 2)) begin
          rule_pay_value[r] <= merge(rule_pay_value[r], wdata, strb);
        end
        if (addr == ADDR_RULE + 8'(4 * r + 3)) begin
          rule_pay_mask[r] <= merge(rule_pay_mask[r], wdata, strb);
        end
      end
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic [TIME_BITS-1:0] clear_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_counters <= 1'b0;
      clear_hists    <= 1'b0;
      clear_time     <= '0;
    end else begin
      clear_counters <= write && addr == ADDR_CMD && strb[0] && wdata[0];
      clear_hists    <= write && addr == ADDR_CMD && strb[0] && wdata[1];
      if (clear_counters) begin
        clear_time <= tb_time;
      end
    end
  end

  // ==========================================================================
  // Cross-trigger and arming
  // ==========================================================================

  logic [TIME_BITS-1:0] trig_out_time;
  logic [TIME_BITS-1:0] trig_in_time;
  logic                 trig_hit;

  always_comb begin
    trig_hit = 1'b0;
    for (int i = 0; i < 3; i++) begin
      trig_hit = trig_hit | (match_valid[i] && |(match_rules[i] & trig_mask));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_out      <= 1'b0;
      trig_in_reg   <= 1'b0;
      armed_flag    <= 1'b0;
      trig_out_time <= '0;
      trig_in_time  <= '0;
    end else begin
      trig_out    <= trig_hit;
      trig_in_reg <= trig_in;
      if (write && addr == ADDR_INJ_CTRL) begin
        armed_flag <= 1'b0;
      end else if (trig_in_reg) begin
        armed_flag <= 1'b1;
      end
      if (trig_out) begin
        trig_out_time <= tb_time;
      end
      if (trig_in_reg) begin
        trig_in_time <= tb_time;
      end
    end
  end

  assign inj_armed = !inj_arm_on_trigger || armed_flag;

  // ==========================================================================
  // Status and error counters
  // ==========================================================================

  logic [4:0][2:0]  increment;
  logic [4:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky    <= 3'd0;
      increment <= '0;
      counter   <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (write && addr == ADDR_STATUS && strb[0] && wdata[b]) begin
          sticky[b] <= 1'b0;
        end
      end
      // A set in the cycle of the write wins over its clear
      if (deskew_error) begin
        sticky[0] <= 1'b1;
      end
      if (framing_count != 3'd0) begin
        sticky[1] <= 1'b1;
      end
      if (hec_count != 2'd0) begin
        sticky[2] <= 1'b1;
      end

      increment[0] <= {2'd0, deskew_error};
      increment[1] <= framing_count;
      increment[2] <= {1'b0, hec_count};
      increment[3] <= {1'b0, late_count};
      increment[4] <= {1'b0, fired_count};
      for (int c = 0; c < 5; c++) begin
        counter[c] <= counter[c] + {29'd0, increment[c]};
      end
    end
  end

  // ==========================================================================
  // Read response
  // ==========================================================================

  logic       read_pending;
  logic       response_pending;
  logic [7:0] read_addr;
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (read_addr)
      ADDR_STATUS:         read_data = {25'd0, locked_skew, locked, sticky};
      ADDR_DESKEW_ERRORS:  read_data = counter[0];
      ADDR_FRAMING_ERRORS: read_data = counter[1];
      ADDR_HEC_ERRORS:     read_data = counter[2];
      ADDR_LATE_PAYLOAD:   read_data = counter[3];
      ADDR_INJ_FIRED:      read_data = counter[4];
      ADDR_CLEAR_TIME_LO:  read_data = clear_time[31:0];
      ADDR_CLEAR_TIME_HI:  read_data = {16'd0, clear_time[47:32]};
      ADDR_TRIG_MASK:      read_data = 32'(trig_mask);
      ADDR_TRIG_OUT_LO:    read_data = trig_out_time[31:0];
      ADDR_TRIG_OUT_HI:    read_data = {16'd0, trig_out_time[47:32]};
      ADDR_TRIG_IN_LO:     read_data = trig_in_time[31:0];
      ADDR_TRIG_IN_HI:     read_data = {16'd0, trig_in_time[47:32]};
      ADDR_INJ_CTRL:       read_data = inj_ctrl_word;
      ADDR_INJ_COUNT:      read_data = {16'd0, inj_count_limit};
      ADDR_INJ_LFSR:       read_data = inj_lfsr_word;
      ADDR_INJ_FLIP_MASK:  read_data = inj_flip_mask;
      ADDR_INJ_HEC_MASK:   read_data = {24'd0, inj_hec_mask};
      ADDR_INJ_RW_VALUE:   read_data = inj_rewrite_value;
      ADDR_INJ_RW_MASK:    read_data = inj_rewrite_mask;
      default: begin
      end
    endcase

    for (int h = 0; h < NUM_HISTS; h++) begin
      if (read_addr == ADDR_HIST_CFG + 8'(h)) begin
        read_data = {16'd0, hist_shift[h], hist_stop_rule[h], hist_start_rule[h], 3'd0, hist_enable[h]};
      end
    end

    for (int r = 0; r < NUM_RULES; r++) begin
      for (int k = 0; k < 4; k++) begin
        if (read_addr == ADDR_RULE + 8'(4 * r + k)) begin
          read_data = rule_word(r, k, rule_enable, rule_pdf_value, rule_pdf_mask, rule_hop_value,
                                rule_hop_mask, rule_min_length, rule_max_length, rule_pay_value,
                                rule_pay_mask);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending     <= 1'b0;
      response_pending <= 1'b0;
      cfg_rsp_valid    <= 1'b0;
    end else begin
      read_pending     <= cfg_req_valid && !cfg_req_write;
      response_pending <= cfg_req_valid;
      cfg_rsp_valid    <= response_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_addr     <= cfg_req_addr;
    cfg_rsp_rdata <= read_pending ? read_data : 32'd0;
  end

endmodule
