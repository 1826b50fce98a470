// ============================================================================
// tm_timebase.sv : 48-bit timebase counter
// ============================================================================

module tm_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [47:0] load_value,
  output logic [47:0] time_value
);

  logic [23:0] low;
  logic [23:0] high;
  logic        low_full;

  // The high half steps on a wrap flag registered one cycle ahead, so each
  // cycle holds only a 24-bit increment.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low      <= 24'h0;
      high     <= 24'h0;
      low_full <= 1'b0;
    end else if (load) begin
      low      <= load_value[23:0];
      high     <= load_value[47:24];
      low_full <= &load_value[23:0];
    end else begin
      low      <= low + 24'd1;
      high     <= high + {23'h0, low_full};
      low_full <= low == 24'hFF_FFFE;
    end
  end

  assign time_value = {high, low};

endmodule
