// ============================================================================
// tm_bridge_core.sv : core half of the APB to core bridge
// ============================================================================

module tm_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        req_write,
  input  logic [13:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [13:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata
);

  logic req_sync;
  logic idle;
  logic launch;
  logic refuse;
  logic finish;
  logic abandoned;
  logic busy;
  logic ack_set;

  tm_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (req),
    .data_out (req_sync)
  );

  // Decision
  // The handshake flops have no reset and run through the core reset. Every
  // next-state term below is gated by the request or by rst_n, so the state
  // settles from any power-up value while the core is held in reset.
  assign idle   = req_sync & ~ack & ~busy;
  assign launch = idle & rst_n;
  assign refuse = idle & ~rst_n;

  // An access in flight when the core reset starts is answered with an error
  // because its response is lost in the reset.
  assign finish = busy & (rsp_valid | ~rst_n);

  // Acknowledge
  assign ack_set = req_sync & ~ack & (refuse | (finish & ~abandoned));

  always_ff @(posedge clk) begin
    ack <= req_sync & (ack | refuse | (finish & ~abandoned));
  end

  always_ff @(posedge clk) begin
    if (ack_set) begin
      ack_error <= ~rst_n;
      ack_rdata <= rst_n ? rsp_rdata : 32'h0;
    end
  end

  // Access in flight
  // A request that falls while its access is in flight was dropped by an APB
  // reset. Its completion then raises no acknowledge, so that a new request
  // raised after that reset is never answered with the old access.
  always_ff @(posedge clk) begin
    busy         <= launch | (busy & ~rsp_valid & rst_n);
    abandoned    <= busy & ~rsp_valid & rst_n & (abandoned | ~req_sync);
    access_valid <= launch;
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
      access_strb  <= req_strb;
    end
  end

endmodule
