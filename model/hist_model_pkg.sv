// ==========================================================================
// hist_model_pkg.sv : reference model of the histogram engine
// ==========================================================================

package hist_model_pkg;
  import pam4_pkg::*;

  localparam int SLOTS = 8;
  localparam int BINS  = 1024;
  localparam longint unsigned LIMIT = 64'hFFFF_FFFF;

  class hist_model;
    longint unsigned copy[SLOTS][BINS];
    bit              sat[SLOTS];

    // Run state as loaded by START
    bit              running;
    bit              done;
    int              lane;
    longint unsigned length;
    longint unsigned count;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (copy[i, b]) copy[i][b] = 0;
      foreach (sat[i]) sat[i] = 0;
    endfunction

    // core_rst_n: the engine stops, its copies of the run return to 0
    function void reset();
      running = 0;
      done = 0;
      lane = 0;
      length = 0;
      count = 0;
      foreach (sat[i]) sat[i] = 0;
    endfunction

    function void start(int lane, longint unsigned length);
      this.lane = lane;
      this.length = length;
      count = 0;
      done = (length == 0);
      running = (length != 0);
    endfunction

    function void stop();
      running = 0;
      done = 1;
    endfunction

    // Slot i takes entry i; the increment holds at the limit and flags it
    function void bin_word(entries_t entries);
      for (int i = 0; i < SLOTS; i++) begin
        int b = entries[10*i +: 10];
        if (copy[i][b] == LIMIT)
          sat[i] = 1;
        else
          copy[i][b]++;
      end
    endfunction

    // One word of the run's lane while RUNNING
    function void take(int tag, entries_t entries);
      if (!running || tag != lane) return;
      bin_word(entries);
      count++;
      if (count == length) begin
        running = 0;
        done = 1;
      end
    endfunction

    function longint unsigned sum(int b);
      longint unsigned total = 0;
      for (int i = 0; i < SLOTS; i++) total += copy[i][b];
      return total;
    endfunction

    function bit [7:0] sat_flags();
      bit [7:0] f;
      for (int i = 0; i < SLOTS; i++) f[i] = sat[i];
      return f;
    endfunction
  endclass

endpackage
