// ==========================================================================
// phy_lane.sv : PHY side of one lane, word clocks, data, trigger
// ==========================================================================

module phy_lane #(parameter int INDEX = 0) (
  input  bit          run,
  output bit          rxclk_f,
  output bit          rxclk_h,
  output logic [95:0] phy_symbols,
  output logic [47:0] phy_samples,
  input  logic        err_trigger
);
  import redshank_tb_pkg::*;

  real phase_f;
  real phase_h;
  real period_f;
  real period_h;
  real rise_time;
  bit  clock_f;
  bit  clock_h;
  bit  hold = 0;
  bit  park = 0;
  bit  held_f = 0;
  bit  held_h = 0;

  // Each lane gets its own phase and a small frequency offset, so that
  // the crossings see every alignment with the core clock.
  initial begin
    phase_f = $urandom_range(900) / 1000.0;
    phase_h = $urandom_range(1800) / 1000.0;
    period_f = RXCLK_F_NS * (1.0 + (INDEX - 3.5) * 20.0e-6);
    period_h = RXCLK_H_NS * (1.0 - (INDEX - 3.5) * 15.0e-6);
    rise_time = 0;
    phy_symbols = '0;
    phy_samples = '0;
  end

  // Word clocks on an absolute grid, so rounding to the time precision
  // never accumulates into a frequency error. A stop ends a clock after a
  // whole low phase, and the clock starts again with a rising edge and a
  // new grid, as a PHY does that stops the clocks of an idle lane.
  bit stop_f = 0;
  bit stop_h = 0;

  initial begin
    real    origin;
    longint cycle;
    clock_f = 0;
    wait (run);
    #(phase_f);
    forever begin
      origin = $realtime;
      cycle = 0;
      while (!stop_f) begin
        clock_f = 1;
        #(origin + (cycle + 0.5) * period_f - $realtime);
        clock_f = 0;
        cycle++;
        #(origin + cycle * period_f - $realtime);
      end
      rise_time = 0;
      wait (!stop_f);
    end
  end

  initial begin
    real    origin;
    longint cycle;
    clock_h = 0;
    wait (run);
    #(phase_h);
    forever begin
      origin = $realtime;
      cycle = 0;
      while (!stop_h) begin
        clock_h = 1;
        #(origin + (cycle + 0.5) * period_h - $realtime);
        clock_h = 0;
        cycle++;
        #(origin + cycle * period_h - $realtime);
      end
      rise_time = 0;
      wait (!stop_h);
    end
  end

  // Stopped clocks: hold is taken at a falling edge, so no pulse is cut
  // short, and the pins then stay at park until hold is dropped
  always @(negedge clock_f) held_f <= hold;
  always @(negedge clock_h) held_h <= hold;

  assign rxclk_f = held_f ? park : clock_f;
  assign rxclk_h = held_h ? park : clock_h;

  // Trigger is read just after the edge, the word changes 100 ps after it
  task automatic word_edge();
    #0.05;
    lanes[INDEX].sample_trigger(err_trigger);
    #0.05;
    lanes[INDEX].present();
    phy_symbols = lanes[INDEX].src.received;
    phy_samples = lanes[INDEX].src.codes;
  endtask

  always @(posedge rxclk_f)
    if (lanes[INDEX] != null)
      if (!lanes[INDEX].phy_rate) word_edge();

  always @(posedge rxclk_h)
    if (lanes[INDEX] != null)
      if (lanes[INDEX].phy_rate) word_edge();

  // A trigger pulse lasts a whole number of word clocks of the applied rate,
  // unless a clock stopped during it
  always @(posedge err_trigger) rise_time = $realtime;

  always @(negedge err_trigger)
    if (lanes[INDEX] != null)
      if (lanes[INDEX].watch && rise_time > 0) begin
      real words;
      words = ($realtime - rise_time) / lanes[INDEX].period();
      expect_true(words > 0.9 && (words - $floor(words + 0.5)) < 0.05 && ($floor(words + 0.5) - words) < 0.05,
                  $sformatf("lane %0d err_trigger pulse of %.3f ns is not a whole number of %.4f ns word clocks",
                            INDEX, $realtime - rise_time, lanes[INDEX].period()));
    end

endmodule
