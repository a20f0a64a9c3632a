// ============================================================================
// capture.sv : PHY input registers
// ============================================================================

module capture (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [95:0] phy_symbols,
  input  logic [47:0] phy_samples,
  output logic [95:0] symbols,
  output logic [47:0] samples
);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      symbols <= '0;
      samples <= '0;
    end else begin
      symbols <= phy_symbols;
      samples <= phy_samples;
    end
  end

endmodule
