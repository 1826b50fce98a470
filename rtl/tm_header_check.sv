// ============================================================================
// tm_header_check.sv : header HEC check and packet size
// ============================================================================

module tm_header_check
  import tm_pkg::*;
(
  input  logic [31:0] word,
  output logic        hec_ok,
  output logic [6:0]  payload_words
);

  logic [7:0] crc;
  logic       feedback;
  logic [7:0] length;

  // CRC-8, x^8 + x^2 + x + 1, bytes 0 to 2, MSB first
  always_comb begin
    crc = 8'h00;
    for (int b = 0; b < 3; b++) begin
      for (int k = 7; k >= 0; k--) begin
        feedback = crc[7] ^ word[8*b+k];
        crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
    end
  end

  assign hec_ok = ((crc ^ HEC_COSET) == word[31:24]);

  assign length = word[23:16];

  // Payload words, at least one
  always_comb begin
    if (length == 8'd0) begin
      payload_words = 7'd1;
    end else begin
      payload_words = {1'b0, length[7:2]} + {6'd0, |length[1:0]};
    end
  end

endmodule
