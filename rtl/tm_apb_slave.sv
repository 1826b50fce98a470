// ============================================================================
// tm_apb_slave.sv : APB3 slave, global registers and decode
// ============================================================================

module tm_apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_up,
  output logic        core_start,
  output logic        core_write,
  output logic [13:0] core_addr,
  output logic [31:0] core_wdata,
  output logic [3:0]  core_strb,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4C54_4D01;

  logic        aligned;
  logic        global_hit;
  logic        core_hit;
  logic        begin_transfer;
  logic        end_transfer;
  logic        active;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic [31:0] global_rdata;
  logic [31:0] scratch;

  // Address decode
  // A byte address that is not word aligned is treated as unmapped.
  assign aligned    = paddr[1:0] == 2'b00;
  assign global_hit = aligned & (paddr[15:8] == 8'h00);
  assign core_hit   = aligned & ((paddr[15:8] == 8'h01) | (paddr[15:12] == 4'h1) | (paddr[15:12] == 4'h2));

  // Transfer tracking
  // A transfer is taken up in the first cycle that shows psel, normally its
  // setup phase. An access phase that was already open when the reset
  // synchroniser released is therefore served with one wait state.
  assign begin_transfer = psel & ~active;
  assign end_transfer   = psel & penable & ready_q;

  assign core_start = begin_transfer & core_hit;
  assign core_write = pwrite;
  assign core_addr  = paddr[15:2];
  assign core_wdata = pwdata;
  assign core_strb  = pstrb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end else if (end_transfer) begin
      active  <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end else if (begin_transfer) begin
      active  <= 1'b1;
      ready_q <= ~core_hit | core_done;
      error_q <= core_hit & core_done & core_error;
    end else if (active & ~ready_q) begin
      ready_q <= core_done;
      error_q <= core_done & core_error;
    end
  end

  // Global registers
  always_comb begin
    global_rdata = 32'h0;
    if (global_hit) begin
      case (paddr[7:2])
        6'h00:   global_rdata = ID_VALUE;
        6'h01:   global_rdata = {31'h0, core_up};
        6'h02:   global_rdata = scratch;
        default: global_rdata = 32'h0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 32'h0;
    end else if (end_transfer & pwrite & global_hit & (paddr[7:2] == 6'h02)) begin
      for (int i = 0; i < 4; i++) begin
        if (pstrb[i]) begin
          scratch[8*i +: 8] <= pwdata[8*i +: 8];
        end
      end
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (begin_transfer & ~core_hit) begin
      rdata_q <= global_rdata;
    end else if (core_done) begin
      rdata_q <= core_rdata;
    end
  end

  // Response
  assign pready  = ready_q;
  assign pslverr = error_q;
  assign prdata  = rdata_q;

endmodule
