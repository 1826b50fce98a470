// ============================================================================
// tm_bridge_apb.sv : APB half of the APB to core bridge
// ============================================================================

module tm_bridge_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_write,
  input  logic [13:0] start_addr,
  input  logic [31:0] start_wdata,
  input  logic [3:0]  start_strb,
  output logic        done,
  output logic        done_error,
  output logic [31:0] done_rdata,
  output logic        core_up,
  output logic        req,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        core_rst_n
);

  logic ack_sync;
  logic waiting;
  logic evaluate;
  logic raise;
  logic refuse;
  logic finish;

  // Acknowledge and core reset state
  tm_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .data_in  ({ack, core_rst_n}),
    .data_out ({ack_sync, core_up})
  );

  // Request fields
  // Held from the start of the access until the next one, which cannot
  // begin before the acknowledge of this one has fallen.
  always_ff @(posedge clk) begin
    if (start) begin
      req_write <= start_write;
      req_addr  <= start_addr;
      req_wdata <= start_wdata;
      req_strb  <= start_strb;
    end
  end

  // Handshake
  assign evaluate = start | waiting;
  assign raise    = evaluate & ~ack_sync & core_up;
  assign refuse   = evaluate & ~ack_sync & ~core_up;
  assign finish   = req & ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      req     <= 1'b0;
    end else begin
      waiting <= evaluate & ack_sync;
      req     <= raise | (req & ~ack_sync);
    end
  end

  // Completion
  assign done       = refuse | finish;
  assign done_error = refuse | (finish & ack_error);
  assign done_rdata = finish ? ack_rdata : 32'h0;

endmodule
