--- a/tb/lane_tb.sv
+++ b/tb/lane_tb.sv
@@ -80,7 +80,7 @@
   // Core and register clocks
   // ------------------------------------------------------------------------
 
-  real    core_period = 0.8889;
+  real    core_period = 0.8333;
   longint core_edges = 0;
   longint axi_edges = 0;
   real    axi_rise[256];
@@ -94,7 +94,7 @@
     real origin;
     core_clk = 0;
     axi_clk = 0;
-    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8889;
+    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8333;
     origin = $realtime;
     forever begin
       if (!clocks_held) begin
@@ -127,7 +127,8 @@
   int     first_word = -1;
   string  first_word_what;
   bit     core_held = 0;
-  longint core_reset_edge = 0;
+  real    reset_time = 0;
+  real    core_rise = 0;
 
   // Outside its answer cycle a lane drives ack, err and data low
   always @(posedge axi_clk) begin
@@ -138,16 +139,24 @@
                        bus.csr_ack, bus.csr_err, bus.csr_rdata));
   end
 
+  // smp_valid is low from the first core_clk edge after either reset is
+  // asserted. A sample of an earlier edge that is taken after the flush may
+  // still show the last word from before it.
   always @(posedge core_clk) begin
+    core_rise = $realtime;
     #0.05;
     if (fifo_watch) begin
-      if (core_held && core_edges > core_reset_edge + 4)
+      if (core_held && core_rise > reset_time)
         expect_true(smp_valid === 0, "smp_valid low while core_rst_n is asserted");
-      if (lane.in_reset && core_edges > core_reset_edge + 12)
+      if (lane.in_reset && core_rise > reset_time)
         expect_true(smp_valid === 0, "smp_valid low while rx_rst_n is asserted");
-      if (smp_valid === 1 && first_word >= 0) check_first_word(smp_data);
-      if (smp_valid === 1) lane.sample_word(smp_data);
-      else if (smp_valid !== 0) fail("smp_valid unknown");
+      if (smp_valid === 1 && core_rise <= reset_time && reset_time < $realtime - 0.0005)
+        lane.sample_before_flush(smp_data);
+      else if (smp_valid === 1) begin
+        if (first_word >= 0) check_first_word(smp_data);
+        lane.sample_word(smp_data);
+      end else if (smp_valid !== 0)
+        fail("smp_valid unknown");
     end
   end
 
@@ -323,21 +332,39 @@
   task automatic assert_rx_reset(output real asserted);
     rx_rst_n = 0;
     lane.in_reset = 1;
-    core_reset_edge = core_edges;
+    reset_time = $realtime;
     asserted = $realtime;
     // The bus monitor samples 50 ps after a core edge. A reset asserted in
     // that same time step can be seen before or after the sample, so the
     // flush is taken a step later and such a word counts as sent before it.
     #0.001;
+    lane.fifo_restart(0);
     model.reset();
     lane.src.set_pattern(0);
     lane.phy_rate = 0;
-    lane.fifo_restart(0);
   endtask
 
+  // RX_RESET as read by a request taken at the axi_clk edge at `taken`
+  // after rx_rst_n was asserted at `asserted`: 1 where it has surely risen
+  // at the second edge after the assertion, 0 where it surely has not, and
+  // -1 where an edge in the synchronizer window leaves either outcome.
+  function automatic int rx_reset_seen(real asserted, real taken);
+    int early = 0;
+    int late = 0;
+    for (longint k = axi_edges - 255; k <= axi_edges; k++) begin
+      if (k < 1) continue;
+      if (axi_rise[k % 256] > taken + 0.001) continue;
+      if (axi_rise[k % 256] > asserted - SYNC_WINDOW_NS) early++;
+      if (axi_rise[k % 256] > asserted + SYNC_WINDOW_NS) late++;
+    end
+    if (late >= 2) return 1;
+    if (early < 2) return 0;
+    return -1;
+  endfunction
+
   // rx_rst_n at its minimum length
   task automatic rx_reset_pulse(input real length_ns, input real lead = 1.0, input int lag = 0,
-                                input bit poll_ctrl = 0, input bit all_totals = 0);
+                                input bit poll_ctrl = 0, input bit all_totals = 0, input int take = 1);
     bit [31:0] value;
     bit [31:0] rdata;
     real asserted;
@@ -345,26 +372,51 @@
     int resp;
     lane.stop_watch();
 
-    // With a lead, the reset is asserted that many ns before the edge that
-    // takes a request, which must already see RX_RESET. Without one it is
+    // With a lead, the reset is asserted that many ns before an axi_clk
+    // edge, and a request is taken at the edge before it (take 0), at that
+    // edge (take 1) or at the next one (take 2). RX_RESET rises at the
+    // second edge after the assertion, and only then are CTRL writes
+    // refused. An earlier write gets OKAY and the reset undoes it. Every
+    // lead keeps 0.2 ns from both edges. Without a lead the reset is
     // asserted at once.
     if (lead > 0) begin
+      real taken;
+      int seen;
+      string what;
       fork
-        agent.port.access(poll_ctrl, poll_ctrl ? CTRL : STATUS, 32'h4, 4'hF, rdata, resp);
         begin
-          @(posedge axi_clk);
+          repeat (take) @(posedge axi_clk);
+          agent.port.access(poll_ctrl, poll_ctrl ? CTRL : STATUS, 32'h4, 4'hF, rdata, resp);
+        end
+        begin
+          repeat (2) @(posedge axi_clk);
           #(2 * core_period - lead);
           assert_rx_reset(asserted);
         end
       join
-      if (poll_ctrl) expect_equal(resp, SLVERR, $sformatf("CTRL write taken %.1f ns after rx_rst_n", lead));
-      else expect_true(resp == OKAY && rdata[ST_RX_RESET], $sformatf("RX_RESET taken %.1f ns after rx_rst_n", lead));
-    end else
+      taken = axi_rise[(bus.answer_edge - 1) % 256];
+      seen = rx_reset_seen(asserted, taken);
+      what = $sformatf("%s taken %.2f ns after rx_rst_n", poll_ctrl ? "CTRL write" : "STATUS read", taken - asserted);
+      if (poll_ctrl && seen >= 0) expect_equal(resp, seen ? SLVERR : OKAY, {what, ": response"});
+      else if (poll_ctrl) expect_true(resp == OKAY || resp == SLVERR, {what, ": response"});
+      else begin
+        expect_equal(resp, OKAY, {what, ": response"});
+        if (seen >= 0) expect_equal(rdata[ST_RX_RESET], seen, {what, ": RX_RESET"});
+      end
+    end else begin
       assert_rx_reset(asserted);
+
+      // The first request below is taken at the second axi_clk edge from
+      // here. An assertion in the synchronizer window of the first edge may
+      // raise RX_RESET an edge later, so the request then waits an edge.
+      if (axi_rise[axi_edges % 256] + 2 * core_period - asserted < SYNC_WINDOW_NS) @(posedge axi_clk);
+    end
     agent.refused(1, CTRL, 32'h4, "CTRL in rx_rst_n");
     agent.refused(1, CMD, 32'h1, "CMD in rx_rst_n");
     agent.read(STATUS, value);
     expect_equal(value[ST_RX_RESET], 1, "RX_RESET in rx_rst_n");
+    agent.read(CTRL, value);
+    expect_equal(value, 0, "CTRL in rx_rst_n");
     #(asserted + length_ns - $realtime);
     rx_rst_n = 1;
     lane.in_reset = 0;
@@ -397,11 +449,13 @@
   endtask
 
   // RX_RESET falls only once the receive side's own reset flag has fallen
-  // and crossed two flops on axi_clk. That flag falls no earlier than the
-  // second rxclk_f edge after the release, so no answer may show the lane
-  // out of reset for a request taken before the second axi_clk edge after
-  // that. Polled with STATUS reads or with CTRL writes, which are refused
-  // exactly as long as RX_RESET is high.
+  // and crossed two flops on axi_clk, and then two more flops that RX_RESET
+  // is read through. That flag falls no earlier than the second rxclk_f
+  // edge after the release, so no answer may show the lane out of reset for
+  // a request taken before the fourth axi_clk edge after that, counting an
+  // edge whose synchronizer window holds the fall. Polled with STATUS reads
+  // or with CTRL writes, which are refused exactly as long as RX_RESET is
+  // high.
   task automatic rx_reset_fall(input real released, input bit poll_ctrl);
     bit [31:0] rdata;
     int resp;
@@ -429,10 +483,10 @@
         earliest = rxclk_f_rise[n];
       end
     seen = 0;
-    for (longint k = bus.answer_edge - 255; k <= bus.answer_edge && seen < 2; k++)
-      if (axi_rise[k % 256] > earliest) begin
+    for (longint k = bus.answer_edge - 255; k <= bus.answer_edge && seen < 4; k++)
+      if (axi_rise[k % 256] > earliest - SYNC_WINDOW_NS) begin
         seen++;
-        if (seen == 2) earliest = axi_rise[k % 256];
+        if (seen == 4) earliest = axi_rise[k % 256];
       end
     expect_true(request_time >= earliest - 0.001,
                 $sformatf("RX_RESET low for a request at %.3f ns after rx_rst_n, before %.3f ns",
@@ -554,14 +608,14 @@
     agent.traffic(3000);
     agent.snapshot(0, TOTALS, "statistics past 2^16 after CLEAR");
     past_segment("statistics past 2^16 after CLEAR");
-    rx_reset_pulse(40, 1.0, 0, 0, 1);
+    rx_reset_pulse(40, 1.0, 0, 0, 1, 1);
     agent.traffic(3000);
     agent.snapshot(0, TOTALS, "statistics past 2^16 after rx_rst_n");
     past_segment("statistics past 2^16 after rx_rst_n");
     high_codes(0);
 
     agent.traffic(100);
-    rx_reset_pulse(40, 0.3, 1, 1);
+    rx_reset_pulse(40, 0.3, 1, 1, 0, 2);
     agent.traffic(100);
     agent.snapshot(0, TOTALS, "rx_rst_n at rate 0");
 
@@ -577,31 +631,31 @@
     for (int n = 0; n < 4; n++) begin
       bit rate = n / 2;
       string what = $sformatf("first lock after rx_rst_n at rate %0d, released %.2f ns after an rxclk_f edge",
-                              rate, 0.2 + 0.2 * n);
+                              rate, 0.19 + 0.19 * n);
       if (rate) begin
         agent.set_ctrl(1, 1, 1, 0);
         agent.relock("rate 1 before rx_rst_n", 1);
       end
       agent.traffic(30);
-      rx_reset_first_lock(0.2 + 0.2 * n, what);
+      rx_reset_first_lock(0.19 + 0.19 * n, what);
     end
 
     // Reset start swept over the cycles of a rate switch
     for (int step = 0; step < 36; step++) begin
       agent.set_ctrl(1, 0, 1, 0);
-      #(step * 0.9035);
-      rx_reset_pulse(40, 0.2 + 0.2 * (step % 7), step % 3, step / 3 % 2);
+      #(step * 0.8533);
+      rx_reset_pulse(40, 0.2 + 0.2 * (step % 7), step % 3, step / 3 % 2, 0, step % 3);
       agent.traffic(20);
-      agent.snapshot(0, T_COUNT, $sformatf("rx_rst_n %.1f ns into a switch", step * 0.9035));
+      agent.snapshot(0, T_COUNT, $sformatf("rx_rst_n %.1f ns into a switch", step * 0.8533));
     end
 
     // Reset start swept over the cycles of a FIFO transfer
     for (int step = 0; step < 12; step++) begin
       agent.words(1);
-      #(step * 0.45);
+      #(step * 0.425);
       rx_reset_pulse(40, 0, step % 3, step / 3 % 2);
       agent.traffic(20);
-      agent.snapshot(0, T_COUNT, $sformatf("rx_rst_n %.2f ns after a word", step * 0.45));
+      agent.snapshot(0, T_COUNT, $sformatf("rx_rst_n %.2f ns after a word", step * 0.425));
     end
     figures();
   endtask
@@ -617,7 +671,7 @@
       #(step * 0.1);
       core_rst_n = 0;
       core_held = 1;
-      core_reset_edge = core_edges;
+      reset_time = $realtime;
       // The bus monitor samples 50 ps after a core edge. A reset asserted in
       // that same time step can be seen before or after the sample, so the
       // flush is taken a step later and such a word counts as sent before it.
@@ -763,7 +817,7 @@
       bit [31:0] status;
       bit old_rate = lane.phy_rate;
       agent.set_ctrl(!old_rate, 0, 1, 0);
-      #(step * 0.9035);
+      #(step * 0.8533);
       axi_rst_n = 0;
       csr_watch = 0;
       #24;
@@ -778,9 +832,9 @@
         lane.fifo_restart(1);
       end
       agent.write(CTRL, {29'd0, 1'b1, 1'b0, lane.phy_rate});
-      agent.relock($sformatf("axi_rst_n %.1f ns into a switch", step * 0.9035), lane.phy_rate);
+      agent.relock($sformatf("axi_rst_n %.1f ns into a switch", step * 0.8533), lane.phy_rate);
       agent.traffic(20);
-      agent.snapshot(0, T_COUNT, $sformatf("axi_rst_n %.1f ns into a switch", step * 0.9035));
+      agent.snapshot(0, T_COUNT, $sformatf("axi_rst_n %.1f ns into a switch", step * 0.8533));
     end
     figures();
   endtask
@@ -798,7 +852,7 @@
       axi_rst_n = 0;
       csr_watch = 0;
       core_held = 1;
-      core_reset_edge = core_edges;
+      reset_time = $realtime;
       rx_rst_n = 0;
       lane.in_reset = 1;
       lane.stop_watch();
@@ -806,10 +860,10 @@
       // that same time step can be seen before or after the sample, so the
       // flush is taken a step later and such a word counts as sent before it.
       #0.001;
+      lane.fifo_restart(0);
       model.reset();
       lane.src.set_pattern(0);
       lane.phy_rate = 0;
-      lane.fifo_restart(0);
       #24;
       if (step % 2) begin
         core_rst_n = 1;
@@ -841,6 +895,366 @@
     figures();
   endtask
 
+  // ------------------------------------------------------------------------
+  // Snapshot reads met by rx_rst_n
+  // ------------------------------------------------------------------------
+
+  // Low words read across the reset. A negative entry is a class register
+  // (-0x40 COUNT, -0x42 SUM, -0x44 SQUARES) of a class whose samples are
+  // still on their way to the statistics when the read is sent.
+  int snapshot_reads[$] = '{'hAC, -'h44, -'h42, -'h40, 'h0C, -'h44, -'h42, -'h40, 'h14};
+
+  // Read outcomes by offset of the assertion from the edge that takes the read
+  int kept_at[7];
+  int zero_at[7];
+
+  function automatic void recorded_word(input int addr, output bit [31:0] value, output string name);
+    for (int t = 0; t < TOTALS; t++)
+      for (int half = 0; half < (width_of(t) > 32 ? 2 : 1); half++)
+        if (address_of(t) + half == addr) begin
+          value = agent.last_seen[t] >> (32 * half);
+          name = {name_of(t), width_of(t) > 32 ? (half ? " HI" : " LO") : ""};
+          return;
+        end
+    fail($sformatf("0x%02h is no snapshot register", addr));
+    value = 0;
+    name = "none";
+  endfunction
+
+  // The class found in most of the words received two to five words ago,
+  // and with most samples among those, since the statistics take a word
+  // about four word clocks after the PHY presents it
+  function automatic int pipeline_class();
+    int samples[16] = '{default: 0};
+    int words[16] = '{default: 0};
+    int best = 0;
+    for (int s = model.stream.size() - 5; s <= model.stream.size() - 2; s++)
+      if (s >= 0) begin
+        bit found[16] = '{default: 0};
+        for (int i = 0; i < 8; i++) begin
+          samples[model.stream[s].entries[10*i+6 +: 4]]++;
+          found[model.stream[s].entries[10*i+6 +: 4]] = 1;
+        end
+        for (int c = 0; c < 16; c++) words[c] += found[c];
+      end
+    for (int c = 1; c < 16; c++)
+      if (words[c] > words[best] || (words[c] == words[best] && samples[c] > samples[best])) best = c;
+    return best;
+  endfunction
+
+  // New statistics after a lock, every class with samples
+  task automatic snapshot_record(input string what);
+    agent.traffic(48);
+    agent.snapshot(0, TOTALS, what);
+    for (int c = 0; c < 16; c++)
+      expect_true(agent.last_seen[T_COUNT + c] > 0, $sformatf("%s: COUNT[%0d] has samples", what, c));
+  endtask
+
+  // rx_rst_n asserted offset + fraction axi_clk periods from the edge at
+  // which the lane takes a snapshot read. The read returns the last
+  // SNAPSHOT's value or 0, with OKAY, and 0 once RX_RESET is high and after
+  // the release.
+  task automatic snapshot_read_in_reset(input int kind, input int offset, input real fraction);
+    real period = 2 * core_period;
+    int addr = kind;
+    bit [31:0] wanted;
+    bit [31:0] value;
+    string name;
+    string what;
+    int resp;
+    longint take_edge;
+    real assert_at;
+    real asserted;
+    lane.stop_watch();
+
+    @(posedge axi_clk);
+    take_edge = axi_edges + 6;
+    assert_at = axi_rise[axi_edges % 256] + (6.0 + real'(offset) + fraction) * period;
+    fork
+      begin
+        while (axi_edges < take_edge - 1) @(posedge axi_clk);
+        #0.1;
+        if (kind < 0) addr = -kind + 8 * pipeline_class();
+        bus.csr_sel = 1;
+        bus.csr_write = 0;
+        bus.csr_addr = addr;
+        bus.csr_wdata = 0;
+        bus.answer_edge = take_edge + 1;
+        @(posedge axi_clk);
+        expect_equal(axi_edges, take_edge, "edge that takes a snapshot read");
+        #0.1;
+        bus.csr_sel = 0;
+        bus.csr_addr = 0;
+        @(posedge axi_clk);
+        #0.05;
+        value = bus.csr_rdata;
+        if (bus.csr_ack !== 1) resp = NONE;
+        else resp = (bus.csr_err === 1) ? SLVERR : OKAY;
+      end
+      begin
+        #(assert_at - $realtime);
+        assert_rx_reset(asserted);
+      end
+    join
+    recorded_word(addr, wanted, name);
+    what = $sformatf("%s (0x%02h) read, rx_rst_n at %.2f axi_clk periods from the edge that takes it",
+                     name, addr, offset + fraction);
+    if (resp == OKAY && value == wanted) kept_at[offset + 4]++;
+    else if (resp == OKAY && value == 0) zero_at[offset + 4]++;
+    else begin
+      string answer = "OKAY";
+      if (resp == SLVERR) answer = "SLVERR";
+      else if (resp == NONE) answer = "no answer";
+      fail($sformatf("%s: %s with 0x%08h, expected OKAY with 0x%08h or 0", what, answer, value, wanted));
+    end
+
+    // Reset held
+    if (asserted + 3 * period + SYNC_WINDOW_NS > $realtime) #(asserted + 3 * period + SYNC_WINDOW_NS - $realtime);
+    agent.read(STATUS, value);
+    expect_equal(value[ST_RX_RESET], 1, {what, ": RX_RESET in rx_rst_n"});
+    agent.read(addr, value);
+    expect_equal(value, 0, {what, ": read in rx_rst_n"});
+    if (asserted + 40 > $realtime) #(asserted + 40 - $realtime);
+    rx_rst_n = 1;
+    lane.in_reset = 0;
+
+    // Released, no SNAPSHOT yet
+    agent.wait_status(ST_RX_RESET, 0, 200, {what, ": RX_RESET falls"});
+    agent.read(addr, value);
+    expect_equal(value, 0, {what, ": read after rx_rst_n"});
+    agent.set_ctrl(0, 0, 1, 0);
+    agent.wait_status(ST_RATE_BUSY, 0, 300, {what, ": load"});
+    agent.wait_status(ST_LOCKED, 1, 400, {what, ": lock"});
+    lane.start_watch();
+  endtask
+
+  // Runs after test_rx_reset, on the lane that it leaves running. Offsets
+  // from four periods before the edge that takes the read to two
+  // after the edge that answers it. Most phases go to the cycles around
+  // the edge that takes the read, where the answer turns from the recorded
+  // value to 0.
+  task automatic test_snapshot_reset();
+    int phases[7] = '{4, 4, 12, 16, 12, 4, 4};
+    int n = 0;
+    string found = "";
+    agent.set_ctrl(0, 0, 1, 0);
+    agent.relock("start", 0);
+    snapshot_record("start");
+
+    for (int offset = -4; offset <= 2; offset++)
+      for (int k = 0; k < phases[offset + 4]; k++) begin
+        real fraction = 0.07 + 0.618 * k + 0.29 * offset;
+        fraction = fraction - $floor(fraction);
+        snapshot_read_in_reset(snapshot_reads[n % snapshot_reads.size()], offset, fraction);
+        snapshot_record($sformatf("rx_rst_n %0d", n));
+        n++;
+      end
+
+    for (int offset = -4; offset <= 2; offset++)
+      found = {found, $sformatf(" %0d:%0d/%0d", offset, kept_at[offset + 4], zero_at[offset + 4])};
+    $display("snapshot reads met by rx_rst_n, offset:recorded value/0%s", found);
+  endtask
+
+  // ------------------------------------------------------------------------
+  // SNAPSHOT write cut by axi_rst_n after rx_rst_n
+  // ------------------------------------------------------------------------
+
+  // Totals read across the cut. The class registers are filled in per trial.
+  int cut_totals[5] = '{T_WORDS, T_SYM_ERR, T_BIT_ERR, T_COUNT, T_SQUARES};
+  int cut_addresses[5];
+  int cut_class;
+
+  // Write outcomes by axi_clk cycle after the handshake edge
+  int performed_in[6];
+  int dropped_in[6];
+
+  task automatic cut_read(output longint unsigned values[5]);
+    bit [31:0] value;
+    foreach (cut_addresses[i]) begin
+      agent.read(cut_addresses[i], value);
+      values[i] = value;
+    end
+  endtask
+
+  function automatic string cut_list(input longint unsigned values[5], input longint unsigned recorded[5]);
+    string text = "";
+    foreach (cut_totals[i]) begin
+      text = {text, $sformatf(" %s LO 0x%08h", name_of(cut_totals[i]), values[i])};
+      if (values[i] != 0 && values[i] == recorded[i]) text = {text, " (pre-reset)"};
+    end
+    return text;
+  endfunction
+
+  // The read words agree with the model's totals at one word boundary in
+  // [last_lo, last_hi], on the model's counter base and open acquisition.
+  // Also gives the range of WORDS over those boundaries.
+  function automatic bit cut_explained(input longint unsigned values[5], input int last_lo, input int last_hi,
+                                       output longint unsigned words_lo, output longint unsigned words_hi);
+    totals_t t;
+    int skips = (model.acquiring >= 0) ? model.stream.size() - model.acquiring : 0;
+    bit any = 0;
+    words_lo = '1;
+    words_hi = 0;
+    if (last_lo < 0) last_lo = 0;
+    if (last_hi > model.stream.size()) last_hi = model.stream.size();
+    for (int b = model.base_lo; b <= model.base_hi; b++)
+      for (int s = 0; s <= skips; s++)
+        for (int k = last_lo; k <= last_hi; k++) begin
+          bit same = 1;
+          if (k < b) continue;
+          model.totals(b, k, s, t);
+          if (t[T_WORDS] < words_lo) words_lo = t[T_WORDS];
+          if (t[T_WORDS] > words_hi) words_hi = t[T_WORDS];
+          foreach (cut_totals[i])
+            if (t[cut_totals[i]][31:0] != values[i]) same = 0;
+          if (same) any = 1;
+        end
+    return any;
+  endfunction
+
+  // One trial. The lane takes the CMD write at edge h + 2 and answers at
+  // h + 3, which the AXI port answers at h + 5, where h is the edge of the
+  // write's AW and W handshake. axi_rst_n is asserted after_handshake axi_clk
+  // periods after h.
+  task automatic snapshot_cut(input int trial, input real after_handshake);
+    real period = 2 * core_period;
+    longint unsigned recorded[5];
+    longint unsigned after_rx[5];
+    longint unsigned values[5];
+    longint unsigned words_lo;
+    longint unsigned words_hi;
+    bit [31:0] again;
+    longint take_edge;
+    real handshake;
+    real assert_at;
+    real asserted;
+    bit sent;
+    bit zero;
+    bit explained;
+    int resp;
+    int first;
+    int cycle = int'($floor(after_handshake));
+    bit [31:0] status;
+    string what = $sformatf("SNAPSHOT write cut by axi_rst_n %.2f axi_clk periods after its handshake edge",
+                            after_handshake);
+
+    // Recorded values
+    cut_class = (7 * trial + 3) % 16;
+    cut_totals[3] = T_COUNT + cut_class;
+    cut_totals[4] = T_SQUARES + cut_class;
+    foreach (cut_totals[i]) cut_addresses[i] = address_of(cut_totals[i]);
+    agent.traffic(120);
+    agent.snapshot(0, T_COUNT, {what, ": recorded SNAPSHOT"});
+    cut_read(recorded);
+    if (!cut_explained(recorded, model.found_last_lo, model.found_last_hi, words_lo, words_hi))
+      fail($sformatf("%s: recorded SNAPSHOT of class %0d matches no word boundary:%s",
+                     what, cut_class, cut_list(recorded, recorded)));
+    foreach (recorded[i])
+      expect_true(recorded[i] != 0, $sformatf("%s: recorded %s is not 0", what, name_of(cut_totals[i])));
+
+    // Receive reset and relock
+    rx_reset_pulse(40, 0);
+    cut_read(after_rx);
+    foreach (after_rx[i])
+      expect_equal(after_rx[i], 0, $sformatf("%s: %s LO after rx_rst_n", what, name_of(cut_totals[i])));
+    agent.traffic(24, 40);
+
+    // The write and the reset
+    @(posedge axi_clk);
+    take_edge = axi_edges + 4;
+    handshake = axi_rise[axi_edges % 256] + 2 * period;
+    assert_at = handshake + after_handshake * period;
+    sent = assert_at > handshake + period;
+    first = model.stream.size() - 4;
+    resp = NONE;
+    fork
+      begin
+        // The top raises the request at h + 1 unless axi_rst_n came first
+        if (sent) begin
+          while (axi_edges < take_edge - 1) @(posedge axi_clk);
+          #0.1;
+          bus.csr_sel = 1;
+          bus.csr_write = 1;
+          bus.csr_addr = CMD;
+          bus.csr_wdata = 1;
+          bus.answer_edge = take_edge + 1;
+          @(posedge axi_clk);
+          expect_equal(axi_edges, take_edge, "edge that takes the cut write");
+          #0.1;
+          bus.csr_sel = 0;
+          bus.csr_write = 0;
+          bus.csr_addr = 0;
+          bus.csr_wdata = 0;
+          @(posedge axi_clk);
+          #0.05;
+          if (bus.csr_ack === 1) resp = (bus.csr_err === 1) ? SLVERR : OKAY;
+        end
+      end
+      begin
+        #(assert_at - $realtime);
+        axi_rst_n = 0;
+        asserted = $realtime;
+        #24;
+        axi_rst_n = 1;
+      end
+    join
+    repeat (4) @(posedge axi_clk);
+
+    // Read back once the command has settled
+    agent.wait_status(ST_CMD_BUSY, 0, 400, {what, ": CMD_BUSY falls"});
+    agent.read(STATUS, status);
+    expect_equal(status[ST_LOCKED], 1, {what, ": LOCKED through axi_rst_n"});
+    expect_equal(status[ST_RX_RESET], 0, {what, ": RX_RESET through axi_rst_n"});
+    cut_read(values);
+    agent.read(cut_addresses[0], again);
+    expect_equal(again, values[0], {what, ": WORDS LO read again"});
+
+    // Not performed (all 0) or a new SNAPSHOT taken after the relock
+    zero = 1;
+    foreach (values[i]) if (values[i] != 0) zero = 0;
+    explained = cut_explained(values, first, model.stream.size() + 1, words_lo, words_hi);
+    expect_true(recorded[0] > words_hi,
+                $sformatf("%s: recorded WORDS 0x%0h above any new one (0x%0h)", what, recorded[0], words_hi));
+    if (resp == SLVERR) fail({what, ": answered SLVERR"});
+    if (zero) dropped_in[cycle]++;
+    else if (explained) performed_in[cycle]++;
+    else
+      fail($sformatf("%s:%s read, expected all 0 or a new SNAPSHOT with WORDS LO 0x%08h to 0x%08h",
+                     what, cut_list(values, recorded), words_lo, words_hi));
+    if (asserted > handshake + 5 * period + SYNC_WINDOW_NS && !explained)
+      fail($sformatf("%s: write whose response was raised is not performed", what));
+  endtask
+
+  // Runs after test_axi_reset, on the lane that it leaves running. The
+  // assertion is swept from the handshake edge to one cycle past the AXI
+  // response, with most trials in the cycle after the edge that takes the
+  // write, where the lane's request stage holds it. Half of those lie in
+  // the first 0.52 ns of that cycle.
+  task automatic test_snapshot_cut();
+    int phases[6] = '{2, 4, 16, 6, 3, 3};
+    int n = 0;
+    string found = "";
+    agent.set_ctrl(0, 0, 1, 0);
+    agent.relock("start", 0);
+
+    // The first recorded WORDS must also lie above any count that the
+    // lane can reach after the relock
+    agent.traffic(300);
+
+    for (int cycle = 0; cycle < 6; cycle++)
+      for (int k = 0; k < phases[cycle]; k++) begin
+        real fraction = 0.05 + 0.618 * k + 0.37 * cycle;
+        fraction = fraction - $floor(fraction);
+        if (cycle == 2 && k < 8) fraction = 0.015 + 0.042 * k;
+        snapshot_cut(n, cycle + fraction);
+        n++;
+      end
+
+    for (int cycle = 0; cycle < 6; cycle++)
+      found = {found, $sformatf(" %0d:%0d/%0d", cycle, performed_in[cycle], dropped_in[cycle])};
+    $display("SNAPSHOT writes cut by axi_rst_n, cycle after the handshake:performed/not performed%s", found);
+  endtask
+
   task automatic test_commands();
     bit [7:0] holes[6] = '{8'h04, 8'h07, 8'h17, 8'h3F, 8'hC0, 8'hFF};
     bit [31:0] value;
@@ -851,6 +1265,7 @@
     // CTRL and CMD refused while the receive side is in reset
     rx_rst_n = 0;
     lane.in_reset = 1;
+    reset_time = $realtime;
     model.reset();
     #2;
     agent.read(STATUS, value);
@@ -1679,6 +2094,8 @@
     agent = new(port, lane);
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (test == "trigger_loads") limit_ns = 80000;
+    if (test == "rx_reset") limit_ns = 100000;
+    if (test == "axi_reset") limit_ns = 80000;
     fork
       begin
         #(limit_ns);
@@ -1691,9 +2108,15 @@
       "workload":   test_workload();
       "pattern":    test_pattern();
       "rate":       test_rate();
-      "rx_reset":   test_rx_reset();
+      "rx_reset": begin
+        test_rx_reset();
+        test_snapshot_reset();
+      end
       "core_reset": test_core_reset();
-      "axi_reset":  test_axi_reset();
+      "axi_reset": begin
+        test_axi_reset();
+        test_snapshot_cut();
+      end
       "all_resets": test_all_resets();
       "commands":   test_commands();
       "random_start": test_workload();
--- a/tb/phy_lane.sv
+++ b/tb/phy_lane.sv
@@ -27,8 +27,8 @@
   // Each lane gets its own phase and a small frequency offset, so that
   // the crossings see every alignment with the core clock.
   initial begin
-    phase_f = $urandom_range(900) / 1000.0;
-    phase_h = $urandom_range(1800) / 1000.0;
+    phase_f = $urandom_range(850) / 1000.0;
+    phase_h = $urandom_range(1700) / 1000.0;
     period_f = RXCLK_F_NS * (1.0 + (INDEX - 3.5) * 20.0e-6);
     period_h = RXCLK_H_NS * (1.0 - (INDEX - 3.5) * 15.0e-6);
     rise_time = 0;
--- a/tb/redshank_tb_pkg.sv
+++ b/tb/redshank_tb_pkg.sv
@@ -8,8 +8,14 @@
   import lane_model_pkg::*;
   import hist_model_pkg::*;
 
-  localparam real RXCLK_F_NS = 0.9035;
-  localparam real RXCLK_H_NS = 1.8070;
+  localparam real RXCLK_F_NS = 0.8533;
+  localparam real RXCLK_H_NS = 1.7066;
+
+  // A reset that changes this close to an edge of a synchronizer's first
+  // flop may be taken at that edge or the next. The figure is the kit
+  // flop's setup time at SS, also used for the hold side, which the
+  // specification does not give.
+  localparam real SYNC_WINDOW_NS = 0.04;
 
   // Response codes; NONE stands for a missing answer
   localparam int OKAY   = 0;
@@ -96,6 +102,12 @@
     int         fifo_next;
     int         fifo_words;
 
+    // Sample bus state at the last flush
+    bit         flush_resync;
+    bit         flush_tolerant;
+    int         flush_floor;
+    int         flush_acquiring;
+
     function new(int lane);
       this.lane = lane;
       src = new(lane);
@@ -207,6 +219,10 @@
     endfunction
 
     function void fifo_restart(bit tolerant);
+      flush_resync = fifo_resync;
+      flush_tolerant = fifo_tolerant;
+      flush_floor = fifo_floor;
+      flush_acquiring = model.acquiring;
       fifo_resync = 1;
       fifo_tolerant = tolerant;
       fifo_floor = model.stream.size();
@@ -249,6 +265,29 @@
       fifo_next = s + 1;
       fifo_words++;
       checks++;
+    endfunction
+
+    // A word sampled before the first core_clk edge after a flush's reset
+    // is the valid register's last word from before the flush. It must be
+    // the word that was due then, as the state at the flush expected it.
+    function void sample_before_flush(entries_t entries);
+      int s = -1;
+      while (fifo_next < fifo_floor && !model.counted(fifo_next)) fifo_next++;
+      if (flush_resync) begin
+        s = find_word(flush_floor, entries);
+        if (s < 0 && flush_tolerant) return;
+      end else if (flush_acquiring >= 0 && fifo_next >= flush_acquiring)
+        s = find_word(fifo_next, entries);
+      else if (fifo_next < fifo_floor && model.stream[fifo_next].entries == entries)
+        s = fifo_next;
+      if (s < 0 || s >= fifo_floor) begin
+        fail($sformatf("lane %0d sample bus word %h in the core_clk cycle of a flush at word %0d is word %0d, expected word %0d from before it",
+                       lane, entries, fifo_floor, find_word(0, entries), fifo_next));
+        return;
+      end
+      fifo_next = s + 1;
+      fifo_words++;
+      checks++;
     endfunction
   endclass
 
--- a/tb/top_tb.sv
+++ b/tb/top_tb.sv
@@ -123,9 +123,10 @@
   // Core and register clocks
   // ------------------------------------------------------------------------
 
-  real    core_period = 0.8889;
+  real    core_period = 0.8333;
   longint core_edges = 0;
   longint axi_edges = 0;
+  real    axi_rise[256];
 
   // axi_clk rises with every other core_clk edge in the same step, so
   // that paths between the two domains see no race.
@@ -133,13 +134,16 @@
     real origin;
     core_clk = 0;
     axi_clk = 0;
-    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8889;
+    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8333;
     origin = $realtime;
     forever begin
       core_clk = 1;
       axi_clk = !core_edges[0];
       core_edges++;
-      if (axi_clk) axi_edges++;
+      if (axi_clk) begin
+        axi_edges++;
+        axi_rise[axi_edges % 256] = $realtime;
+      end
       #(origin + (core_edges - 0.5) * core_period - $realtime);
       core_clk = 0;
       #(origin + core_edges * core_period - $realtime);
@@ -188,6 +192,28 @@
   longint taken_now = -1;
   longint release_taken = -1;
 
+  // Response of a core access that core_rst_n, asserted at reset_time after
+  // the handshake, met before or after the edge at response_time. An
+  // assertion up to two axi_clk periods before the response edge turns it
+  // into SLVERR with data 0. In the last two periods, and in the
+  // synchronizer window before them, the access ends as the core side
+  // answered it: OKAY with the core's value, or SLVERR with data 0 where
+  // the ready register fell first. After the response edge it is the
+  // core's answer.
+  function automatic void expect_core_reset_response(input int resp, input bit [31:0] data, input bit [31:0] answer,
+                                                     input bit read, input real reset_time, input real response_time,
+                                                     input string what);
+    bit may_answer = reset_time >= response_time - 4 * core_period - SYNC_WINDOW_NS;
+    bit may_refuse = reset_time < response_time;
+    if (!may_refuse || (may_answer && resp == OKAY)) begin
+      expect_equal(resp, OKAY, {what, ": response"});
+      if (read) expect_equal(data, answer, {what, ": read data"});
+    end else begin
+      expect_equal(resp, SLVERR, {what, ": response"});
+      if (read) expect_equal(data, 0, {what, ": read data"});
+    end
+  endfunction
+
   // ------------------------------------------------------------------------
   // Start and lane control
   // ------------------------------------------------------------------------
@@ -540,13 +566,15 @@
     agents[2].snapshot(0, T_COUNT, "lane 2 through core_rst_n");
 
     // Window read accepted, then core_rst_n before the answer is due six
-    // edges after the address: every step ends with SLVERR and data 0, even
-    // where the core side had answered
+    // edges after the address: SLVERR and data 0 up to two axi_clk periods
+    // before the response, and then either that or the bin's value with
+    // OKAY. The engine is stopped, so the bin keeps the model's sum.
     wake();
     for (int step = 0; step < 16; step++) begin
       bit [31:0] bin = (1 << 8) | (1 << 6) | lanes[2].src.mean[1];
       real reset_time;
       real address_time;
+      string what;
       rvalid_time = 0;
       ar_edge = -1;
       fork
@@ -555,7 +583,7 @@
           wait (ar_edge >= 0);
           @(posedge axi_clk);
           address_time = $realtime;
-          #(3.1 + step * 0.5);
+          #(2.906 + step * 0.4687);
           reset_time = $realtime;
           core_rst_n = 0;
           #24;
@@ -564,9 +592,9 @@
       join
       expect_true(reset_time < address_time + 6 * 2 * core_period,
                   $sformatf("core_rst_n of step %0d comes before the answer is due", step));
-      expect_equal(resp, SLVERR, $sformatf("window read with core_rst_n %.2f ns after its address, %.2f ns before RVALID",
-                                           3.1 + step * 0.5, rvalid_time - reset_time));
-      expect_equal(value, 0, $sformatf("window read data with core_rst_n %.2f ns after its address", 3.1 + step * 0.5));
+      what = $sformatf("window read with core_rst_n %.2f ns after its address, %.2f ns before RVALID",
+                       2.906 + step * 0.4687, rvalid_time - reset_time);
+      expect_core_reset_response(resp, value, hist.model.sum(bin), 1, reset_time, rvalid_time, what);
       hist.wait_idle("after core_rst_n behind a read");
     end
     quiet(8'b0000_0100);
@@ -737,7 +765,7 @@
 
     // An access presented in each of the first five cycles after axi_rst_n
     for (int lead = 1; lead <= 5; lead++)
-      for (int kind = 0; kind < 4; kind++) release_access(kind, lead, (lead + kind) % 2 ? 1.6 : 0.4);
+      for (int kind = 0; kind < 4; kind++) release_access(kind, lead, (lead + kind) % 2 ? 1.5 : 0.4);
     quiet(8'hFF);
     agents[6].snapshot(0, TOTALS, "lane 6");
     lane_figures(6);
@@ -1272,6 +1300,7 @@
     string     what = $sformatf("core_rst_n after edge %0d of a START with CLEAR", m);
     timed_t    w;
     longint    edge_zero;
+    real       reset_time;
     bit [31:0] value;
     taken_now = -1;
     fork
@@ -1283,8 +1312,9 @@
           @(posedge core_clk);
           #0.05;
         end while (core_edges < edge_zero + m);
-        #(0.15 + 0.5 * (m % 2));
+        #(0.15 + 0.46 * (m % 2));
         wake();
+        reset_time = $realtime;
         core_rst_n = 0;
         #24;
         core_rst_n = 1;
@@ -1295,8 +1325,10 @@
       end
     join
 
-    // The write is answered after the assertion only where m is 2 or less
-    expect_equal(w.resp, m <= 2 ? SLVERR : OKAY, {what, ": response to START with CLEAR"});
+    // The write is answered after the assertion only where m is 2 or less,
+    // and then inside the last two axi_clk periods before its response
+    expect_core_reset_response(w.resp, 0, 0, 0, reset_time, axi_rise[w.answered % 256],
+                               {what, ": START with CLEAR"});
     do quick_read(HIST_STATUS, value); while (value[HS_CORE_RESET]);
     expect_equal(value, 0, {what, ": HIST_STATUS when CORE_RESET falls"});
     for (int bank = 0; bank < 4; bank++)
--- a/tests/netsim/lane_rate_tb.sv
+++ b/tests/netsim/lane_rate_tb.sv
@@ -11,9 +11,9 @@
   import redshank_tb_pkg::*;
 
   // The PHY model stretches lane 4's rxclk_f period by 10 ppm, so the
-  // source's own high phase (451.7545 ps) is not under the limit below.
+  // source's own high phase (426.6543 ps) is not under the limit below.
   localparam int  LANE        = 4;
-  localparam real MIN_PHASE   = 0.45175;
+  localparam real MIN_PHASE   = 0.42665;
   localparam int  SWITCHES    = 20;
   localparam int  TRIES       = 40;
   localparam int  LATENCY_MAX = 5;
@@ -84,7 +84,7 @@
   // Core and register clocks
   // ------------------------------------------------------------------------
 
-  real    core_period = 0.8889;
+  real    core_period = 0.8333;
   longint core_edges = 0;
   longint axi_edges = 0;
 
--- a/tests/netsim/lane_reset_tb.sv
+++ b/tests/netsim/lane_reset_tb.sv
@@ -6,9 +6,9 @@
 
 module lane_reset_tb;
 
-  localparam real CORE_NS    = 0.8889;
-  localparam real RXCLK_F_NS = 0.9035;
-  localparam real RXCLK_H_NS = 1.8070;
+  localparam real CORE_NS    = 0.8333;
+  localparam real RXCLK_F_NS = 0.8533;
+  localparam real RXCLK_H_NS = 1.7066;
   localparam real RX_RESET_NS   = 40.0;
   localparam real CORE_RESET_NS = 24.0;
   localparam real AXI_RESET_NS  = 24.0;
--- a/tests/netsim/top_rate_tb.sv
+++ b/tests/netsim/top_rate_tb.sv
@@ -12,7 +12,7 @@
 
   // A low phase longer than this is a stopped gap of a switch. Both
   // sources run far shorter phases.
-  localparam real GAP_NS = 1.2;
+  localparam real GAP_NS = 1.133;
 
   // ------------------------------------------------------------------------
   // Ports
@@ -105,7 +105,7 @@
   // Core and register clocks
   // ------------------------------------------------------------------------
 
-  real    core_period = 0.8889;
+  real    core_period = 0.8333;
   longint core_edges = 0;
   longint axi_edges = 0;
 
@@ -201,7 +201,7 @@
 
   // The limit is half of the lane's own rxclk_f period as the PHY model
   // drives it. Lanes 0 to 3 run fast by 10 to 70 ppm, so their clean
-  // phases are up to 32 fs under 451.75 ps. Edges land on a 1 fs grid,
+  // phases are up to 30 fs under 426.65 ps. Edges land on a 1 fs grid,
   // hence the rounding allowance.
   for (genvar k = 0; k < 8; k++) begin : g_watch
     initial begin
--- a/tests/netsim/top_reset_tb.sv
+++ b/tests/netsim/top_reset_tb.sv
@@ -6,9 +6,9 @@
 
 module top_reset_tb;
 
-  localparam real CORE_NS    = 0.8889;
-  localparam real RXCLK_F_NS = 0.9035;
-  localparam real RXCLK_H_NS = 1.8070;
+  localparam real CORE_NS    = 0.8333;
+  localparam real RXCLK_F_NS = 0.8533;
+  localparam real RXCLK_H_NS = 1.7066;
   localparam real RX_RESET_NS   = 40.0;
   localparam real CORE_RESET_NS = 24.0;
   localparam real AXI_RESET_NS  = 24.0;
