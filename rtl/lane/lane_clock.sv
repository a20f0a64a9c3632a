// ============================================================================
// lane_clock.sv : lane clock roots, rate mux and test muxes
// ============================================================================

module lane_clock (
  input  logic rxclk_f,
  input  logic rxclk_h,
  input  logic core_clk,
  input  logic axi_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rx_rst_n,
  input  logic rate_select,
  output logic word_clock,
  output logic core_clock,
  output logic axi_clock,
  output logic enable_f,
  output logic enable_h
);

  logic clock_f;
  logic clock_h;
  logic merged_clock;
  logic rate_reset;
  logic switch_select;

  // rate sources
  clock_test_mux u_test_f (
    .clock      (rxclk_f),
    .scan_clock (scan_clk),
    .test_mode  (test_mode),
    .clock_out  (clock_f)
  );

  clock_test_mux u_test_h (
    .clock      (rxclk_h),
    .scan_clock (scan_clk),
    .test_mode  (test_mode),
    .clock_out  (clock_h)
  );

  // select forced to rxclk_f in rx_rst_n
  // The applied rate is a word clock flop, and the word clock needs a known
  // select to run, so the force counts rxclk_f edges instead. Sixteen edges
  // (14.5 ns) outlast any switch in progress (8.13 ns), so a switch is never
  // reversed part way.
  reset_delay #(
    .STAGES (16)
  ) u_rate_reset (
    .clock      (clock_f),
    .test_mode  (test_mode),
    .reset_in_n (rx_rst_n),
    .reset_out  (rate_reset)
  );

  assign switch_select = rate_select & ~rate_reset;

  // rate mux
  clock_switch u_switch (
    .clock_f   (clock_f),
    .clock_h   (clock_h),
    .select    (switch_select),
    .clock_out (merged_clock),
    .enable_f  (enable_f),
    .enable_h  (enable_h)
  );

  // word clock root
  clock_test_mux u_test_word (
    .clock      (merged_clock),
    .scan_clock (scan_clk),
    .test_mode  (test_mode),
    .clock_out  (word_clock)
  );

  // core and register clock roots
  clock_test_mux u_test_core (
    .clock      (core_clk),
    .scan_clock (scan_clk),
    .test_mode  (test_mode),
    .clock_out  (core_clock)
  );

  clock_test_mux u_test_axi (
    .clock      (axi_clk),
    .scan_clock (scan_clk),
    .test_mode  (test_mode),
    .clock_out  (axi_clock)
  );

endmodule
