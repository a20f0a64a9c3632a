// ==========================================================================
// phy_source_pkg.sv : PHY stimulus, PRBS words with errors and samples
// ==========================================================================

package phy_source_pkg;
  import pam4_pkg::*;

  class phy_source;
    int         lane;
    bit         long_pattern;
    prbs_stream stream;
    int         mean[4];
    int         spread = 2;

    // Hazard mode draws each code from two neighbours of the level mean,
    // so that slots hit one bin or one row in consecutive words.
    bit         hazard;
    bit         garbage;

    word_t      reference;
    word_t      received;
    codes_t     codes;

    int         error_symbols[$];
    int         error_levels[$];

    function new(int lane, bit long_pattern = 0);
      this.lane = lane;
      spread = 2;
      hazard = 0;
      garbage = 0;
      for (int l = 0; l < 4; l++)
        mean[l] = 8 + 16 * l + lane - 4;
      set_pattern(long_pattern);
    endfunction

    function void set_pattern(bit long_pattern);
      bit [30:0] state;
      this.long_pattern = long_pattern;
      do state = $urandom(); while (state[12:0] == 0 || state == 0);
      stream = new(long_pattern, state);
    endfunction

    // Errors for the next word: count symbols stepped across one eye
    function void cross_eye(int eye, int count);
      int taken[int];
      word_t ahead = peek();
      for (int n = 0; n < 48 && count > 0; n++) begin
        int j = $urandom_range(47);
        bit [1:0] r = symbol(ahead, j);
        if (taken.exists(j)) continue;
        if (r == eye || r == eye + 1) begin
          taken[j] = 1;
          error_symbols.push_back(j);
          error_levels.push_back(r == eye ? eye + 1 : eye);
          count--;
        end
      end
    endfunction

    // Errors for the next word: count symbols at any wrong level
    function void corrupt(int count);
      int taken[int];
      word_t ahead = peek();
      while (count > 0) begin
        int j = $urandom_range(47);
        bit [1:0] r = symbol(ahead, j);
        bit [1:0] d;
        if (taken.exists(j)) continue;
        do d = $urandom(); while (d == r);
        taken[j] = 1;
        error_symbols.push_back(j);
        error_levels.push_back(d);
        count--;
      end
    endfunction

    // The next reference word, without taking it
    function word_t peek();
      prbs_stream copy = new(long_pattern, stream.history);
      return copy.next_word();
    endfunction

    function int code_of(bit [1:0] level);
      int c;
      if (hazard)
        c = mean[level] + $urandom_range(1);
      else
        c = mean[level] + $urandom_range(2 * spread) - spread;
      if (c < 0) c = 0;
      if (c > 63) c = 63;
      return c;
    endfunction

    // Next word: symbols at the pins and the eight ADC codes
    function void next();
      reference = stream.next_word();
      received = reference;
      if (garbage)
        for (int j = 0; j < 48; j++)
          received[2*j +: 2] = $urandom();
      foreach (error_symbols[n])
        received[2*error_symbols[n] +: 2] = error_levels[n];
      error_symbols.delete();
      error_levels.delete();
      for (int i = 0; i < 8; i++)
        codes[6*i +: 6] = code_of(symbol(reference, 6*i));
    endfunction
  endclass

endpackage
