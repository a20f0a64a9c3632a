// ============================================================================
// clock_test_mux.sv : scan clock select at a clock root
// ============================================================================

module clock_test_mux (
  input  logic clock,
  input  logic scan_clock,
  input  logic test_mode,
  output logic clock_out
);

  logic test_mode_n;

  INVx2_ASAP7_75t_R u_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clock),
    .A2 (test_mode_n),
    .B1 (scan_clock),
    .B2 (test_mode),
    .Y  (clock_out)
  );

endmodule
