// ==========================================================================
// word_clock.sv : recovered word clock with phase and frequency offset
// ==========================================================================

module word_clock (
  input  bit  run,
  input  var real period_ns,
  input  var real phase_ns,
  output bit  clk
);

  real    origin;
  longint cycle;

  // Edges are placed on an absolute grid, so rounding to the time
  // precision never accumulates into a frequency error.
  initial begin
    clk = 0;
    wait (run);
    #(phase_ns);
    origin = $realtime;
    cycle = 0;
    forever begin
      clk = 1;
      #(origin + (cycle + 0.5) * period_ns - $realtime);
      clk = 0;
      cycle++;
      #(origin + cycle * period_ns - $realtime);
    end
  end

endmodule
