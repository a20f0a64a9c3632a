// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module reset_sync (
  input  logic clock,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // held inactive during scan
  assign reset_out_n = stage[1] | test_mode;

endmodule
