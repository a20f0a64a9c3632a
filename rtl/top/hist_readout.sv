// ============================================================================
// hist_readout.sv : pipelined sum of one bin over all slots
// ============================================================================

module hist_readout #(
  parameter int SLOTS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                count_valid,
  input  logic [SLOTS*32-1:0] counts,
  output logic                sum_valid,
  output logic [34:0]         sum
);

  // Eight operands, unused slots zero
  logic [34:0] operand [0:7];

  for (genvar i = 0; i < 8; i++) begin : g_operand
    if (i < SLOTS) begin : g_slot
      assign operand[i] = {3'd0, counts[32*i +: 32]};
    end else begin : g_zero
      assign operand[i] = 35'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: carry-save tree, eight rows to two
  // --------------------------------------------------------------------------
  // Every partial row is at most the final sum, which fits in 35 bits, so
  // carries shifted out of bit 34 are always zero.
  logic [34:0] level1_sum [0:1];
  logic [34:0] level1_carry [0:1];
  logic [34:0] level2_sum [0:1];
  logic [34:0] level2_carry [0:1];
  logic [34:0] level3_sum;
  logic [34:0] level3_carry;
  logic [34:0] level4_sum;
  logic [34:0] level4_carry;

  for (genvar j = 0; j < 2; j++) begin : g_level1
    assign level1_sum[j]   = operand[3*j] ^ operand[3*j+1] ^ operand[3*j+2];
    assign level1_carry[j] = {(operand[3*j][33:0] & operand[3*j+1][33:0]) | (operand[3*j][33:0] & operand[3*j+2][33:0]) | (operand[3*j+1][33:0] & operand[3*j+2][33:0]), 1'b0};
  end

  assign level2_sum[0]   = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry[0] = {(level1_sum[0][33:0] & level1_carry[0][33:0]) | (level1_sum[0][33:0] & level1_sum[1][33:0]) | (level1_carry[0][33:0] & level1_sum[1][33:0]), 1'b0};
  assign level2_sum[1]   = level1_carry[1] ^ operand[6] ^ operand[7];
  assign level2_carry[1] = {(level1_carry[1][33:0] & operand[6][33:0]) | (level1_carry[1][33:0] & operand[7][33:0]) | (operand[6][33:0] & operand[7][33:0]), 1'b0};

  assign level3_sum   = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
  assign level3_carry = {(level2_sum[0][33:0] & level2_carry[0][33:0]) | (level2_sum[0][33:0] & level2_sum[1][33:0]) | (level2_carry[0][33:0] & level2_sum[1][33:0]), 1'b0};

  assign level4_sum   = level3_sum ^ level3_carry ^ level2_carry[1];
  assign level4_carry = {(level3_sum[33:0] & level3_carry[33:0]) | (level3_sum[33:0] & level2_carry[1][33:0]) | (level3_carry[33:0] & level2_carry[1][33:0]), 1'b0};

  logic [34:0] row_sum;
  logic [34:0] row_carry;

  always_ff @(posedge clk) begin
    row_sum   <= level4_sum;
    row_carry <= level4_carry;
  end

  // --------------------------------------------------------------------------
  // Stages 2 and 3: carry-propagate add in two halves
  // --------------------------------------------------------------------------
  logic [17:0] low;
  logic [17:0] high_sum;
  logic [17:0] high_carry;

  always_ff @(posedge clk) begin
    low        <= {1'b0, row_sum[16:0]} + {1'b0, row_carry[16:0]};
    high_sum   <= row_sum[34:17];
    high_carry <= row_carry[34:17];
  end

  always_ff @(posedge clk) begin
    sum[16:0]  <= low[16:0];
    sum[34:17] <= high_sum + high_carry + {17'd0, low[17]};
  end

  // --------------------------------------------------------------------------
  // Valid
  // --------------------------------------------------------------------------
  logic [2:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 3'b000;
    end else begin
      valid <= {valid[1:0], count_valid};
    end
  end

  assign sum_valid = valid[2];

endmodule
