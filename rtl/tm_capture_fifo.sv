// ============================================================================
// tm_capture_fifo.sv : readout word FIFO and capture port register
// ============================================================================

module tm_capture_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        cap_valid,
  input  logic        cap_ready,
  output logic [63:0] cap_data
);

  logic [63:0] memory [16];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        empty;
  logic        advance;

  // Storage
  always_ff @(posedge clk) begin
    if (write_valid) begin
      memory[write_pointer[3:0]] <= write_data;
    end
  end

  assign empty   = write_pointer == read_pointer;
  assign advance = ~empty & (~cap_valid | cap_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'h0;
      read_pointer  <= 5'h0;
    end else begin
      write_pointer <= write_pointer + {4'h0, write_valid};
      read_pointer  <= read_pointer + {4'h0, advance};
    end
  end

  // Capture port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= advance | (cap_valid & ~cap_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cap_data <= memory[read_pointer[3:0]];
    end
  end

endmodule
