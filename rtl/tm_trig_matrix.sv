// ============================================================================
// tm_trig_matrix.sv : 8x8 cross-trigger matrix register
// ============================================================================

module tm_trig_matrix (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0][7:0] enable,
  input  logic [7:0]      source,
  output logic [7:0]      destination
);

  logic [7:0] routed;

  always_comb begin
    routed = 8'h0;
    for (int s = 0; s < 8; s++) begin
      routed = routed | (enable[s] & {8{source[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      destination <= 8'h0;
    end else begin
      destination <= routed;
    end
  end

endmodule
