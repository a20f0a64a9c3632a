// ==========================================================================
// lane_model_pkg.sv : reference model of one lane's receive side
// ==========================================================================

package lane_model_pkg;
  import pam4_pkg::*;

  // Totals in snapshot register order
  localparam int T_WORDS   = 0;
  localparam int T_SYMBOLS = 1;
  localparam int T_SYM_ERR = 2;
  localparam int T_EYE     = 3;
  localparam int T_BIT_ERR = 6;
  localparam int T_RELOCKS = 7;
  localparam int T_COUNT   = 8;
  localparam int T_SUM     = 24;
  localparam int T_SQUARES = 40;
  localparam int TOTALS    = 56;

  typedef longint unsigned totals_t[TOTALS];

  typedef enum int {SEARCH, VERIFY, LOCKED} lock_e;

  typedef struct {
    int       word;
    entries_t entries;
    figures_t figures;
    bit       trigger;
  } locked_word_t;

  // Register word address of each total, LO word first
  function automatic int address_of(int t);
    if (t < T_RELOCKS) return 8 + 2 * t;
    if (t == T_RELOCKS) return 'h16;
    if (t < T_SUM) return 'h40 + 8 * (t - T_COUNT);
    if (t < T_SQUARES) return 'h42 + 8 * (t - T_SUM);
    return 'h44 + 8 * (t - T_SQUARES);
  endfunction

  function automatic int width_of(int t);
    if (t == T_RELOCKS) return 32;
    if (t < T_RELOCKS) return 48;
    if (t < T_SUM) return 36;
    if (t < T_SQUARES) return 42;
    return 48;
  endfunction

  function automatic string name_of(int t);
    string names[8] = '{"WORDS", "SYMBOLS", "SYM_ERR", "EYE0_ERR", "EYE1_ERR", "EYE2_ERR", "BIT_ERR", "RELOCKS"};
    if (t < T_COUNT) return names[t];
    if (t < T_SUM) return $sformatf("COUNT[%0d]", t - T_COUNT);
    if (t < T_SQUARES) return $sformatf("SUM[%0d]", t - T_SUM);
    return $sformatf("SQUARES[%0d]", t - T_SQUARES);
  endfunction

  class lane_model;
    int           lane;

    // Controls applied on the receive side
    bit           rate;
    bit           long_pattern;
    bit           trig_en;
    int           trig_level;

    lock_e        state;
    int           holdoff;
    int           verified;
    int           bad_run;
    prbs_stream   reference;
    bit [1:0]     last_level;
    int           words_taken;

    // Locked words, their running totals, and the words at the start of
    // each acquisition that the lane did not count (its lock came later)
    locked_word_t stream[$];
    totals_t      prefix[$];
    int           skip_lo[$];
    int           skip_hi[$];

    // Open acquisition: stream index of its first locked word, or -1
    int           acquiring;
    bit           acquisition_open;

    // Counter base: the last CLEAR or reset, as a range until resolved
    int           base_lo;
    int           base_hi;

    function new(int lane);
      totals_t zero = '{default: 0};
      this.lane = lane;
      words_taken = 0;
      last_level = 0;
      reference = new();
      prefix.push_back(zero);
      reset();
    endfunction

    // rx_rst_n: reset controls, unlock, counters and snapshot to 0
    function void reset();
      rate = 0;
      long_pattern = 0;
      trig_en = 0;
      trig_level = 0;
      restart();
      base_lo = stream.size();
      base_hi = stream.size();
    endfunction

    // Pattern or rate change, or reset: SEARCH without a RELOCKS count
    function void restart();
      state = SEARCH;
      holdoff = 0;
      verified = 0;
      bad_run = 0;
      acquisition_open = 1;
      acquiring = -1;
    endfunction

    function bit fires(figures_t f);
      int level = trig_level < 1 ? 1 : trig_level;
      return trig_en && f.symbols >= level;
    endfunction

    // One word at the lane's pins; returns 1 when it is counted
    function bit take(word_t received, codes_t codes, output locked_word_t locked);
      figures_t f;
      word_t    expected;
      words_taken++;
      case (state)
        SEARCH: begin
          if (holdoff > 0) begin
            holdoff--;
            return 0;
          end
          reference = new(long_pattern);
          reference.seed(received);
          last_level = symbol(received, 47);
          state = VERIFY;
          verified = 0;
          return 0;
        end
        VERIFY: begin
          expected = reference.next_word();
          f = compare(expected, received);
          last_level = symbol(expected, 47);
          // The checker judges a word two stages after capture, so the
          // word three after a failed one is the next seed.
          if (f.symbols != 0) begin
            state = SEARCH;
            holdoff = 2;
            return 0;
          end
          verified++;
          if (verified == 4) begin
            state = LOCKED;
            bad_run = 0;
            if (acquisition_open && acquiring < 0) acquiring = stream.size();
          end
          return 0;
        end
        default: begin
          expected = reference.next_word();
          f = compare(expected, received);
          locked.word = words_taken - 1;
          locked.entries = entries_of(expected, last_level, codes);
          locked.figures = f;
          locked.trigger = fires(f);
          last_level = symbol(expected, 47);
          bad_run = (f.symbols >= 8) ? bad_run + 1 : 0;
          add(locked, bad_run == 4);
          if (bad_run == 4) begin
            state = SEARCH;
            holdoff = 2;
            acquisition_open = 0;
            acquiring = -1;
          end
          return 1;
        end
      endcase
    endfunction

    function void add(locked_word_t w, bit lost);
      totals_t t = prefix[prefix.size() - 1];
      t[T_WORDS] += 1;
      t[T_SYMBOLS] += 48;
      t[T_SYM_ERR] += w.figures.symbols;
      t[T_EYE] += w.figures.eye0;
      t[T_EYE + 1] += w.figures.eye1;
      t[T_EYE + 2] += w.figures.eye2;
      t[T_BIT_ERR] += w.figures.bits;
      t[T_RELOCKS] += lost;
      for (int i = 0; i < 8; i++) begin
        bit [9:0] e = w.entries[10*i +: 10];
        int c = e[9:6];
        longint unsigned code = e[5:0];
        t[T_COUNT + c] += 1;
        t[T_SUM + c] += code;
        t[T_SQUARES + c] += code * code;
      end
      stream.push_back(w);
      prefix.push_back(t);
    endfunction

    // ----------------------------------------------------------------------
    // Totals over stream words [first, last) that the lane counted
    // ----------------------------------------------------------------------

    function void totals(int first, int last, int open_skip, output totals_t t);
      t = '{default: 0};
      if (last <= first) return;
      for (int n = 0; n < TOTALS; n++)
        t[n] = prefix[last][n] - prefix[first][n];
      foreach (skip_lo[s])
        subtract(t, first, last, skip_lo[s], skip_hi[s]);
      if (acquiring >= 0 && open_skip > 0)
        subtract(t, first, last, acquiring, acquiring + open_skip);
    endfunction

    function void subtract(ref totals_t t, input int first, int last, int lo, int hi);
      if (lo < first) lo = first;
      if (hi > last) hi = last;
      if (hi <= lo) return;
      for (int n = 0; n < TOTALS; n++)
        t[n] -= prefix[hi][n] - prefix[lo][n];
    endfunction

    function int words_between(int first, int last, int open_skip);
      totals_t t;
      int count;
      if (last <= first) return 0;
      count = last - first;
      foreach (skip_lo[s])
        count -= overlap(first, last, skip_lo[s], skip_hi[s]);
      if (acquiring >= 0 && open_skip > 0)
        count -= overlap(first, last, acquiring, acquiring + open_skip);
      return count;
    endfunction

    function int overlap(int first, int last, int lo, int hi);
      if (lo < first) lo = first;
      if (hi > last) hi = last;
      return (hi > lo) ? hi - lo : 0;
    endfunction

    // Find the word boundaries that explain a snapshot: the boundary lies
    // in [last_lo, last_hi] and the base in [base_lo, base_hi]; an open
    // acquisition may have skipped up to its whole length. Where sparse
    // errors leave several boundaries possible, all of them are kept.
    int found_last_lo;
    int found_last_hi;
    int found_base_lo;
    int found_base_hi;
    int found_skip_lo;
    int found_skip_hi;

    function bit explain(totals_t seen, int fields, int last_lo, int last_hi);
      totals_t t;
      int skips;
      bit any = 0;
      if (last_lo < 0) last_lo = 0;
      if (last_hi > stream.size()) last_hi = stream.size();
      skips = (acquiring >= 0) ? stream.size() - acquiring : 0;
      for (int b = base_lo; b <= base_hi; b++)
        for (int s = 0; s <= skips; s++)
          for (int k = last_lo; k <= last_hi; k++) begin
            if (k < b) continue;
            if (words_between(b, k, s) != seen[T_WORDS]) continue;
            totals(b, k, s, t);
            if (!same(t, seen, fields)) continue;
            if (!any) begin
              found_last_lo = k;
              found_last_hi = k;
              found_base_lo = b;
              found_base_hi = b;
              found_skip_lo = s;
              found_skip_hi = s;
            end
            any = 1;
            if (k < found_last_lo) found_last_lo = k;
            if (k > found_last_hi) found_last_hi = k;
            if (b > found_base_hi) found_base_hi = b;
            if (s < found_skip_lo) found_skip_lo = s;
            if (s > found_skip_hi) found_skip_hi = s;
          end
      return any;
    endfunction

    function bit same(totals_t a, totals_t b, int fields);
      for (int n = 0; n < fields; n++)
        if (a[n] != b[n]) return 0;
      return 1;
    endfunction

    // Counters restarted at an unknown word in [lo, hi]; any open
    // acquisition lies before it
    function void rebase(int lo, int hi);
      if (lo < 0) lo = 0;
      if (hi > stream.size()) hi = stream.size();
      base_lo = lo;
      base_hi = hi;
      acquiring = -1;
      acquisition_open = 0;
    endfunction

    // After a matched snapshot: narrow the base, and close the acquisition
    // once its skip is known and the lane's lock lies before the boundary
    function void settle(bit cleared);
      base_lo = cleared ? found_last_lo : found_base_lo;
      base_hi = cleared ? found_last_hi : found_base_hi;
      if (acquiring >= 0 && found_skip_lo == found_skip_hi && acquiring + found_skip_lo < found_last_lo)
        resolve(found_skip_lo);
    endfunction

    // The acquisition started at index acquiring skipped count words
    function void resolve(int count);
      if (acquiring < 0) return;
      if (count > 0) begin
        skip_lo.push_back(acquiring);
        skip_hi.push_back(acquiring + count);
      end
      acquiring = -1;
      acquisition_open = 0;
    endfunction

    function bit counted(int index);
      foreach (skip_lo[s])
        if (index >= skip_lo[s] && index < skip_hi[s]) return 0;
      return 1;
    endfunction
  endclass

endpackage
