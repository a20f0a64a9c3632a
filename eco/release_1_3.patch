diff -ru a/model/lane_model_pkg.sv b/model/lane_model_pkg.sv
--- a/model/lane_model_pkg.sv
+++ b/model/lane_model_pkg.sv
@@ -62,6 +62,10 @@
     bit           trig_en;
     int           trig_level;
 
+    // Threshold of the load's word, which a load leaves at the old level
+    bit           holding;
+    int           held_level;
+
     lock_e        state;
     int           holdoff;
     int           verified;
@@ -101,6 +105,7 @@
       long_pattern = 0;
       trig_en = 0;
       trig_level = 0;
+      holding = 0;
       restart();
       base_lo = stream.size();
       base_hi = stream.size();
@@ -116,13 +121,31 @@
       acquiring = -1;
     endfunction
 
-    function bit fires(figures_t f);
-      int level = trig_level < 1 ? 1 : trig_level;
-      return trig_en && f.symbols >= level;
+    // Load whose word is the next one taken. TRIG_EN and the choice of
+    // losses of lock act from that word, the threshold from the one after.
+    function void load(bit enable, int level);
+      held_level = trig_level;
+      holding = 1;
+      trig_en = enable;
+      trig_level = level;
+    endfunction
+
+    function bit fires(figures_t f, bit lost);
+      int level = holding ? held_level : trig_level;
+      if (level < 1) level = 1;
+      if (!trig_en) return 0;
+      if (trig_level == 0) return lost;
+      return f.symbols >= level;
     endfunction
 
     // One word at the lane's pins; returns 1 when it is counted
     function bit take(word_t received, codes_t codes, output locked_word_t locked);
+      bit counted = judge(received, codes, locked);
+      holding = 0;
+      return counted;
+    endfunction
+
+    function bit judge(word_t received, codes_t codes, output locked_word_t locked);
       figures_t f;
       word_t    expected;
       words_taken++;
@@ -164,9 +187,9 @@
           locked.word = words_taken - 1;
           locked.entries = entries_of(expected, last_level, codes);
           locked.figures = f;
-          locked.trigger = fires(f);
           last_level = symbol(expected, 47);
           bad_run = (f.symbols >= 8) ? bad_run + 1 : 0;
+          locked.trigger = fires(f, bad_run == 4);
           add(locked, bad_run == 4);
           if (bad_run == 4) begin
             state = SEARCH;
diff -ru a/rtl/lane/lane_regs.sv b/rtl/lane/lane_regs.sv
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -36,7 +36,7 @@
   input  logic [15:0][47:0]   squares_snapshot
 );
 
-  localparam logic [31:0] LANE_ID = 32'h4C4E_0100;
+  localparam logic [31:0] LANE_ID = 32'h4C4E_0101;
 
   // ------------------------------------------------------------------------
   // Receive-side reset as seen here
diff -ru a/rtl/lane/redshank_lane.sv b/rtl/lane/redshank_lane.sv
--- a/rtl/lane/redshank_lane.sv
+++ b/rtl/lane/redshank_lane.sv
@@ -215,6 +215,7 @@
     .level         (trigger_level),
     .word_valid    (locked),
     .symbol_errors (symbol_errors),
+    .relock        (relock),
     .err_trigger   (err_trigger)
   );
 
diff -ru a/rtl/lane/trigger.sv b/rtl/lane/trigger.sv
--- a/rtl/lane/trigger.sv
+++ b/rtl/lane/trigger.sv
@@ -9,12 +9,13 @@
   input  logic [5:0] level,
   input  logic       word_valid,
   input  logic [5:0] symbol_errors,
+  input  logic       relock,
   output logic       err_trigger
 );
 
   logic [5:0] threshold;
 
-  // levels 0 and 1 both fire on any error
+  // level 0 fires on a loss of lock; as a threshold it counts as 1
   always_ff @(posedge clock) begin
     if (!reset_n) begin
       threshold <= 6'd1;
@@ -27,7 +28,7 @@
     if (!reset_n) begin
       err_trigger <= 1'b0;
     end else begin
-      err_trigger <= enable && word_valid && symbol_errors >= threshold;
+      err_trigger <= enable && ((level == 6'd0) ? relock : (word_valid && symbol_errors >= threshold));
     end
   end
 
diff -ru a/rtl/top/top_regs.sv b/rtl/top/top_regs.sv
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -31,7 +31,7 @@
   input  logic [31:0] core_answer_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5253_0102;
 
   localparam logic [2:0] ID_WORD     = 3'd0;
   localparam logic [2:0] CTRL_WORD   = 3'd1;
diff -ru a/tb/lane_tb.sv b/tb/lane_tb.sv
--- a/tb/lane_tb.sv
+++ b/tb/lane_tb.sv
@@ -199,21 +199,35 @@
     end
     $display("FIGURE lane_symbols_per_word %.3f", real'(t[T_SYMBOLS]) / t[T_WORDS]);
     $display("FIGURE lane_samples_per_word %.3f", real'(samples) / t[T_WORDS]);
-    $display("FIGURE lane_trigger_latency %0d", lane.latency);
+    $display("FIGURE lane_trigger_latency %0d", lane.latency_max > 0 ? lane.latency_max : lane.latency);
   endtask
 
   task automatic test_workload();
     bit [31:0] value;
+    totals_t seen;
     power_up();
     agent.read(LANE_ID, value);
-    expect_equal(value, 32'h4C4E0100, "LANE_ID");
+    expect_equal(value, 32'h4C4E0101, "LANE_ID");
     agent.read(STATUS, value);
     expect_equal(value & 32'h1e, 0, "STATUS after power-up");
+
+    // Snapshot registers before the first SNAPSHOT
+    agent.read_totals(TOTALS, seen);
+    for (int t = 0; t < TOTALS; t++)
+      expect_equal(seen[t], 0, {name_of(t), " before the first SNAPSHOT"});
+
     agent.set_ctrl(0, 0, 1, 0);
     agent.wait_status(ST_RATE_BUSY, 0, 300, "trigger load");
     agent.wait_status(ST_LOCKED, 1, 300, "first lock");
     lane.start_watch();
     agent.snapshot(0, TOTALS, "first lock");
+
+    // One loss of lock at TRIG_LEVEL 0
+    repeat (4) begin
+      lane.src.corrupt(12);
+      agent.words(1);
+    end
+    agent.wait_status(ST_LOCKED, 1, 300, "relock after four bad words");
     agent.traffic(300);
     agent.snapshot(0, TOTALS, "errors on every eye");
     agent.set_ctrl(0, 0, 1, 3);
@@ -686,7 +700,7 @@
         expect_true(resp == NONE, {what, ": answered, where it must be dropped"});
       end else begin
         expect_true(resp == OKAY, $sformatf("%s: response %0d, expected OKAY (-1 for none)", what, resp));
-        expect_equal(rdata, 32'h4C4E0100, what);
+        expect_equal(rdata, 32'h4C4E0101, what);
       end
       agent.read(STATUS, value);
       expect_equal(value[ST_LOCKED], 1, {what, ": LOCKED through axi_rst_n"});
@@ -852,7 +866,7 @@
 
     // Register map
     agent.read(LANE_ID, value);
-    expect_equal(value, 32'h4C4E0100, "LANE_ID");
+    expect_equal(value, 32'h4C4E0101, "LANE_ID");
     agent.refused(1, LANE_ID, 1, "write to LANE_ID");
     agent.refused(1, STATUS, 1, "write to STATUS");
     agent.refused(1, 8'h08, 1, "write to a snapshot register");
@@ -1011,7 +1025,7 @@
       u_phy.park = park;
       scan_access(0, LANE_ID, 0, value, resp);
       expect_equal(resp, OKAY, {what, ": LANE_ID answer on scan_clk"});
-      expect_equal(value, 32'h4C4E0100, {what, ": LANE_ID on scan_clk"});
+      expect_equal(value, 32'h4C4E0101, {what, ": LANE_ID on scan_clk"});
       scan_access(0, 8'h04, 0, value, resp);
       expect_equal(resp, SLVERR, {what, ": unmapped read on scan_clk"});
       scan_rate(1, what);
@@ -1027,6 +1041,627 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // Trigger: loads placed on the word clock
+  // ------------------------------------------------------------------------
+
+  // err_trigger for word w is registered at the fourth word clock edge
+  // after the edge that presents it, and sampled by the PHY at that edge
+  localparam int TRIGGER_EDGE = 4;
+
+  int  last_word = -1;
+  real last_rise = 0;
+  int  load_offset = 0;
+
+  always @(posedge rxclk_f)
+    if (lane != null && !lane.phy_rate) begin
+      last_word = lane.edge_count;
+      last_rise = $realtime;
+    end
+
+  function automatic bit [31:0] ctrl_value(bit rate, bit long_pattern, bit enable, int level);
+    return {18'd0, 6'(level), 5'd0, enable, long_pattern, rate};
+  endfunction
+
+  // Request edge at least lead axi_clk edges ahead, between low and high
+  // of an rxclk_f period after an rxclk_f edge, and the words presented
+  // before it. A request taken clear of every word clock edge lands its
+  // load a fixed number of word clocks later, which calibrate() measures.
+  task automatic place(input int lead, input real low, input real high,
+                       output longint edge_number, output int words_before);
+    real period = u_phy.period_f;
+    real start;
+    if (lane.phy_rate) fail("placed request at rate 1");
+    @(posedge axi_clk);
+    #0.2;
+    start = axi_rise[axi_edges % 256];
+    for (int j = lead; j < lead + 200; j++) begin
+      real since = start + j * 2 * core_period - last_rise;
+      int  count = int'($floor(since / period));
+      real phase = since / period - count;
+      if (phase > low && phase < high) begin
+        edge_number = axi_edges + j;
+        words_before = last_word + 1 + count;
+        return;
+      end
+    end
+    fail("no axi_clk edge in the phase window");
+  endtask
+
+  // Write taken at a chosen axi_clk edge
+  task automatic placed_write(input int addr, input bit [31:0] value, input longint edge_number);
+    if (axi_edges >= edge_number - 1) fail("placed request too late");
+    while (axi_edges < edge_number - 1) @(posedge axi_clk);
+    #0.1;
+    bus.csr_sel = 1;
+    bus.csr_write = 1;
+    bus.csr_addr = addr;
+    bus.csr_wdata = value;
+    bus.answer_edge = bus.edges + 2;
+    @(posedge axi_clk);
+    expect_equal(axi_edges, edge_number, "axi_clk edge of a placed request");
+    #0.1;
+    bus.csr_sel = 0;
+    bus.csr_write = 0;
+    bus.csr_addr = 0;
+    bus.csr_wdata = 0;
+    @(posedge axi_clk);
+    #0.05;
+    expect_true(bus.csr_ack === 1 && bus.csr_err === 0, "placed write answered OKAY");
+  endtask
+
+  // Unplaced trigger load over clean words
+  task automatic set_trigger(input bit enable, input int level);
+    agent.write(CTRL, ctrl_value(lane.phy_rate, lane.src.long_pattern, enable, level));
+    model.trig_en = enable;
+    model.trig_level = level;
+    agent.wait_status(ST_RATE_BUSY, 0, 300, "trigger load");
+  endtask
+
+  // Trigger edges of words first to last
+  function automatic void expect_pulses(int first, int last, int wanted[$], string what);
+    bit high[int];
+    bit want[int];
+    foreach (lane.high_at[n]) high[lane.high_at[n] - TRIGGER_EDGE] = 1;
+    foreach (wanted[n]) want[wanted[n]] = 1;
+    for (int w = first; w <= last; w++) begin
+      expect_equal(high.exists(w), want.exists(w),
+                   $sformatf("%s: err_trigger at the trigger edge of word %0d", what, w));
+      if (want.exists(w))
+        for (int d = TRIGGER_EDGE; d <= 8; d++)
+          if (high.exists(w + d - TRIGGER_EDGE)) begin
+            lane.note_latency(d);
+            break;
+          end
+    end
+  endfunction
+
+  // Errored words from the third word on, and those that fire
+  task automatic check_words(input int counts[$], input bit fire[$], input string what, output int first);
+    int wanted[$];
+    first = lane.edge_count + 3;
+    foreach (counts[n]) begin
+      if (counts[n] > 0) lane.errors_at[first + n] = counts[n];
+      if (fire[n]) wanted.push_back(first + n);
+    end
+    until_word(first + counts.size() + 3 + TRIGGER_EDGE);
+    expect_pulses(first - 2, first + counts.size() + 2, wanted, what);
+  endtask
+
+  // Four bad words and the relock
+  task automatic loss_of_lock(input int counts[4], input bit fire, input string what);
+    int first;
+    int rises = lane.rises;
+    check_words('{counts[0], counts[1], counts[2], counts[3]}, '{0, 0, 0, fire}, what, first);
+    expect_equal(lane.rises - rises, fire, {what, ": rising edges at err_trigger"});
+    agent.wait_status(ST_LOCKED, 1, 300, {what, ": relock"});
+  endtask
+
+  // Load edge from TRIG_EN 0 to 1 over words of one error (the first word
+  // that fires is the load's word), or from TRIG_LEVEL 2 to 9 over words of
+  // five (the last word that fires is the load's word). Returns the load
+  // edge less the words presented before the request edge.
+  task automatic calibration_load(input bit by_enable, input real low, input real high, output int offset);
+    longint edge_number;
+    int words_before;
+    int fired[$];
+    int m;
+    string rule = "threshold";
+    if (by_enable) rule = "TRIG_EN";
+    lane.stop_watch();
+    set_trigger(!by_enable, by_enable ? 1 : 2);
+    place(8, low, high, edge_number, words_before);
+    for (int w = words_before - 8; w < words_before + 16; w++) lane.errors_at[w] = by_enable ? 1 : 5;
+    placed_write(CTRL, ctrl_value(0, lane.src.long_pattern, 1, by_enable ? 1 : 9), edge_number);
+    model.trig_en = 1;
+    model.trig_level = by_enable ? 1 : 9;
+    until_word(words_before + 16 + TRIGGER_EDGE + 2);
+    foreach (lane.high_at[n]) begin
+      int w = lane.high_at[n] - TRIGGER_EDGE;
+      if (w >= words_before - 10 && w < words_before + 18) fired.push_back(w);
+    end
+    if (fired.size() == 0) begin
+      fail({"calibration by ", rule, ": no trigger"});
+      offset = 0;
+      return;
+    end
+    m = by_enable ? fired[0] : fired[fired.size() - 1];
+    foreach (fired[n])
+      if (fired[n] != (by_enable ? m + n : words_before - 8 + n)) begin
+        fail({"calibration by ", rule, ": words that fire are not one run"});
+        break;
+      end
+    offset = m + 3 - words_before;
+    agent.wait_status(ST_RATE_BUSY, 0, 300, "calibration load");
+  endtask
+
+  // Both rules, both halves of the phase window
+  task automatic calibrate();
+    int offsets[4];
+    for (int n = 0; n < 4; n++)
+      calibration_load(n % 2 == 0, n < 2 ? 0.35 : 0.5, n < 2 ? 0.5 : 0.65, offsets[n]);
+    load_offset = offsets[0];
+    expect_equal(offsets[1], offsets[0], "load edge by the threshold rule, against the TRIG_EN rule");
+    expect_equal(offsets[2], offsets[0], "load edge by TRIG_EN, late in the phase window");
+    expect_equal(offsets[3], offsets[0], "load edge by the threshold rule, late in the phase window");
+    $display("load edge %0d word clocks after the request edge (%0d %0d %0d %0d)", load_offset,
+             offsets[0], offsets[1], offsets[2], offsets[3]);
+    lane.start_watch();
+  endtask
+
+  // Placed trigger load, its word at position from the anchor word;
+  // errors and firing words are given as offsets from the anchor
+  task automatic placed_load(input string what, input bit old_enable, input int old_level,
+                             input bit new_enable, input int new_level, input int position,
+                             input int offsets[$], input int counts[$], input int wanted[$]);
+    longint edge_number;
+    int words_before;
+    int m;
+    int anchor;
+    int low = position;
+    int high = position;
+    int fire[$];
+    set_trigger(old_enable, old_level);
+    agent.wait_status(ST_LOCKED, 1, 300, {what, ": locked"});
+    foreach (offsets[n]) begin
+      if (offsets[n] < low) low = offsets[n];
+      if (offsets[n] > high) high = offsets[n];
+    end
+    place(8, 0.35, 0.65, edge_number, words_before);
+    m = words_before + load_offset - 3;
+    anchor = m - position;
+    if (anchor + low <= lane.edge_count + 1) fail({what, ": errors planned too late"});
+    foreach (offsets[n]) lane.errors_at[anchor + offsets[n]] = counts[n];
+    foreach (wanted[n]) fire.push_back(anchor + wanted[n]);
+    lane.load_enable_at[m] = new_enable;
+    lane.load_level_at[m] = new_level;
+    placed_write(CTRL, ctrl_value(0, lane.src.long_pattern, new_enable, new_level), edge_number);
+    until_word(anchor + high + TRIGGER_EDGE + 4);
+    expect_pulses(anchor + low - 2, anchor + high + 2, fire, what);
+    agent.wait_status(ST_RATE_BUSY, 0, 300, {what, ": load"});
+    agent.wait_status(ST_LOCKED, 1, 300, {what, ": relock"});
+  endtask
+
+  // Words around a loss of lock at offset 0
+  int lock_offsets[$] = '{-7, -6, -5, -3, -2, -1, 0};
+  int lock_counts[$]  = '{2, 10, 5, 9, 11, 8, 12};
+
+  // Errored words around the load's word
+  int word_offsets[$] = '{-2, -1, 0, 1, 2, 3};
+
+  function automatic void word_counts(int at_load, output int counts[$]);
+    counts = '{9, 5, at_load, 5, 9, 3};
+  endfunction
+
+  // Load's word one before, at and one after the loss of lock
+  task automatic lock_loads(input string name, input bit old_enable, input int old_level,
+                            input bit new_enable, input int new_level);
+    for (int position = -1; position <= 1; position++) begin
+      int wanted[$];
+      case (name)
+        "TRIG_LEVEL 0 to 1", "TRIG_LEVEL 0 to 9":
+          if (position < 0) wanted = '{-1, 0};
+          else wanted = '{0};
+        "TRIG_LEVEL 1 to 0":
+          if (position < 0) wanted = '{-7, -6, -5, -3, -2, 0};
+          else wanted = '{-7, -6, -5, -3, -2, -1, 0};
+        "TRIG_LEVEL 9 to 0":
+          wanted = '{-6, -3, -2, 0};
+        "TRIG_EN 0 to 1":
+          if (position <= 0) wanted = '{0};
+        "TRIG_EN 1 to 0":
+          if (position > 0) wanted = '{0};
+        default: fail({"no table for ", name});
+      endcase
+      placed_load($sformatf("%s, load's word at %0d from the loss of lock", name, position),
+                  old_enable, old_level, new_enable, new_level, position, lock_offsets, lock_counts, wanted);
+    end
+  endtask
+
+  task automatic word_load(input string name, input bit old_enable, input int old_level,
+                           input bit new_enable, input int new_level, input int at_load, input int wanted[$]);
+    int counts[$];
+    word_counts(at_load, counts);
+    placed_load({name, " over errored words"}, old_enable, old_level, new_enable, new_level, 0,
+                word_offsets, counts, wanted);
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Trigger tests
+  // ------------------------------------------------------------------------
+
+  task automatic test_lane_id();
+    bit [31:0] value;
+    power_up();
+    agent.read(LANE_ID, value);
+    expect_equal(value, 32'h4C4E0101, "LANE_ID");
+    expect_equal(value[31:16], 16'h4C4E, "LANE_ID NAME");
+    expect_equal(value[15:8], 8'h01, "LANE_ID VERSION");
+    expect_equal(value[7:0], 8'h01, "LANE_ID FUNCTION");
+    agent.refused(1, LANE_ID, 32'h4C4E0100, "write to LANE_ID");
+    agent.read(LANE_ID, value);
+    expect_equal(value, 32'h4C4E0101, "LANE_ID after a refused write");
+  endtask
+
+  // SNAPSHOT with CLEAR placed near four bad words, the first at shift
+  // from the request edge's word. Its boundary is the first word after it:
+  // boundary 0 is a command that acts on the fourth bad word, which keeps
+  // that word's RELOCKS increment after the clear and none in the snapshot.
+  task automatic command_near_loss(input int shift, output int boundary);
+    longint edge_number;
+    int words_before;
+    int first;
+    int fourth = -1;
+    int oldest = model.stream.size() - 4;
+    totals_t seen;
+    string what = $sformatf("SNAPSHOT with CLEAR, first bad word %0d after the request edge", shift);
+    boundary = 99;
+    place(8, 0.35, 0.65, edge_number, words_before);
+    first = words_before + shift;
+    for (int n = 0; n < 4; n++) lane.errors_at[first + n] = 10 + n;
+    placed_write(CMD, 3, edge_number);
+    until_word(first + 3 + TRIGGER_EDGE + 3);
+    expect_pulses(first - 2, first + 6, '{first + 3}, what);
+    agent.wait_status(ST_CMD_BUSY, 0, 400, {what, ": CMD_BUSY"});
+    agent.read_totals(TOTALS, seen);
+    agent.last_seen = seen;
+    if (model.explain(seen, TOTALS, oldest, model.stream.size() + 1)) begin
+      model.settle(1);
+      checks++;
+      foreach (model.stream[s]) if (model.stream[s].word == first + 3) fourth = s;
+      expect_true(fourth >= 0, {what, ": fourth bad word among the counted words"});
+      expect_equal(model.found_last_hi, model.found_last_lo, {what, ": one boundary"});
+      boundary = model.found_last_lo - fourth;
+    end else
+      agent.report(seen, TOTALS, what);
+    agent.wait_status(ST_LOCKED, 1, 300, {what, ": relock"});
+  endtask
+
+  // One pulse for each RELOCKS increment at TRIG_LEVEL 0
+  task automatic test_trigger_lock();
+    int first;
+    int rises;
+    int lost = 0;
+    power_up();
+    lane.latency = TRIGGER_EDGE;
+    agent.set_ctrl(0, 0, 1, 0);
+    agent.relock("start", 0);
+    rises = lane.rises;
+
+    // Losses of lock with errored words between
+    for (int n = 0; n < 3; n++) begin
+      agent.traffic(40, 30);
+      loss_of_lock('{8 + n, 20, 48, 8 + 2 * n}, 1, $sformatf("loss of lock %0d at rate 0", n));
+      lost++;
+    end
+
+    // Losses of lock eleven words apart, the closest that a relock allows
+    begin
+      int counts[$];
+      bit fire[$];
+      for (int n = 0; n < 3; n++)
+        for (int j = 0; j < 11; j++) begin
+          counts.push_back(j < 4 ? 8 + j + n : 0);
+          fire.push_back(j == 3);
+        end
+      check_words(counts, fire, "losses of lock eleven words apart", first);
+      agent.wait_status(ST_LOCKED, 1, 300, "relock after losses of lock eleven words apart");
+      lost += 3;
+    end
+    expect_equal(lane.rises - rises, lost, "rising edges at err_trigger at rate 0");
+    agent.snapshot(0, TOTALS, "losses of lock at rate 0");
+    expect_equal(agent.last_seen[T_RELOCKS], lane.rises - rises, "RELOCKS against trigger pulses at rate 0");
+
+    // SNAPSHOT with CLEAR acting before, on and after the fourth bad word
+    begin
+      int acted[int];
+      string found = "";
+      for (int shift = -4; shift <= 4; shift++) begin
+        int boundary;
+        command_near_loss(shift, boundary);
+        acted[boundary] = 1;
+        found = {found, $sformatf(" %0d:%0d", shift, boundary)};
+      end
+      $display("SNAPSHOT with CLEAR, shift of the first bad word:boundary from the fourth%s", found);
+      for (int b = -1; b <= 1; b++)
+        expect_true(acted.exists(b), $sformatf("SNAPSHOT with CLEAR acting at %0d words from the fourth bad word", b));
+      agent.traffic(30);
+      agent.snapshot(0, TOTALS, "after SNAPSHOT with CLEAR at losses of lock");
+    end
+
+    // Rate 1
+    agent.set_ctrl(1, 0, 1, 0);
+    agent.relock("rate 1", 1);
+    rises = lane.rises;
+    lost = 0;
+    for (int n = 0; n < 2; n++) begin
+      agent.traffic(30, 30);
+      loss_of_lock('{9, 9, 9, 9}, 1, $sformatf("loss of lock %0d at rate 1", n));
+      lost++;
+    end
+    agent.traffic(30);
+    agent.snapshot(0, TOTALS, "losses of lock at rate 1");
+    expect_equal(lane.rises - rises, lost, "rising edges at err_trigger at rate 1");
+    expect_equal(agent.last_seen[T_RELOCKS], lane.rises - rises, "RELOCKS against trigger pulses at rate 1");
+    $display("FIGURE lane_trigger_latency %0d", lane.latency_max);
+  endtask
+
+  // Errored words never fire at TRIG_LEVEL 0; levels 1 and 9 as before
+  task automatic test_trigger_errors();
+    int first;
+    power_up();
+    lane.latency = TRIGGER_EDGE;
+    agent.set_ctrl(0, 0, 1, 0);
+    agent.relock("start", 0);
+
+    // Level 0: words of 1 to 7 errors, one to three bad words in a row
+    check_words('{1, 2, 3, 4, 5, 6, 7, 0, 8, 0, 8, 8, 0, 8, 8, 8, 0, 48, 48, 48, 7, 1},
+                '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
+                "errored words at TRIG_LEVEL 0", first);
+    agent.traffic(300, 40);
+    agent.snapshot(0, TOTALS, "errored words at TRIG_LEVEL 0");
+    expect_equal(agent.last_seen[T_RELOCKS], 0, "RELOCKS after errored words");
+
+    // Level 1: every errored word, the fourth bad word too
+    set_trigger(1, 1);
+    check_words('{1, 2, 0, 7, 8, 0, 8, 8, 8, 0, 3},
+                '{1, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1},
+                "errored words at TRIG_LEVEL 1", first);
+    check_words('{3, 0, 8, 9, 10, 11, 0, 0},
+                '{1, 0, 1, 1, 1, 1, 0, 0},
+                "four bad words at TRIG_LEVEL 1", first);
+    agent.wait_status(ST_LOCKED, 1, 300, "relock at TRIG_LEVEL 1");
+
+    // Level 9
+    set_trigger(1, 9);
+    check_words('{7, 8, 9, 10, 0, 1, 48, 8, 0},
+                '{0, 0, 1, 1, 0, 0, 1, 0, 0},
+                "errored words at TRIG_LEVEL 9", first);
+    check_words('{7, 8, 12, 8, 9, 0, 0},
+                '{0, 0, 1, 0, 1, 0, 0},
+                "four bad words at TRIG_LEVEL 9", first);
+    agent.wait_status(ST_LOCKED, 1, 300, "relock at TRIG_LEVEL 9");
+    check_words('{5, 8, 12, 9, 8, 0, 0},
+                '{0, 0, 1, 1, 0, 0, 0},
+                "four bad words at TRIG_LEVEL 9, the fourth under it", first);
+    agent.wait_status(ST_LOCKED, 1, 300, "relock at TRIG_LEVEL 9");
+    agent.traffic(200, 40);
+    agent.snapshot(0, TOTALS, "TRIG_LEVEL 1 and 9");
+    expect_equal(agent.last_seen[T_RELOCKS], 3, "RELOCKS after three losses of lock");
+    $display("FIGURE lane_trigger_latency %0d", lane.latency_max);
+  endtask
+
+  // TRIG_EN 0 fires nothing; TRIG_EN loads around a loss of lock
+  task automatic test_trigger_enable();
+    int first;
+    power_up();
+    lane.latency = TRIGGER_EDGE;
+    agent.set_ctrl(0, 0, 0, 0);
+    agent.relock("start", 0);
+    loss_of_lock('{8, 9, 10, 11}, 0, "loss of lock with TRIG_EN 0");
+    set_trigger(0, 1);
+    check_words('{1, 8, 3, 0, 48, 7}, '{0, 0, 0, 0, 0, 0}, "errored words with TRIG_EN 0 at TRIG_LEVEL 1", first);
+    loss_of_lock('{12, 12, 12, 12}, 0, "loss of lock with TRIG_EN 0 at TRIG_LEVEL 1");
+    set_trigger(0, 0);
+    agent.traffic(100, 40);
+    agent.snapshot(0, TOTALS, "TRIG_EN 0");
+    expect_equal(agent.last_seen[T_RELOCKS], 2, "RELOCKS with TRIG_EN 0");
+
+    calibrate();
+    lock_loads("TRIG_EN 0 to 1", 0, 0, 1, 0);
+    lock_loads("TRIG_EN 1 to 0", 1, 0, 0, 0);
+    word_load("TRIG_EN 0 to 1", 0, 1, 1, 1, 5, '{0, 1, 2, 3});
+    word_load("TRIG_EN 1 to 0", 1, 1, 0, 1, 9, '{-2, -1});
+
+    // Level 0 to 9 in two writes, TRIG_EN set in the second: one error at
+    // the load's word does not fire
+    set_trigger(0, 0);
+    word_load("TRIG_EN 0 to 1 at TRIG_LEVEL 9", 0, 9, 1, 9, 1, '{2});
+    set_trigger(1, 0);
+    agent.traffic(100);
+    agent.snapshot(0, TOTALS, "TRIG_EN loads");
+    $display("FIGURE lane_trigger_latency %0d", lane.latency_max);
+  endtask
+
+  // TRIG_LEVEL loads between 0 and 1 and between 0 and 9, at a loss of
+  // lock and over errored words
+  task automatic test_trigger_loads();
+    power_up();
+    lane.latency = TRIGGER_EDGE;
+    agent.set_ctrl(0, 0, 1, 0);
+    agent.relock("start", 0);
+    calibrate();
+    lock_loads("TRIG_LEVEL 0 to 1", 1, 0, 1, 1);
+    lock_loads("TRIG_LEVEL 1 to 0", 1, 1, 1, 0);
+    lock_loads("TRIG_LEVEL 0 to 9", 1, 0, 1, 9);
+    lock_loads("TRIG_LEVEL 9 to 0", 1, 9, 1, 0);
+    word_load("TRIG_LEVEL 0 to 1", 1, 0, 1, 1, 5, '{0, 1, 2, 3});
+    word_load("TRIG_LEVEL 1 to 0", 1, 1, 1, 0, 9, '{-2, -1});
+    word_load("TRIG_LEVEL 0 to 9", 1, 0, 1, 9, 5, '{0, 2});
+    word_load("TRIG_LEVEL 0 to 9, one error at the load's word", 1, 0, 1, 9, 1, '{0, 2});
+    word_load("TRIG_LEVEL 9 to 0", 1, 9, 1, 0, 9, '{-2});
+    word_load("TRIG_LEVEL 1 to 9", 1, 1, 1, 9, 5, '{-2, -1, 0, 2});
+    word_load("TRIG_LEVEL 9 to 1", 1, 9, 1, 1, 5, '{-2, 1, 2, 3});
+    set_trigger(1, 0);
+    agent.traffic(100);
+    agent.snapshot(0, TOTALS, "TRIG_LEVEL loads");
+    $display("FIGURE lane_trigger_latency %0d", lane.latency_max);
+  endtask
+
+  // rx_rst_n asserted a fraction of a word clock after edge k of four bad
+  // words, edge 1 being the one that presents the first. Up to edge 7 it
+  // comes before the trigger edge of the fourth (edge 8) and nothing fires;
+  // at edge 8 it leaves that pulse whole.
+  real rise_at = 0;
+  real fall_at = 0;
+
+  always @(posedge err_trigger) rise_at = $realtime;
+  always @(negedge err_trigger) fall_at = $realtime;
+
+  task automatic reset_in_loss(input int k, input real fraction);
+    int first = lane.edge_count + 4;
+    int rises = lane.rises;
+    int trigger_edge = first + 3 + TRIGGER_EDGE;
+    string what = $sformatf("rx_rst_n %.2f word clock after edge %0d of four bad words", fraction, k);
+    for (int n = 0; n < 4; n++) lane.errors_at[first + n] = 9 + n;
+    until_word(first + k);
+    #(last_rise + fraction * u_phy.period_f - $realtime);
+    rx_reset_pulse(40, 0);
+    lane.errors_at.delete();
+    foreach (lane.high_at[n])
+      if (lane.high_at[n] >= first && !(k >= 8 && lane.high_at[n] == trigger_edge))
+        fail($sformatf("%s: err_trigger high at edge %0d of the bad words", what, lane.high_at[n] - first + 1));
+    expect_equal(lane.rises - rises, k >= 8, {what, ": rising edges at err_trigger"});
+    if (k >= 8) begin
+      expect_true(lane.high_at.size() > 0 && lane.high_at[lane.high_at.size() - 1] >= trigger_edge,
+                  {what, ": err_trigger at the trigger edge of the fourth bad word"});
+      expect_true(fall_at > rise_at && fall_at - rise_at > u_phy.period_f - 0.002 && fall_at - rise_at < u_phy.period_f + 0.002,
+                  $sformatf("%s: pulse of %.3f ns, one word clock wanted", what, fall_at - rise_at));
+    end
+    agent.snapshot(0, TOTALS, what);
+    expect_equal(agent.last_seen[T_RELOCKS], 0, {what, ": RELOCKS"});
+  endtask
+
+  // Pattern or rate load whose word m lies near four bad words, the first
+  // at shift from m. A pattern change returns the checker to SEARCH at the
+  // end of word m, a rate change at the end of word m + 1, and a loss of
+  // lock at that word or later neither counts nor fires. The bad words
+  // counted are read from SYM_ERR.
+  int bad_counts[4] = '{9, 11, 8, 12};
+  int sum_before[5] = '{0, 9, 20, 28, 40};
+
+  function automatic string kind_name(bit rate_change);
+    if (rate_change) return "rate";
+    return "pattern";
+  endfunction
+
+  task automatic restart_near_loss(input bit rate_change, input int shift, output int counted, output int relocks);
+    longint edge_number;
+    int words_before;
+    int m;
+    int first;
+    int rises;
+    int fired[$];
+    int last_judged;
+    int wanted_counted;
+    bit wanted_relock;
+    bit [31:0] value;
+    bit new_pattern = rate_change ? lane.src.long_pattern : !lane.src.long_pattern;
+    string what = $sformatf("%s change, first bad word at %0d from the load's word",
+                            kind_name(rate_change), shift);
+    lane.stop_watch();
+    agent.rebase({what, ": start"});
+    rises = lane.rises;
+    place(8, 0.35, 0.65, edge_number, words_before);
+    m = words_before + load_offset - 3;
+    first = m + shift;
+    last_judged = rate_change ? m + 1 : m;
+    wanted_counted = last_judged - first + 1;
+    if (wanted_counted < 0) wanted_counted = 0;
+    if (wanted_counted > 4) wanted_counted = 4;
+    wanted_relock = first + 3 < last_judged;
+    if (first <= lane.edge_count + 1) fail({what, ": errors planned too late"});
+    for (int n = 0; n < 4; n++) lane.errors_at[first + n] = bad_counts[n];
+    placed_write(CTRL, ctrl_value(rate_change, new_pattern, 1, 0), edge_number);
+    until_word(first + 4 + TRIGGER_EDGE + 2);
+
+    // A pulse on rxclk_h spans two rxclk_f samples
+    foreach (lane.high_at[n])
+      if (lane.high_at[n] - TRIGGER_EDGE >= first - 4)
+        if (fired.size() == 0 || lane.high_at[n] != lane.high_at[n - 1] + 1)
+          fired.push_back(lane.high_at[n] - TRIGGER_EDGE);
+
+    // PHY follows
+    if (rate_change) begin
+      agent.wait_status(ST_RATE_BUSY, 0, 300, {what, ": RATE_BUSY"});
+      lane.phy_rate = 1;
+      model.rate = 1;
+    end else begin
+      lane.src.set_pattern(new_pattern);
+      model.long_pattern = new_pattern;
+    end
+    model.restart();
+    lane.fifo_restart(1);
+    agent.wait_status(ST_LOCKED, 1, 300, {what, ": relock"});
+    agent.write(CMD, 1);
+    agent.wait_status(ST_CMD_BUSY, 0, 400, {what, ": SNAPSHOT"});
+    agent.read(address_of(T_SYM_ERR), value);
+    counted = -1;
+    foreach (sum_before[n]) if (value == sum_before[n]) counted = n;
+    expect_equal(value, sum_before[wanted_counted], $sformatf("%s: SYM_ERR, %0d bad words counted", what, wanted_counted));
+    agent.read(address_of(T_RELOCKS), value);
+    relocks = value;
+    expect_equal(relocks, wanted_relock, {what, ": RELOCKS"});
+    expect_equal(lane.rises - rises, wanted_relock, {what, ": rising edges at err_trigger"});
+    expect_equal(fired.size(), wanted_relock, {what, ": trigger pulses"});
+
+    // Edge checked where it comes before the load edge, so before the word
+    // clock can stop for a rate switch
+    if (wanted_relock && fired.size() == 1 && (!rate_change || first + 3 < m))
+      expect_equal(fired[0], first + 3, {what, ": word of the pulse"});
+    agent.rebase({what, ": end"});
+    if (rate_change) begin
+      agent.set_ctrl(0, lane.src.long_pattern, 1, 0);
+      agent.relock({what, ": back to rate 0"}, 0);
+      lane.stop_watch();
+    end
+  endtask
+
+  // Load's word from two words before the first bad word to three after
+  // the fourth
+  task automatic restart_sweep(input bit rate_change);
+    string found = "";
+    for (int shift = -6; shift <= 2; shift++) begin
+      int counted;
+      int relocks;
+      restart_near_loss(rate_change, shift, counted, relocks);
+      found = {found, $sformatf(" %0d:%0d/%0d", shift, counted, relocks)};
+    end
+    $display("%s change, shift of the first bad word:bad words counted/RELOCKS%s",
+             kind_name(rate_change), found);
+  endtask
+
+  // rx_rst_n, pattern change and rate switch during the bad words
+  task automatic test_trigger_restarts();
+    power_up();
+    agent.set_ctrl(0, 0, 1, 0);
+    agent.relock("start", 0);
+    for (int k = 1; k <= 8; k++) begin
+      agent.traffic(20);
+      reset_in_loss(k, 0.33);
+    end
+    reset_in_loss(7, 0.9);
+    reset_in_loss(8, 0.2);
+    reset_in_loss(8, 0.9);
+    calibrate();
+    set_trigger(1, 0);
+    restart_sweep(0);
+    restart_sweep(1);
+    lane.start_watch();
+    agent.traffic(100);
+    agent.snapshot(0, TOTALS, "after the restarts");
+  endtask
+
+  // ------------------------------------------------------------------------
   // Run
   // ------------------------------------------------------------------------
 
@@ -1043,6 +1678,7 @@
     port = new(bus);
     agent = new(port, lane);
     if (!$value$plusargs("test=%s", test)) test = "workload";
+    if (test == "trigger_loads") limit_ns = 80000;
     fork
       begin
         #(limit_ns);
@@ -1061,6 +1697,18 @@
       "all_resets": test_all_resets();
       "commands":   test_commands();
       "random_start": test_workload();
+      "trigger_lock": begin
+        test_lane_id();
+        test_trigger_lock();
+      end
+      "trigger_errors": begin
+        test_trigger_errors();
+        test_trigger_enable();
+      end
+      "trigger_loads": begin
+        test_trigger_loads();
+        test_trigger_restarts();
+      end
       default:      fail({"unknown test ", test});
     endcase
     verdict();
diff -ru a/tb/phy_lane.sv b/tb/phy_lane.sv
--- a/tb/phy_lane.sv
+++ b/tb/phy_lane.sv
@@ -113,7 +113,10 @@
 
   // A trigger pulse lasts a whole number of word clocks of the applied rate,
   // unless a clock stopped during it
-  always @(posedge err_trigger) rise_time = $realtime;
+  always @(posedge err_trigger) begin
+    rise_time = $realtime;
+    if (lanes[INDEX] != null) lanes[INDEX].rises++;
+  end
 
   always @(negedge err_trigger)
     if (lanes[INDEX] != null)
diff -ru a/tb/redshank_tb_pkg.sv b/tb/redshank_tb_pkg.sv
--- a/tb/redshank_tb_pkg.sv
+++ b/tb/redshank_tb_pkg.sv
@@ -80,6 +80,15 @@
     int         triggers_seen;
     int         triggers_expected;
 
+    // Every high trigger sample by edge, and rising edges at the pin
+    int         high_at[$];
+    int         rises;
+
+    // Errors and trigger loads planned for given words
+    int         errors_at[int];
+    bit         load_enable_at[int];
+    int         load_level_at[int];
+
     // Sample bus follows the model's locked words
     bit         fifo_resync;
     bit         fifo_tolerant;
@@ -100,6 +109,7 @@
       latency_max = 0;
       triggers_seen = 0;
       triggers_expected = 0;
+      rises = 0;
       fifo_resync = 1;
       fifo_tolerant = 0;
       fifo_floor = 0;
@@ -123,6 +133,15 @@
         if ($urandom_range(1)) src.cross_eye($urandom_range(2), $urandom_range(1, 3));
         else src.corrupt($urandom_range(1, 6));
       end
+      if (errors_at.exists(edge_count)) begin
+        src.corrupt(errors_at[edge_count]);
+        errors_at.delete(edge_count);
+      end
+      if (load_level_at.exists(edge_count)) begin
+        model.load(load_enable_at[edge_count], load_level_at[edge_count]);
+        load_enable_at.delete(edge_count);
+        load_level_at.delete(edge_count);
+      end
       src.next();
       if (in_reset) model.restart();
       counted = model.take(src.received, src.codes, w);
@@ -148,11 +167,19 @@
       pending.delete();
     endfunction
 
+    function void note_latency(int words);
+      if (words > latency_max) latency_max = words;
+    endfunction
+
     // err_trigger as registered at edge e (e words presented so far)
     function void sample_trigger(bit value);
       int e = edge_count;
       int w;
       bit wanted;
+      if (value) begin
+        high_at.push_back(e);
+        if (high_at.size() > 4096) void'(high_at.pop_front());
+      end
       if (!watch) return;
       if (value) triggers_seen++;
       if (latency < 0) begin
@@ -162,7 +189,7 @@
             return;
           end
           latency = e - pending.pop_front();
-          latency_max = latency;
+          note_latency(latency);
           expect_true(latency >= 1 && latency <= 5,
                       $sformatf("lane %0d trigger latency %0d word clocks, at most 5", lane, latency));
         end else if (pending.size() > 0 && e - pending[0] > 5) begin
diff -ru a/tb/top_tb.sv b/tb/top_tb.sv
--- a/tb/top_tb.sv
+++ b/tb/top_tb.sv
@@ -263,7 +263,7 @@
     end
     $display("FIGURE lane_symbols_per_word %.3f", real'(t[T_SYMBOLS]) / t[T_WORDS]);
     $display("FIGURE hist_samples_per_word %.3f", hist.samples_per_word);
-    $display("FIGURE lane_trigger_latency %0d", lanes[k].latency);
+    $display("FIGURE lane_trigger_latency %0d", lanes[k].latency_max > 0 ? lanes[k].latency_max : lanes[k].latency);
   endtask
 
   // ------------------------------------------------------------------------
@@ -276,7 +276,7 @@
     bit [31:0] value;
     power_up();
     hist.read(ID, value);
-    expect_equal(value, 32'h52530101, "ID");
+    expect_equal(value, 32'h52530102, "ID");
     hist.read(HIST_SLOTS, value);
     expect_equal(value, 8, "HIST_SLOTS");
     start_lanes(8'b1100_0000, 6);
@@ -600,12 +600,12 @@
     case (kind)
       0: begin
         addr = ID;
-        wanted = 32'h52530101;
+        wanted = 32'h52530102;
         latency = 2;
       end
       1: begin
         addr = 16'h4000 + 16'h400 * lane + 4 * LANE_ID;
-        wanted = 32'h4C4E0100;
+        wanted = 32'h4C4E0101;
         latency = 5;
       end
       2: begin
@@ -884,6 +884,22 @@
 
     // Two and three bad words in a row keep the lock of lane 1
     for (int count = 2; count <= 3; count++) bad_words(1, count, 9);
+
+    // Lane 1 at TRIG_LEVEL 0: one pulse at its pin for one loss of lock
+    begin
+      int rises;
+      agents[1].set_ctrl(lanes[1].phy_rate, lanes[1].src.long_pattern, 1, 0);
+      agents[1].wait_status(ST_RATE_BUSY, 0, 300, "lane 1 TRIG_LEVEL 0");
+      agents[1].snapshot(0, T_COUNT, "lane 1 before its loss of lock");
+      lanes[1].start_watch();
+      rises = lanes[1].rises;
+      bad_words(1, 3, 9);
+      bad_words(1, 4, 9);
+      expect_equal(lanes[1].rises - rises, 1, "lane 1 err_trigger pulses for one loss of lock at TRIG_LEVEL 0");
+      rises = agents[1].last_seen[T_RELOCKS];
+      agents[1].snapshot(0, T_COUNT, "lane 1 after its loss of lock");
+      expect_equal(agents[1].last_seen[T_RELOCKS] - rises, 1, "lane 1 RELOCKS for one loss of lock");
+    end
     hist.finish(2, 300, first, "lane 2 at rate 1 after switches, with five losses of lock");
     agents[1].snapshot(0, TOTALS, "lane 1");
     lane_figures(2);
@@ -1174,7 +1190,7 @@
     timed_t r;
     power_up(8'b0010_0100);
     hist.read(ID, value);
-    expect_equal(value, 32'h52530101, "ID");
+    expect_equal(value, 32'h52530102, "ID");
     start_lanes(8'b0010_0000, 0, 8'b0010_0100, 0, 8'b0010_0100);
     hist.clear("start");
     hist.start(5, 30, first);
diff -ru a/tests/netsim/lane_rate_tb.sv b/tests/netsim/lane_rate_tb.sv
--- a/tests/netsim/lane_rate_tb.sv
+++ b/tests/netsim/lane_rate_tb.sv
@@ -220,7 +220,7 @@
       lane.fifo_restart(1);
       changed = 1;
     end
-    agent.write(CTRL, {29'd0, 1'b1, 1'b0, lane.phy_rate});
+    agent.write(CTRL, {18'd0, 6'd1, 5'd0, 1'b1, 1'b0, lane.phy_rate});
   endtask
 
   // ------------------------------------------------------------------------
@@ -237,7 +237,7 @@
   task automatic test_rate();
     bit rate = 0;
     power_up();
-    agent.set_ctrl(0, 0, 1, 0);
+    agent.set_ctrl(0, 0, 1, 1);
     agent.relock("start", 0);
     agent.traffic(40);
     agent.snapshot(0, TOTALS, "start");
@@ -246,11 +246,11 @@
       bit old_rate = lane.phy_rate;
       bit moved;
       longint written;
-      agent.set_ctrl(!old_rate, 0, 1, 0);
+      agent.set_ctrl(!old_rate, 0, 1, 1);
       written = axi_edges;
       case (attempt % 3)
-        1: agent.set_ctrl(!old_rate, 0, 1, 0);
-        2: agent.set_ctrl(old_rate, 0, 1, 0);
+        1: agent.set_ctrl(!old_rate, 0, 1, 1);
+        2: agent.set_ctrl(old_rate, 0, 1, 1);
         default: ;
       endcase
       while (axi_edges < written + attempt % 20) @(posedge axi_clk);
@@ -271,17 +271,52 @@
     agent.snapshot(0, TOTALS, "after the switches");
   endtask
 
-  // Trigger on every error at both rates
+  // Four bad words at TRIG_LEVEL 0: one pulse of one word clock, for the
+  // fourth, at the edge of the errored words' trigger
+  task automatic loss_of_lock(input string what);
+    int first;
+    int fourth;
+    int rises;
+    int fired[$];
+    agent.set_ctrl(lane.phy_rate, 0, 1, 0);
+    agent.wait_status(ST_RATE_BUSY, 0, 300, {what, ": load"});
+    lane.start_watch();
+    rises = lane.rises;
+    first = lane.edge_count + 3;
+    fourth = first + 3;
+    for (int n = 0; n < 4; n++) lane.errors_at[first + n] = 12;
+    while (lane.edge_count < fourth + LATENCY_MAX + 4) #0.05;
+    foreach (lane.high_at[n])
+      if (lane.high_at[n] > first) fired.push_back(lane.high_at[n]);
+    expect_equal(lane.rises - rises, 1, {what, ": rising edges at err_trigger"});
+    if (fired.size() == 0)
+      fail({what, ": no err_trigger"});
+    else begin
+      lane.note_latency(fired[0] - fourth);
+      expect_equal(fired.size(), 1, {what, ": word clocks with err_trigger high"});
+      expect_true(fired[0] - fourth <= LATENCY_MAX,
+                  $sformatf("%s: trigger %0d word clocks after the fourth bad word, at most %0d", what, fired[0] - fourth, LATENCY_MAX));
+      expect_equal(fired[0] - fourth, lane.latency, {what, ": word clocks to the trigger, against an errored word's"});
+    end
+    agent.wait_status(ST_LOCKED, 1, 300, {what, ": relock"});
+    relocks++;
+  endtask
+
+  // Trigger on every error at both rates, and on a loss of lock
   task automatic test_latency();
     power_up();
-    agent.set_ctrl(0, 0, 1, 0);
+    agent.set_ctrl(0, 0, 1, 1);
     agent.relock("rate 0", 0);
     agent.traffic(200, 30);
+    loss_of_lock("loss of lock at rate 0");
+    agent.traffic(20, 30);
     agent.snapshot(0, TOTALS, "triggers at rate 0");
-    agent.set_ctrl(1, 0, 1, 0);
+    agent.set_ctrl(1, 0, 1, 1);
     agent.relock("rate 1", 1);
     relocks++;
     agent.traffic(200, 30);
+    loss_of_lock("loss of lock at rate 1");
+    agent.traffic(20, 30);
     agent.snapshot(0, TOTALS, "triggers at rate 1");
   endtask
 
@@ -318,8 +353,8 @@
     endcase
 
     expect_true(lane.triggers_seen > 0, "err_trigger seen");
-    expect_true(lane.latency >= 1 && lane.latency <= LATENCY_MAX,
-                $sformatf("trigger latency %0d word clocks, at most %0d", lane.latency, LATENCY_MAX));
+    expect_true(lane.latency >= 1 && lane.latency <= LATENCY_MAX && lane.latency_max <= LATENCY_MAX,
+                $sformatf("trigger latency %0d word clocks (%0d at most seen), at most %0d", lane.latency, lane.latency_max, LATENCY_MAX));
     expect_true(pulses > 1000, "word clock pulses seen at the rate mux");
     $display("FIGURE rate_switches %0d", switches);
     $display("FIGURE relocks_checked %0d", relocks);
@@ -327,7 +362,7 @@
     $display("FIGURE mux_shortest_high_ps %.3f", shortest_high * 1000);
     $display("FIGURE mux_shortest_low_ps %.3f", shortest_low * 1000);
     $display("FIGURE short_pulses %0d", short_pulses);
-    $display("FIGURE trigger_latency_words %0d", lane.latency);
+    $display("FIGURE trigger_latency_words %0d", lane.latency_max > lane.latency ? lane.latency_max : lane.latency);
     $display("FIGURE triggers_seen %0d", lane.triggers_seen);
     $display("FIGURE triggers_expected %0d", lane.triggers_expected);
     $display("FIGURE simulated_ns %.0f", $realtime);
diff -ru a/tests/netsim/lane_reset_tb.sv b/tests/netsim/lane_reset_tb.sv
--- a/tests/netsim/lane_reset_tb.sv
+++ b/tests/netsim/lane_reset_tb.sv
@@ -211,7 +211,7 @@
     @(posedge axi_clk);
     #0.05;
     checks++;
-    if (csr_ack !== 1 || csr_err !== 0 || csr_rdata !== 32'h4C4E0100) begin
+    if (csr_ack !== 1 || csr_err !== 0 || csr_rdata !== 32'h4C4E0101) begin
       errors++;
       $display("MISMATCH %.3f ns: LANE_ID read after reset gives ack %b err %b data %h",
                $realtime, csr_ack, csr_err, csr_rdata);
diff -ru a/tests/netsim/top_rate_tb.sv b/tests/netsim/top_rate_tb.sv
--- a/tests/netsim/top_rate_tb.sv
+++ b/tests/netsim/top_rate_tb.sv
@@ -271,8 +271,9 @@
   real ctrl_time[$];
   int  ctrl_lane[$];
 
+  // Trigger levels 1 to 3, since level 0 fires on losses of lock only
   task automatic write_rate(input int k, input bit rate);
-    agents[k].set_ctrl(rate, 0, 1, k % 4);
+    agents[k].set_ctrl(rate, 0, 1, k % 4 + (k % 4 == 0));
     ctrl_time.push_back($realtime);
     ctrl_lane.push_back(k);
   endtask
diff -ru a/tests/netsim/top_reset_tb.sv b/tests/netsim/top_reset_tb.sv
--- a/tests/netsim/top_reset_tb.sv
+++ b/tests/netsim/top_reset_tb.sv
@@ -287,7 +287,7 @@
       if (rvalid === 1) break;
     end
     checks++;
-    if (rvalid !== 1 || rresp !== 2'b00 || rdata !== 32'h52530101) begin
+    if (rvalid !== 1 || rresp !== 2'b00 || rdata !== 32'h52530102) begin
       errors++;
       $display("MISMATCH %.3f ns: ID read after reset gives valid %b resp %b data %h", $realtime, rvalid, rresp, rdata);
     end
