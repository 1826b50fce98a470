// ============================================================================
// tm_lane_delay.sv : one lane's thirteen-stage delay line
// ============================================================================

module tm_lane_delay
  import tm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,
  input  logic                                rx_valid,
  input  logic [LANE_BITS-1:0]                rx_data,
  input  logic [LANE_BYTES-1:0]               rx_be,
  input  logic [LANE_BITS-1:0]                edit_flip,
  input  logic [1:0]                          edit_drop,
  output logic [2:0]                          tap_valid,
  output logic [2:0][LANE_BITS-1:0]           tap_data,
  output logic [2:0][LANE_BYTES-1:0]          tap_be,
  output logic                                tx_valid,
  output logic [LANE_BITS-1:0]                tx_data,
  output logic [LANE_BYTES-1:0]               tx_be
);

  logic [LANE_STAGES-1:0]                     stage_valid;
  logic [LANE_STAGES-1:0][LANE_BITS-1:0]      stage_data;
  logic [LANE_STAGES-1:0][LANE_BYTES-1:0]     stage_be;
  logic [LANE_STAGES-1:0]                     next_valid;
  logic [LANE_STAGES-1:0][LANE_BITS-1:0]      next_data;
  logic [LANE_STAGES-1:0][LANE_BYTES-1:0]     next_be;
  logic [LANE_STAGES-1:0]                     stage_clk;

  // Stage inputs
  always_comb begin
    next_valid[0] = rx_valid;
    next_data[0]  = rx_data;
    next_be[0]    = rx_be;
    for (int s = 1; s < LANE_STAGES; s++) begin
      next_valid[s] = stage_valid[s-1];
      next_data[s]  = stage_data[s-1];
      next_be[s]    = stage_be[s-1];
    end

    // Edits enter the egress register
    next_data[LANE_STAGES-1] = stage_data[LANE_STAGES-2] ^ edit_flip;
    next_be[LANE_STAGES-1]   = stage_be[LANE_STAGES-2] & ~{{4{edit_drop[1]}}, {4{edit_drop[0]}}};
  end

  // Valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= next_valid;
    end
  end

  // Gated data and enables
  for (genvar s = 0; s < LANE_STAGES; s++) begin : g_stage
    tm_clock_gate u_gate (
      .clk         (clk),
      .enable      (next_valid[s]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[s])
    );

    logic [LANE_BITS-1:0]  data;
    logic [LANE_BYTES-1:0] be;

    always_ff @(posedge stage_clk[s]) begin
      data <= next_data[s];
      be   <= next_be[s];
    end

    assign stage_data[s] = data;
    assign stage_be[s]   = be;
  end

  // Deskew taps
  assign tap_valid = stage_valid[2:0];
  assign tap_data  = stage_data[2:0];
  assign tap_be    = stage_be[2:0];

  assign tx_valid = stage_valid[LANE_STAGES-1];
  assign tx_data  = stage_data[LANE_STAGES-1];
  assign tx_be    = stage_be[LANE_STAGES-1];

endmodule
