// ============================================================================
// sync_bit.sv : two-flop synchronizer for one level
// ============================================================================

module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic first;
  logic second;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      first  <= RESET_VALUE;
      second <= RESET_VALUE;
    end else begin
      first  <= data_in;
      second <= first;
    end
  end

  assign data_out = second;

endmodule
