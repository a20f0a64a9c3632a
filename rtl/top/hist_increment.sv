// ============================================================================
// hist_increment.sv : saturating 32-bit increment with nibble lookahead
// ============================================================================

module hist_increment (
  input  logic [31:0] value,
  input  logic [7:0]  nibble_ones,
  output logic [31:0] result,
  output logic        saturated
);

  // nibble_ones[k] must equal the AND of value[4k+3:4k]. The slot forms it
  // from each source row ahead of its one-hot select, so the carries between
  // nibbles no longer wait for the selected value.

  // Prefix AND over the nibble flags
  logic [7:0] prefix [0:3];

  assign prefix[0] = nibble_ones;

  for (genvar l = 0; l < 3; l++) begin : g_level
    for (genvar k = 0; k < 8; k++) begin : g_nibble
      if (k >= (1 << l)) begin : g_merge
        assign prefix[l+1][k] = prefix[l][k] & prefix[l][k-(1<<l)];
      end else begin : g_pass
        assign prefix[l+1][k] = prefix[l][k];
      end
    end
  end

  // Carry into each bit
  logic [31:0] carry;

  for (genvar k = 0; k < 8; k++) begin : g_carry
    logic nibble_carry;

    if (k == 0) begin : g_first
      assign nibble_carry = 1'b1;
    end else begin : g_next
      assign nibble_carry = prefix[3][k-1];
    end

    assign carry[4*k]   = nibble_carry;
    assign carry[4*k+1] = nibble_carry & value[4*k];
    assign carry[4*k+2] = nibble_carry & value[4*k] & value[4*k+1];
    assign carry[4*k+3] = nibble_carry & value[4*k] & value[4*k+1] & value[4*k+2];
  end

  // Sum, held at all ones
  assign saturated = prefix[3][7];
  assign result    = (value ^ carry) | {32{saturated}};

endmodule
