// ============================================================================
// split_accumulator.sv : wide accumulator with registered carry and snapshot
// ============================================================================

module split_accumulator #(
  parameter int WIDTH           = 48,
  parameter int LOW             = 16,
  parameter int ROWS            = 1,
  parameter int INCREMENT_WIDTH = 8
) (
  input  logic                                  clock,
  input  logic                                  reset_n,
  input  logic                                  snapshot_clock,
  input  logic [ROWS-1:0][INCREMENT_WIDTH-1:0]  increments,
  input  logic                                  clear,
  output logic [WIDTH-1:0]                      snapshot
);

  localparam int HIGH = WIDTH - LOW;

  logic [LOW-1:0]  low;
  logic            carry;
  logic [HIGH-1:0] high;
  logic [LOW:0]    fresh_sum;
  logic [LOW:0]    low_sum;
  logic [HIGH-1:0] high_sum;

  // low half, carry kept for the next word; clear selects late, off the adder
  always_comb begin
    fresh_sum = '0;
    for (int r = 0; r < ROWS; r++) begin
      fresh_sum = fresh_sum + (LOW+1)'(increments[r]);
    end
  end

  assign low_sum = {1'b0, low} + fresh_sum;

  // high half takes the carry one word late
  assign high_sum = high + HIGH'(carry);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      low   <= '0;
      carry <= 1'b0;
      high  <= '0;
    end else begin
      low   <= clear ? fresh_sum[LOW-1:0] : low_sum[LOW-1:0];
      carry <= clear ? 1'b0 : low_sum[LOW];
      high  <= clear ? '0 : high_sum;
    end
  end

  // The pending carry is folded in here, so the copy is the exact total of
  // every word before the strobe even while the high half lags.
  always_ff @(posedge snapshot_clock) begin
    if (!reset_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= {high_sum, low};
    end
  end

endmodule
