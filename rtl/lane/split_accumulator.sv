// ============================================================================
// split_accumulator.sv : wide accumulator with registered carry and snapshot
// ============================================================================

module split_accumulator #(
  parameter int WIDTH           = 48,
  parameter int INCREMENT_WIDTH = 8
) (
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       snapshot_clock,
  input  logic [INCREMENT_WIDTH-1:0] increment_a,
  input  logic [INCREMENT_WIDTH-1:0] increment_b,
  input  logic                       clear,
  output logic [WIDTH-1:0]           snapshot
);

  localparam int LOW  = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  logic [LOW-1:0]  low;
  logic            carry;
  logic [HIGH-1:0] high;
  logic [LOW-1:0]  low_base;
  logic [LOW:0]    low_sum;
  logic [HIGH-1:0] high_sum;

  // low half, carry kept for the next word
  assign low_base = clear ? '0 : low;
  assign low_sum  = {1'b0, low_base} + (LOW+1)'(increment_a) + (LOW+1)'(increment_b);

  // high half takes the carry one word late
  assign high_sum = high + HIGH'(carry);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      low   <= '0;
      carry <= 1'b0;
      high  <= '0;
    end else begin
      low   <= low_sum[LOW-1:0];
      carry <= low_sum[LOW];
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
