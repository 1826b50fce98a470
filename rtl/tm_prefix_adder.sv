// ============================================================================
// tm_prefix_adder.sv : Kogge-Stone parallel-prefix adder
// ============================================================================

module tm_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] carry_gen  [LEVELS+1];
  logic [WIDTH-1:0] carry_prop [LEVELS+1];

  // Bit generate and propagate
  assign carry_gen[0]  = a & b;
  assign carry_prop[0] = a ^ b;

  // Prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= SPAN) begin : g_merge
        assign carry_gen[level+1][position]  = carry_gen[level][position] | (carry_prop[level][position] & carry_gen[level][position-SPAN]);
        assign carry_prop[level+1][position] = carry_prop[level][position] & carry_prop[level][position-SPAN];
      end else begin : g_pass
        assign carry_gen[level+1][position]  = carry_gen[level][position];
        assign carry_prop[level+1][position] = carry_prop[level][position];
      end
    end
  end

  // Sum
  assign sum = carry_prop[0] ^ {carry_gen[LEVELS][WIDTH-2:0], 1'b0};

endmodule
