// ============================================================================
// reset_delay.sv : reset delayed on assertion, released at once
// ============================================================================

module reset_delay #(
  parameter int STAGES = 16
) (
  input  logic clock,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out
);

  logic [STAGES-1:0] stage;

  // The chain is cleared while the reset is released, so its output rises
  // STAGES edges after assertion and falls as soon as the reset is released.
  always_ff @(posedge clock or posedge reset_in_n) begin
    if (reset_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // held inactive during scan
  assign reset_out = stage[STAGES-1] & ~test_mode;

endmodule
