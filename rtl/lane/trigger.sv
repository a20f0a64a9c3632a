// ============================================================================
// trigger.sv : error trigger to the PHY
// ============================================================================

module trigger (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       enable,
  input  logic [5:0] level,
  input  logic       word_valid,
  input  logic [5:0] symbol_errors,
  output logic       err_trigger
);

  logic [5:0] threshold;

  // levels 0 and 1 both fire on any error
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      threshold <= 6'd1;
    end else begin
      threshold <= (level == 6'd0) ? 6'd1 : level;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      err_trigger <= 1'b0;
    end else begin
      err_trigger <= enable && word_valid && symbol_errors >= threshold;
    end
  end

endmodule
