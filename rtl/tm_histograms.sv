// ============================================================================
// tm_histograms.sv : eight latency histograms and their SRAMs
// ============================================================================

module tm_histograms import tm_pkg::*; (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,
  input  logic                              clear,
  input  logic [TIME_BITS-1:0]              stamp,
  input  logic [2:0]                        mt_valid,
  input  logic [2:0][NUM_RULES-1:0]         mt_rules,
  input  logic [NUM_HISTS-1:0]              hist_enable,
  input  logic [NUM_HISTS-1:0][3:0]         hist_start_rule,
  input  logic [NUM_HISTS-1:0][3:0]         hist_stop_rule,
  input  logic [NUM_HISTS-1:0][3:0]         hist_shift,
  output logic                              rdo_slot,
  input  logic                              rdo_take,
  input  logic [RDO_INDEX_BITS-1:0]         rdo_index,
  output logic                              rdo_done,
  output logic [63:0]                       rdo_word
);

  logic [2:0]                        match_valid;
  logic [2:0][NUM_RULES-1:0]         match_rules;
  logic [TIME_BITS-1:0]              stamp_next;
  logic [TIME_BITS-1:0]              stamp_expected;
  logic                              step;
  logic [2:0]                        slot;
  logic [NUM_HISTS-1:0]              drain;
  logic [NUM_HISTS-1:0]              pending_valid;
  logic [NUM_HISTS-1:0][5:0]         pending_bin;
  logic [NUM_HISTS-1:0][4:0][31:0]   count;
  logic [1:0][63:0]                  sram_word;
  logic                              rdo_e0;
  logic                              rdo_e1;
  logic                              rdo_e2;

  // ==========================================================================
  // Matches and timebase step
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      match_valid <= '0;
    else
      match_valid <= mt_valid;
  end

  always_ff @(posedge clk) begin
    match_rules <= mt_rules;
  end

  assign stamp_next = stamp + TIME_BITS'(1);

  // The step flag lines up with the registered matches of the same stamp
  always_ff @(posedge clk) begin
    stamp_expected <= stamp_next;
    step           <= (stamp != stamp_expected);
  end

  // ==========================================================================
  // Timers
  // ==========================================================================

  for (genvar hist = 0; hist < NUM_HISTS; hist++) begin : g_hist
    assign drain[hist] = (slot == 3'(hist % 4));

    tm_hist_timer u_timer (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (test_enable),
      .clear         (clear),
      .enable        (hist_enable[hist]),
      .start_rule    (hist_start_rule[hist]),
      .stop_rule     (hist_stop_rule[hist]),
      .shift         (hist_shift[hist]),
      .mt_valid      (match_valid),
      .mt_rules      (match_rules),
      .step          (step),
      .drain         (drain[hist]),
      .pending_valid (pending_valid[hist]),
      .pending_bin   (pending_bin[hist]),
      .count         (count[hist])
    );
  end

  // ==========================================================================
  // Five-cycle schedule
  // ==========================================================================

  // Slots 0 to 3 drain one pending bin per SRAM, slot 4 serves the readout
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot <= 3'd0;
    else if (slot == 3'd4)
      slot <= 3'd0;
    else
      slot <= slot + 3'd1;
  end

  assign rdo_slot = (slot == 3'd4);

  // ==========================================================================
  // SRAM pipelines
  // ==========================================================================

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                 event_valid;
    logic [6:0]           event_addr;
    logic [1:0][0:0]      event_inc;
    logic [1:0]           drain_index;
    logic                 read_enable;
    logic [6:0]           read_addr;
    logic [63:0]          read_data;
    logic                 write_enable;
    logic [6:0]           write_addr;
    logic [63:0]          write_data;

    assign drain_index = slot[1:0];

    // Pending bins taken before a clear are dropped with it
    always_comb begin
      if (rdo_slot) begin
        event_valid = rdo_take && (rdo_index[7] == 1'(bank));
        event_addr  = rdo_index[6:0];
        event_inc   = '0;
      end else begin
        event_valid = pending_valid[bank*4 + drain_index] && !clear;
        event_addr  = {drain_index, pending_bin[bank*4 + drain_index][5:1]};
        event_inc   = {pending_bin[bank*4 + drain_index][0], !pending_bin[bank*4 + drain_index][0]};
      end
    end

    tm_rmw_pipe #(
      .LANES         (2),
      .INC_BITS      (1),
      .DROP_ON_CLEAR (1'b1)
    ) u_pipe (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (clear),
      .event_valid  (event_valid),
      .event_addr   (event_addr),
      .event_inc    (event_inc),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data)
    );

    assign sram_word[bank] = write_data;
  end

  tm_sram_128x64 u_sram0 (
    .clk          (clk),
    .read_enable  (g_bank[0].read_enable),
    .read_addr    (g_bank[0].read_addr),
    .read_data    (g_bank[0].read_data),
    .write_enable (g_bank[0].write_enable),
    .write_addr   (g_bank[0].write_addr),
    .write_data   (g_bank[0].write_data)
  );

  tm_sram_128x64 u_sram1 (
    .clk          (clk),
    .read_enable  (g_bank[1].read_enable),
    .read_addr    (g_bank[1].read_addr),
    .read_data    (g_bank[1].read_data),
    .write_enable (g_bank[1].write_enable),
    .write_addr   (g_bank[1].write_addr),
    .write_data   (g_bank[1].write_data)
  );

  // ==========================================================================
  // Readout word
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdo_e0 <= 1'b0;
      rdo_e1 <= 1'b0;
      rdo_e2 <= 1'b0;
    end else begin
      rdo_e0 <= rdo_take;
      rdo_e1 <= rdo_e0;
      rdo_e2 <= rdo_e1;
    end
  end

  assign rdo_done = rdo_e2;

  // Bins 0 to 4 come from the timers, the rest from the SRAM word in E2
  always_comb begin
    rdo_word = sram_word[rdo_index[7]];
    case (rdo_index[4:0])
      5'd0: begin
        rdo_word[31:0]  = count[rdo_index[7:5]][0];
        rdo_word[63:32] = count[rdo_index[7:5]][1];
      end
      5'd1: begin
        rdo_word[31:0]  = count[rdo_index[7:5]][2];
        rdo_word[63:32] = count[rdo_index[7:5]][3];
      end
      5'd2: begin
        rdo_word[31:0]  = count[rdo_index[7:5]][4];
      end
      default: begin
      end
    endcase
  end

endmodule
