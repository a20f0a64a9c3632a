// ============================================================================
// hist_increment.sv : saturating 32-bit increment with prefix carries
// ============================================================================

module hist_increment (
  input  logic [31:0] value,
  output logic [31:0] result,
  output logic        saturated
);

  // Prefix AND of the lower bits
  // Level l holds the AND of bits [i-2^l+1 : i], so the carry into bit i is
  // ready after five two-input levels rather than a ripple of 31.
  logic [31:0] prefix [0:5];

  assign prefix[0] = value;

  for (genvar l = 0; l < 5; l++) begin : g_level
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_merge
        assign prefix[l+1][i] = prefix[l][i] & prefix[l][i-(1<<l)];
      end else begin : g_pass
        assign prefix[l+1][i] = prefix[l][i];
      end
    end
  end

  // Carry into each bit
  logic [31:0] carry;

  assign carry = {prefix[5][30:0], 1'b1};

  // Sum, held at all ones
  assign saturated = prefix[5][31];
  assign result    = (value ^ carry) | {32{saturated}};

endmodule
