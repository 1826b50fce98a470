// ============================================================================
// tm_edit_align.sv : edit alignment to one lane's egress
// ============================================================================

module tm_edit_align
  import tm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     edit_valid,
  input  logic [1:0]               edit_delay,
  input  logic [LANE_BITS-1:0]     edit_flip,
  input  logic [1:0]               edit_drop,
  output logic [LANE_BITS-1:0]     apply_flip,
  output logic [1:0]               apply_drop
);

  // Entry k is applied k cycles after it is loaded. A beat that the lane
  // presented d cycles before the later lane is loaded at entry 3 - d.
  logic [3:0]                      slot_valid;
  logic [3:0][LANE_BITS-1:0]       slot_flip;
  logic [3:0][1:0]                 slot_drop;
  logic [3:0]                      load;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      load[k] = edit_valid && (k == 3 - int'(edit_delay)) && (k != 0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (load[k]) begin
          slot_valid[k] <= 1'b1;
        end else if (k < 3) begin
          slot_valid[k] <= slot_valid[k+1];
        end else begin
          slot_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (load[k]) begin
        slot_flip[k] <= edit_flip;
        slot_drop[k] <= edit_drop;
      end else if (k < 3) begin
        slot_flip[k] <= slot_flip[k+1];
        slot_drop[k] <= slot_drop[k+1];
      end
    end
  end

  assign apply_flip = slot_valid[0] ? slot_flip[0] : '0;
  assign apply_drop = slot_valid[0] ? slot_drop[0] : 2'd0;

endmodule
