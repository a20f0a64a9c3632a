// ============================================================================
// clock_switch.sv : glitch-free two-source clock mux
// ============================================================================

module clock_switch (
  input  logic clock_f,
  input  logic clock_h,
  input  logic select,
  output logic clock_out,
  output logic enable_f,
  output logic enable_h
);

  logic [1:0] sync_f;
  logic [1:0] sync_h;
  logic       request_f;
  logic       request_h;
  logic       gated_f;
  logic       gated_h;

  // Enable flops carry no reset: they settle from a known select within
  // four cycles of their own clock, so the word clock runs during reset.

  // rxclk_f side
  assign request_f = ~select & ~enable_h;

  always_ff @(posedge clock_f) begin
    sync_f <= {sync_f[0], request_f};
  end

  always_ff @(negedge clock_f) begin
    enable_f <= sync_f[1];
  end

  AND2x2_ASAP7_75t_R u_gate_f (
    .A (clock_f),
    .B (enable_f),
    .Y (gated_f)
  );

  // rxclk_h side
  assign request_h = select & ~enable_f;

  always_ff @(posedge clock_h) begin
    sync_h <= {sync_h[0], request_h};
  end

  always_ff @(negedge clock_h) begin
    enable_h <= sync_h[1];
  end

  AND2x2_ASAP7_75t_R u_gate_h (
    .A (clock_h),
    .B (enable_h),
    .Y (gated_h)
  );

  // merge
  OR2x2_ASAP7_75t_R u_merge (
    .A (gated_f),
    .B (gated_h),
    .Y (clock_out)
  );

endmodule
