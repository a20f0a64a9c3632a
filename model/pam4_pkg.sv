// ==========================================================================
// pam4_pkg.sv : PAM4 symbol maps, PRBS patterns and error figures
// ==========================================================================

package pam4_pkg;

  localparam int SYMBOLS = 48;
  localparam int SAMPLES = 8;
  localparam int BITS    = 2 * SYMBOLS;

  typedef bit [2*SYMBOLS-1:0] word_t;
  typedef bit [6*SAMPLES-1:0] codes_t;
  typedef bit [10*SAMPLES-1:0] entries_t;

  // Gray pair {b(2j), b(2j+1)} to level: 00 0, 01 1, 11 2, 10 3
  function automatic bit [1:0] level_of_pair(bit [1:0] pair);
    return {pair[1], pair[1] ^ pair[0]};
  endfunction

  function automatic bit [1:0] pair_of_level(bit [1:0] level);
    return {level[1], level[1] ^ level[0]};
  endfunction

  function automatic bit [1:0] symbol(word_t word, int j);
    return word[2*j +: 2];
  endfunction

  // Per-word error figures
  typedef struct packed {
    bit [5:0] symbols;
    bit [5:0] eye0;
    bit [5:0] eye1;
    bit [5:0] eye2;
    bit [6:0] bits;
  } figures_t;

  function automatic figures_t compare(word_t reference, word_t received);
    figures_t f = '0;
    for (int j = 0; j < SYMBOLS; j++) begin
      bit [1:0] r = symbol(reference, j);
      bit [1:0] d = symbol(received, j);
      bit [1:0] low = (d < r) ? d : r;
      bit [1:0] high = (d < r) ? r : d;
      bit [1:0] flips = pair_of_level(d) ^ pair_of_level(r);
      if (d != r) f.symbols++;
      if (low <= 0 && 0 < high) f.eye0++;
      if (low <= 1 && 1 < high) f.eye1++;
      if (low <= 2 && 2 < high) f.eye2++;
      f.bits += flips[0] + flips[1];
    end
    return f;
  endfunction

  // Entry {previous level, current level, code} of each sample
  function automatic entries_t entries_of(word_t reference, bit [1:0] last_level, codes_t codes);
    entries_t e;
    for (int i = 0; i < SAMPLES; i++) begin
      bit [1:0] p = (i == 0) ? last_level : symbol(reference, 6*i - 1);
      bit [1:0] q = symbol(reference, 6*i);
      e[10*i +: 10] = {p, q, codes[6*i +: 6]};
    end
    return e;
  endfunction

  // ------------------------------------------------------------------------
  // PRBS13Q and PRBS31Q bit stream
  // ------------------------------------------------------------------------

  // history[k] holds b(n-1-k) for the next bit n
  class prbs_stream;
    bit        long_pattern;
    bit [30:0] history;

    function new(bit long_pattern = 0, bit [30:0] state = 31'h1);
      this.long_pattern = long_pattern;
      history = state;
    endfunction

    function bit next_bit();
      bit b;
      if (long_pattern)
        b = history[27] ^ history[30];
      else
        b = history[0] ^ history[1] ^ history[11] ^ history[12];
      history = {history[29:0], b};
      return b;
    endfunction

    function word_t next_word();
      word_t w;
      for (int j = 0; j < SYMBOLS; j++) begin
        bit msb = next_bit();
        bit lsb = next_bit();
        w[2*j +: 2] = level_of_pair({msb, lsb});
      end
      return w;
    endfunction

    // Self-seed: the word's last stream bits become the state
    function void seed(word_t w);
      for (int j = 0; j < SYMBOLS; j++) begin
        bit [1:0] pair = pair_of_level(symbol(w, j));
        history = {history[29:0], pair[1]};
        history = {history[29:0], pair[0]};
      end
    endfunction
  endclass

endpackage
