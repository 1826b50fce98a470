// ============================================================================
// tm_counter_engine.sv : per-HopID counter engine, one SRAM pair
// ============================================================================

module tm_counter_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              event_valid,
  input  logic [6:0]        event_hop,
  input  logic [3:0][9:0]   event_inc,
  output logic [3:0][31:0]  result
);

  logic         read_enable;
  logic [6:0]   read_addr;
  logic [127:0] read_data;
  logic         write_enable;
  logic [6:0]   write_addr;
  logic [127:0] write_data;

  // Both SRAMs see the same addresses in the same cycles, so they share one
  // pipeline and one set of word valid flags.
  tm_rmw_pipe #(
    .LANES         (4),
    .INC_BITS      (10),
    .DROP_ON_CLEAR (1'b0)
  ) u_pipe (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .event_valid  (event_valid),
    .event_addr   (event_hop),
    .event_inc    (event_inc),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // SRAM A {bytes, packets}
  tm_sram_128x64 u_sram_a (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[63:0]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[63:0])
  );

  // SRAM B {injected, HEC errors}
  tm_sram_128x64 u_sram_b (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[127:64]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[127:64])
  );

  assign result = write_data;

endmodule
