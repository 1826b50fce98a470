// ============================================================================
// tm_cfg_fabric.sv : partition register requests and response merge
// ============================================================================

module tm_cfg_fabric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [13:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_strb,
  output logic [7:0]  req_valid,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        west_rsp_valid,
  input  logic [31:0] west_rsp_rdata,
  input  logic        east_rsp_valid,
  input  logic [31:0] east_rsp_rdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata
);

  logic       hit;
  logic [2:0] partition;

  // Partition windows start at word 0x400, one per 0x100 words
  assign hit       = access_valid & ((access_addr[13:10] == 4'h1) | (access_addr[13:10] == 4'h2));
  assign partition = access_addr[10:8] - 3'd4;

  // Request broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 8'h0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        req_valid[p] <= hit & (partition == 3'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      req_write <= access_write;
      req_addr  <= access_addr[7:0];
      req_wdata <= access_wdata;
      req_strb  <= access_strb;
    end
  end

  // Response merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= west_rsp_valid | east_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_rdata <= west_rsp_rdata | east_rsp_rdata;
  end

endmodule
