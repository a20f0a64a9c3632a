// ============================================================================
// hist_readout.sv : pipelined sum of one bin over all slots
// ============================================================================

module hist_readout #(
  parameter int SLOTS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               count_valid,
  input  logic [SLOTS*32-1:0] counts,
  output logic               sum_valid,
  output logic [34:0]        sum
);

  // Eight operands, unused slots zero
  logic [31:0] operand [0:7];

  for (genvar i = 0; i < 8; i++) begin : g_operand
    if (i < SLOTS) begin : g_slot
      assign operand[i] = counts[32*i +: 32];
    end else begin : g_zero
      assign operand[i] = 32'd0;
    end
  end

  // Three adder levels
  logic [32:0] pair [0:3];
  logic [33:0] quad [0:1];
  logic [2:0]  valid;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      pair[j] <= {1'b0, operand[2*j]} + {1'b0, operand[2*j+1]};
    end
    for (int j = 0; j < 2; j++) begin
      quad[j] <= {1'b0, pair[2*j]} + {1'b0, pair[2*j+1]};
    end
    sum <= {1'b0, quad[0]} + {1'b0, quad[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 3'b000;
    end else begin
      valid <= {valid[1:0], count_valid};
    end
  end

  assign sum_valid = valid[2];

endmodule
