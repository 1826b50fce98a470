// ============================================================================
// tm_quarter_stage.sv : quarter-point registers for four partitions
// ============================================================================

module tm_quarter_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_in_n,
  output logic             part_rst_n,
  input  logic [47:0]      time_in,
  output logic [47:0]      time_out,
  input  logic [3:0]       trig_in,
  output logic [3:0]       part_trig_in,
  input  logic [3:0]       part_trig_out,
  output logic [3:0]       trig_out,
  input  logic [3:0]       cfg_req_valid,
  input  logic             cfg_req_write,
  input  logic [7:0]       cfg_req_addr,
  input  logic [31:0]      cfg_req_wdata,
  input  logic [3:0]       cfg_req_strb,
  output logic [3:0]       part_cfg_req_valid,
  output logic             part_cfg_req_write,
  output logic [7:0]       part_cfg_req_addr,
  output logic [31:0]      part_cfg_req_wdata,
  output logic [3:0]       part_cfg_req_strb,
  input  logic [3:0]       part_cfg_rsp_valid,
  input  logic [3:0][31:0] part_cfg_rsp_rdata,
  output logic             cfg_rsp_valid,
  output logic [31:0]      cfg_rsp_rdata,
  input  logic [3:0]       rdo_req_valid,
  input  logic             rdo_req_hist,
  input  logic [7:0]       rdo_req_index,
  output logic [3:0]       part_rdo_req_valid,
  output logic             part_rdo_req_hist,
  output logic [7:0]       part_rdo_req_index,
  input  logic [3:0]       part_rdo_rsp_valid,
  input  logic [3:0][63:0] part_rdo_rsp_data,
  output logic             rdo_rsp_valid,
  output logic [63:0]      rdo_rsp_data
);

  // Partition reset
  // Registered from the synchroniser without a reset of its own, as one
  // stage of the equal-depth reset pipeline.
  always_ff @(posedge clk) begin
    part_rst_n <= reset_in_n;
  end

  // Outbound valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_trig_in       <= 4'h0;
      part_cfg_req_valid <= 4'h0;
      part_rdo_req_valid <= 4'h0;
    end else begin
      part_trig_in       <= trig_in;
      part_cfg_req_valid <= cfg_req_valid;
      part_rdo_req_valid <= rdo_req_valid;
    end
  end

  // Outbound data
  always_ff @(posedge clk) begin
    time_out           <= time_in;
    part_cfg_req_write <= cfg_req_write;
    part_cfg_req_addr  <= cfg_req_addr;
    part_cfg_req_wdata <= cfg_req_wdata;
    part_cfg_req_strb  <= cfg_req_strb;
    part_rdo_req_hist  <= rdo_req_hist;
    part_rdo_req_index <= rdo_req_index;
  end

  // Inbound valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_out      <= 4'h0;
      cfg_rsp_valid <= 1'b0;
      rdo_rsp_valid <= 1'b0;
    end else begin
      trig_out      <= part_trig_out;
      cfg_rsp_valid <= |part_cfg_rsp_valid;
      rdo_rsp_valid <= |part_rdo_rsp_valid;
    end
  end

  // Inbound data
  // Partitions drive zero data without a valid, so a plain OR merges them.
  always_ff @(posedge clk) begin
    cfg_rsp_rdata <= part_cfg_rsp_rdata[0] | part_cfg_rsp_rdata[1] | part_cfg_rsp_rdata[2] | part_cfg_rsp_rdata[3];
    rdo_rsp_data  <= part_rdo_rsp_data[0] | part_rdo_rsp_data[1] | part_rdo_rsp_data[2] | part_rdo_rsp_data[3];
  end

endmodule
