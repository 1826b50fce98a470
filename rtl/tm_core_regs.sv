// ============================================================================
// tm_core_regs.sv : core-domain registers of the top
// ============================================================================

module tm_core_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [13:0]     access_addr,
  input  logic [31:0]     access_wdata,
  input  logic [3:0]      access_strb,
  output logic            rsp_valid,
  output logic [31:0]     rsp_rdata,
  input  logic [47:0]     tb_time,
  output logic            tb_load,
  output logic [47:0]     tb_load_value,
  output logic [7:0][7:0] trig_enable,
  output logic            rdo_start,
  output logic [7:0]      rdo_mask,
  output logic            rdo_hist,
  output logic [7:0]      rdo_first,
  output logic [7:0]      rdo_last,
  input  logic            rdo_running,
  input  logic [15:0]     rdo_sweeps
);

  // Word offsets within the top window
  localparam logic [5:0] TB_LOAD_LO = 6'h00;
  localparam logic [5:0] TB_LOAD_HI = 6'h01;
  localparam logic [5:0] TB_CMD     = 6'h02;
  localparam logic [5:0] TB_NOW_LO  = 6'h03;
  localparam logic [5:0] TB_NOW_HI  = 6'h04;
  localparam logic [5:0] RDO_CTRL   = 6'h20;
  localparam logic [5:0] RDO_RANGE  = 6'h21;
  localparam logic [5:0] RDO_CMD    = 6'h22;
  localparam logic [5:0] RDO_STATUS = 6'h23;

  logic        hit;
  logic        write;
  logic        read;
  logic [5:0]  offset;
  logic        trig_hit;
  logic [2:0]  trig_source;
  logic [15:0] tb_now_high;
  logic [31:0] read_data;

  // Decode
  assign hit         = access_valid & (access_addr[13:6] == 8'h01);
  assign write       = hit & access_write;
  assign read        = hit & ~access_write;
  assign offset      = access_addr[5:0];
  assign trig_hit    = offset[5:3] == 3'b001;
  assign trig_source = offset[2:0];

  // Timebase load value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_load_value <= 48'h0;
    end else if (write) begin
      for (int i = 0; i < 4; i++) begin
        if ((offset == TB_LOAD_LO) & access_strb[i]) begin
          tb_load_value[8*i +: 8] <= access_wdata[8*i +: 8];
        end
      end
      for (int i = 0; i < 2; i++) begin
        if ((offset == TB_LOAD_HI) & access_strb[i]) begin
          tb_load_value[32+8*i +: 8] <= access_wdata[8*i +: 8];
        end
      end
    end
  end

  // Commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_load   <= 1'b0;
      rdo_start <= 1'b0;
    end else begin
      tb_load   <= write & (offset == TB_CMD) & access_strb[0] & access_wdata[0];
      rdo_start <= write & (offset == RDO_CMD) & access_strb[0] & access_wdata[0];
    end
  end

  // Cross-trigger enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_enable <= '0;
    end else if (write & trig_hit & access_strb[0]) begin
      trig_enable[trig_source] <= access_wdata[7:0];
    end
  end

  // Readout control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdo_mask  <= 8'h0;
      rdo_hist  <= 1'b0;
      rdo_first <= 8'h0;
      rdo_last  <= 8'h0;
    end else if (write) begin
      if ((offset == RDO_CTRL) & access_strb[0]) begin
        rdo_mask <= access_wdata[7:0];
      end
      if ((offset == RDO_CTRL) & access_strb[1]) begin
        rdo_hist <= access_wdata[8];
      end
      if ((offset == RDO_RANGE) & access_strb[0]) begin
        rdo_first <= access_wdata[7:0];
      end
      if ((offset == RDO_RANGE) & access_strb[1]) begin
        rdo_last <= access_wdata[15:8];
      end
    end
  end

  // Timebase capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_now_high <= 16'h0;
    end else if (read & (offset == TB_NOW_LO)) begin
      tb_now_high <= tb_time[47:32];
    end
  end

  // Read data
  always_comb begin
    read_data = 32'h0;
    if (trig_hit) begin
      read_data = {24'h0, trig_enable[trig_source]};
    end else begin
      case (offset)
        TB_LOAD_LO: read_data = tb_load_value[31:0];
        TB_LOAD_HI: read_data = {16'h0, tb_load_value[47:32]};
        TB_NOW_LO:  read_data = tb_time[31:0];
        TB_NOW_HI:  read_data = {16'h0, tb_now_high};
        RDO_CTRL:   read_data = {23'h0, rdo_hist, rdo_mask};
        RDO_RANGE:  read_data = {16'h0, rdo_last, rdo_first};
        RDO_STATUS: read_data = {rdo_sweeps, 15'h0, rdo_running};
        default:    read_data = 32'h0;
      endcase
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= hit;
    end
  end

  always_ff @(posedge clk) begin
    rsp_rdata <= read ? read_data : 32'h0;
  end

endmodule
