// ============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  reg           core_clk = 0;
  reg           core_rst_n = 1;
  reg           apb_pclk = 0;
  reg           apb_presetn = 1;
  reg           apb_psel = 0;
  reg           apb_penable = 0;
  reg           apb_pwrite = 0;
  reg  [15:0]   apb_paddr = 0;
  reg  [31:0]   apb_pwdata = 0;
  reg  [3:0]    apb_pstrb = 0;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          cap_valid;
  reg           cap_ready = 0;
  wire [63:0]   cap_data;
  reg  [1023:0] lane_rx_data = {1024{1'bx}};
  reg  [127:0]  lane_rx_be = {128{1'bx}};
  reg  [15:0]   lane_rx_valid = 0;
  wire [1023:0] lane_tx_data;
  wire [127:0]  lane_tx_be;
  wire [15:0]   lane_tx_valid;
  wire [7:0]    scan_out;

  lairg_tm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .cap_valid     (cap_valid),
    .cap_ready     (cap_ready),
    .cap_data      (cap_data),
    .lane_rx_data  (lane_rx_data),
    .lane_rx_be    (lane_rx_be),
    .lane_rx_valid (lane_rx_valid),
    .lane_tx_data  (lane_tx_data),
    .lane_tx_be    (lane_tx_be),
    .lane_tx_valid (lane_tx_valid),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  always #0.4705 core_clk = ~core_clk;

  initial begin
    #3.217;
    forever #5 apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  integer errors = 0;
  integer core_cycles = 0;
  integer apb_cycles = 0;
  reg     core_checked = 0;
  reg     apb_checked = 0;

  always @(negedge core_clk) begin
    core_cycles = core_cycles + 1;
    if (core_checked && (^lane_tx_valid === 1'bx || ^cap_valid === 1'bx)) begin
      errors = errors + 1;
      $display("ERROR core cycle %0d: lane_tx_valid %b cap_valid %b", core_cycles, lane_tx_valid, cap_valid);
    end
  end

  always @(negedge apb_pclk) begin
    apb_cycles = apb_cycles + 1;
    if (apb_checked && (^apb_pready === 1'bx || ^apb_pslverr === 1'bx)) begin
      errors = errors + 1;
      $display("ERROR APB cycle %0d: apb_pready %b apb_pslverr %b", apb_cycles, apb_pready, apb_pslverr);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Header with PDF 1 and HopID 5, length 8, then two payload words
  localparam [31:0] HEADER = 32'h2208_0051;

  task apb_access(input reg write, input [15:0] addr, input [31:0] data);
    begin
      @(negedge apb_pclk);
      apb_psel = 1;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = data;
      apb_pstrb = write ? 4'hF : 4'h0;
      @(negedge apb_pclk);
      apb_penable = 1;
      #1;
      while (apb_pready !== 1'b1 && apb_cycles < 5000) begin
        @(negedge apb_pclk);
        #1;
      end
      @(negedge apb_pclk);
      apb_psel = 0;
      apb_penable = 0;
    end
  endtask

  integer beat;

  initial begin
    repeat (2) @(negedge core_clk);
    core_rst_n = 0;
    apb_presetn = 0;
    repeat (4) @(negedge core_clk);
    core_checked = 1;
    repeat (2) @(negedge apb_pclk);
    apb_checked = 1;
    repeat (30) @(negedge core_clk);
    core_rst_n = 1;
    @(negedge apb_pclk);
    apb_presetn = 1;

    // Lane traffic with unknown data on idle cycles
    fork
      begin
        for (beat = 0; beat < 400; beat = beat + 1) begin
          @(negedge core_clk);
          if (beat % 3 == 2) begin
            lane_rx_valid = 16'h0000;
            lane_rx_data = {1024{1'bx}};
            lane_rx_be = {128{1'bx}};
          end else begin
            lane_rx_valid = 16'hFFFF;
            lane_rx_data = {256{HEADER}};
            lane_rx_be = {128{1'b1}};
          end
        end
        @(negedge core_clk);
        lane_rx_valid = 16'h0000;
      end
      begin
        apb_access(0, 16'h0000, 0);
        apb_access(0, 16'h0004, 0);
        apb_access(1, 16'h1100, 32'h0000_0001);
        apb_access(1, 16'h0180, 32'h0000_0001);
        apb_access(1, 16'h0184, 32'h0000_0700);
        apb_access(1, 16'h0188, 32'h0000_0001);
        apb_access(0, 16'h018C, 0);
      end
    join

    // Readout under back-pressure
    repeat (200) begin
      @(negedge core_clk);
      cap_ready = ~cap_ready;
    end

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
