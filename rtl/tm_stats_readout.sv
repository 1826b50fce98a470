// ============================================================================
// tm_stats_readout.sv : readout request queue and response sequencing
// ============================================================================

module tm_stats_readout import tm_pkg::*; (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clear_counters,
  input  logic                              req_valid,
  input  logic                              req_hist,
  input  logic [RDO_INDEX_BITS-1:0]         req_index,
  input  logic                              event_any,
  input  logic                              event_two,
  output logic [1:0]                        engine_take,
  output logic [RDO_INDEX_BITS-1:0]         head_index,
  input  logic [1:0][3:0][31:0]             engine_result,
  input  logic                              hist_slot,
  output logic                              hist_take,
  input  logic                              hist_done,
  input  logic [63:0]                       hist_word,
  output logic                              rsp_valid,
  output logic [63:0]                       rsp_data
);

  localparam logic [1:0] IDLE           = 2'd0;
  localparam logic [1:0] COUNTER        = 2'd1;
  localparam logic [1:0] COUNTER_SECOND = 2'd2;
  localparam logic [1:0] HISTOGRAM      = 2'd3;

  logic [3:0]                      queue_hist;
  logic [3:0][RDO_INDEX_BITS-1:0]  queue_index;
  logic [1:0]                      write_ptr;
  logic [1:0]                      read_ptr;
  logic [2:0]                      fill;
  logic                            head_hist;
  logic                            pop;
  logic [1:0]                      phase;
  logic [1:0]                      need;
  logic [1:0]                      got;
  logic                            hist_need;
  logic [1:0]                      engine_e0;
  logic [1:0]                      engine_e1;
  logic [1:0]                      engine_e2;
  logic [1:0][3:0][31:0]           capture;
  logic                            word_ready;
  logic                            second_word;
  logic [1:0][31:0]                word_sum;
  logic                            next_valid;
  logic [63:0]                     next_data;

  // ==========================================================================
  // Request queue
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (req_valid) begin
      queue_hist[write_ptr]  <= req_hist;
      queue_index[write_ptr] <= req_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      fill      <= 3'd0;
    end else begin
      if (req_valid)
        write_ptr <= write_ptr + 2'd1;
      if (pop)
        read_ptr <= read_ptr + 2'd1;
      fill <= fill + 3'(req_valid) - 3'(pop);
    end
  end

  assign head_hist  = queue_hist[read_ptr];
  assign head_index = queue_index[read_ptr];

  // ==========================================================================
  // Engine and schedule slots
  // ==========================================================================

  // Engine 0 first, then engine 1, never in a beat with two events
  assign engine_take[0] = (phase == COUNTER) && need[0] && !event_two;
  assign engine_take[1] = (phase == COUNTER) && need[1] && !event_two && !(event_any && engine_take[0]);
  assign hist_take      = (phase == HISTOGRAM) && hist_need && hist_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_e0 <= 2'b00;
      engine_e1 <= 2'b00;
      engine_e2 <= 2'b00;
    end else begin
      engine_e0 <= engine_take;
      engine_e1 <= engine_e0;
      engine_e2 <= engine_e1;
    end
  end

  // The sum register holds a read's value while the read is in E2
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (engine_e2[engine] && !clear_counters)
        capture[engine] <= engine_result[engine];
    end
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  assign word_ready  = (phase == COUNTER) && (got == 2'b11);
  assign second_word = (phase == COUNTER_SECOND);
  assign pop         = second_word || (phase == HISTOGRAM && hist_done);

  // A clear restarts a counter read that is not complete. Reads after the
  // clear's E1 are kept, older ones are read again, so the two engines never
  // give values from either side of the clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase     <= IDLE;
      need      <= 2'b00;
      got       <= 2'b00;
      hist_need <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (fill != 3'd0) begin
            phase     <= head_hist ? HISTOGRAM : COUNTER;
            need      <= head_hist ? 2'b00 : 2'b11;
            got       <= 2'b00;
            hist_need <= head_hist;
          end
        end
        COUNTER: begin
          if (word_ready)
            phase <= COUNTER_SECOND;
          else if (clear_counters) begin
            need <= ~(engine_e0 | engine_e1 | engine_take);
            got  <= 2'b00;
          end else begin
            need <= need & ~engine_take;
            got  <= got | engine_e2;
          end
        end
        COUNTER_SECOND: begin
          phase <= IDLE;
        end
        default: begin
          if (hist_take)
            hist_need <= 1'b0;
          if (hist_done)
            phase <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // Engine sums per field: lanes 1 and 0 first, then lanes 3 and 2
  for (genvar field = 0; field < 2; field++) begin : g_field
    logic [31:0] engine0_value;
    logic [31:0] engine1_value;

    assign engine0_value = second_word ? capture[0][field + 2] : capture[0][field];
    assign engine1_value = second_word ? capture[1][field + 2] : capture[1][field];

    assign word_sum[field] = engine0_value + engine1_value;
  end

  assign next_valid = word_ready || second_word || (phase == HISTOGRAM && hist_done);

  always_comb begin
    if (word_ready || second_word)
      next_data = word_sum;
    else if (phase == HISTOGRAM && hist_done)
      next_data = hist_word;
    else
      next_data = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= next_valid;
  end

  // Data is zero without a response, because the top ORs the partitions
  always_ff @(posedge clk) begin
    rsp_data <= next_data;
  end

endmodule
