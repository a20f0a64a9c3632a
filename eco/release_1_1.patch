diff -ru a/rtl/top/hist_ctrl.sv b/rtl/top/hist_ctrl.sv
--- a/rtl/top/hist_ctrl.sv
+++ b/rtl/top/hist_ctrl.sv
@@ -63,19 +63,23 @@
   logic       clearing;
   logic [1:0] clear_tail;
   logic       clear_busy;
+  logic       clear_end;
   logic       engine_busy;
   logic       command_single;
   logic       command_refused;
   logic       start_command;
   logic       stop_command;
   logic       clear_command;
+  logic       start_after_clear;
   logic       window_read;
   logic       window_refused;
 
   assign clear_busy  = clearing || (|clear_tail);
+  assign clear_end   = clear_tail[1] && !clear_tail[0];
   assign engine_busy = running || clear_busy;
 
-  assign command_single  = (access_command == 3'b000) || (access_command == 3'b001) || (access_command == 3'b010) || (access_command == 3'b100);
+  // START with CLEAR is the one combination that is accepted.
+  assign command_single  = (access_command == 3'b000) || (access_command == 3'b001) || (access_command == 3'b010) || (access_command == 3'b100) || (access_command == 3'b101);
   assign command_refused = !command_single || (engine_busy && (access_command[0] || access_command[2]));
 
   assign start_command = request_edge && access_write && !command_refused && access_command[0];
@@ -94,23 +98,35 @@
 
   assign bin_word = running && root_valid && (root_tag == run_lane);
 
+  // START with CLEAR loads the run at the write and holds it until the
+  // clear ends, so values written to HIST_LANE or HIST_WORDS during the
+  // clear never reach this run. STOP before the clear ends cancels it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      running   <= 1'b0;
-      done      <= 1'b0;
-      run_lane  <= 3'd0;
-      remaining <= 32'd0;
-      last_word <= 1'b0;
-      count     <= 32'd0;
+      running           <= 1'b0;
+      done              <= 1'b0;
+      start_after_clear <= 1'b0;
+      run_lane          <= 3'd0;
+      remaining         <= 32'd0;
+      last_word         <= 1'b0;
+      count             <= 32'd0;
     end else begin
       if (start_command) begin
-        running   <= (hist_words != 32'd0);
-        done      <= (hist_words == 32'd0);
-        run_lane  <= hist_lane;
-        remaining <= hist_words;
-        last_word <= (hist_words == 32'd1);
-        count     <= 32'd0;
+        running           <= !clear_command && (hist_words != 32'd0);
+        done              <= !clear_command && (hist_words == 32'd0);
+        start_after_clear <= clear_command;
+        run_lane          <= hist_lane;
+        remaining         <= hist_words;
+        last_word         <= (hist_words == 32'd1);
+        count             <= 32'd0;
+      end else if (start_after_clear && clear_end && !stop_command) begin
+        running           <= (remaining != 32'd0);
+        done              <= (remaining == 32'd0);
+        start_after_clear <= 1'b0;
       end else begin
+        if (stop_command) begin
+          start_after_clear <= 1'b0;
+        end
         if (stop_command || (bin_word && last_word)) begin
           running <= 1'b0;
         end
diff -ru a/rtl/top/top_regs.sv b/rtl/top/top_regs.sv
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -31,7 +31,7 @@
   input  logic [31:0] core_answer_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5253_0101;
 
   localparam logic [2:0] ID_WORD     = 3'd0;
   localparam logic [2:0] CTRL_WORD   = 3'd1;
diff -ru a/tests/netsim/top_reset_tb.sv b/tests/netsim/top_reset_tb.sv
--- a/tests/netsim/top_reset_tb.sv
+++ b/tests/netsim/top_reset_tb.sv
@@ -287,7 +287,7 @@
       if (rvalid === 1) break;
     end
     checks++;
-    if (rvalid !== 1 || rresp !== 2'b00 || rdata !== 32'h52530100) begin
+    if (rvalid !== 1 || rresp !== 2'b00 || rdata !== 32'h52530101) begin
       errors++;
       $display("MISMATCH %.3f ns: ID read after reset gives valid %b resp %b data %h", $realtime, rvalid, rresp, rdata);
     end
diff -ruN a/model/hist_model_pkg.sv b/model/hist_model_pkg.sv
--- a/model/hist_model_pkg.sv
+++ b/model/hist_model_pkg.sv
@@ -29,6 +29,12 @@
       foreach (sat[i]) sat[i] = 0;
     endfunction
 
+    // A clear cut short after its first rows: bin[7:1] is the row
+    function void clear_rows(int rows);
+      foreach (copy[i, b])
+        if (b[7:1] < rows) copy[i][b] = 0;
+    endfunction
+
     // core_rst_n: the engine stops, its copies of the run return to 0
     function void reset();
       running = 0;
diff -ruN a/model/phy_source_pkg.sv b/model/phy_source_pkg.sv
--- a/model/phy_source_pkg.sv
+++ b/model/phy_source_pkg.sv
@@ -17,6 +17,11 @@
     bit         hazard;
     bit         garbage;
 
+    // Sweep mode steps the code of each class (previous and current level)
+    // through 0 to 63, so that a few hundred words reach every bin.
+    bit         sweep;
+    bit [5:0]   sweep_code[16];
+
     word_t      reference;
     word_t      received;
     codes_t     codes;
@@ -29,6 +34,8 @@
       spread = 2;
       hazard = 0;
       garbage = 0;
+      sweep = 0;
+      foreach (sweep_code[c]) sweep_code[c] = 0;
       for (int l = 0; l < 4; l++)
         mean[l] = 8 + 16 * l + lane - 4;
       set_pattern(long_pattern);
@@ -94,6 +101,7 @@
 
     // Next word: symbols at the pins and the eight ADC codes
     function void next();
+      bit [1:0] last = symbol(reference, 47);
       reference = stream.next_word();
       received = reference;
       if (garbage)
@@ -103,8 +111,15 @@
         received[2*error_symbols[n] +: 2] = error_levels[n];
       error_symbols.delete();
       error_levels.delete();
-      for (int i = 0; i < 8; i++)
-        codes[6*i +: 6] = code_of(symbol(reference, 6*i));
+      for (int i = 0; i < 8; i++) begin
+        bit [1:0] previous = (i == 0) ? last : symbol(reference, 6*i - 1);
+        bit [1:0] current = symbol(reference, 6*i);
+        if (sweep) begin
+          codes[6*i +: 6] = sweep_code[4*previous + current];
+          sweep_code[4*previous + current]++;
+        end else
+          codes[6*i +: 6] = code_of(current);
+      end
     endfunction
   endclass
 
diff -ruN a/tb/redshank_tb_pkg.sv b/tb/redshank_tb_pkg.sv
--- a/tb/redshank_tb_pkg.sv
+++ b/tb/redshank_tb_pkg.sv
@@ -562,10 +562,21 @@
     hist_model model;
     real       samples_per_word;
 
+    // Bins that held hits before the model was cleared, read again by the
+    // next check so that a clear that left them shows
+    bit        stale[BINS];
+
     function new(axi_master axi);
       this.axi = axi;
       model = new();
       samples_per_word = 0;
+      foreach (stale[b]) stale[b] = 0;
+    endfunction
+
+    function void clear_model();
+      for (int b = 0; b < BINS; b++)
+        if (model.sum(b) != 0) stale[b] = 1;
+      model.clear();
     endfunction
 
     task read(input bit [15:0] addr, output bit [31:0] value);
@@ -652,8 +663,9 @@
       end
       for (int b = 0; b < BINS; b++) begin
         expected[b] = model.sum(b);
-        wanted[b] = (expected[b] != 0);
+        wanted[b] = (expected[b] != 0) || stale[b];
         total_expected += expected[b];
+        stale[b] = 0;
       end
       foreach (index[n])
         for (int i = 0; i < SLOTS; i++) wanted[m.stream[index[n]].entries[10*i +: 10]] = 1;
diff -ruN a/tb/top_tb.sv b/tb/top_tb.sv
--- a/tb/top_tb.sv
+++ b/tb/top_tb.sv
@@ -174,6 +174,20 @@
     if (bus.arvalid === 1 && bus.arready === 1) ar_edge = axi_edges + 1;
   end
 
+  // Accesses placed at known edges. axi_clk edge n is core_clk edge 2n - 1.
+  // A core access taken at axi_clk edge n raises its request at edge n + 1
+  // and acts at core_clk edge 2n + 2, so one taken d axi_clk edges after a
+  // START with CLEAR acts at edge 2d of its clear.
+  typedef struct {
+    longint    taken;
+    longint    answered;
+    int        resp;
+    bit [31:0] data;
+  } timed_t;
+
+  longint taken_now = -1;
+  longint release_taken = -1;
+
   // ------------------------------------------------------------------------
   // Start and lane control
   // ------------------------------------------------------------------------
@@ -262,7 +276,7 @@
     bit [31:0] value;
     power_up();
     hist.read(ID, value);
-    expect_equal(value, 32'h52530100, "ID");
+    expect_equal(value, 32'h52530101, "ID");
     hist.read(HIST_SLOTS, value);
     expect_equal(value, 8, "HIST_SLOTS");
     start_lanes(8'b1100_0000, 6);
@@ -296,18 +310,19 @@
     lane_figures(2);
   endtask
 
-  // Four bad words in a row, then clean words until the lane has sent the
-  // given number after them. The writes between two pauses of the stream
-  // are one more than a multiple of four, so that successive pauses leave
-  // the FIFO pointers at every phase of their Gray code.
-  task automatic lose_lock(input int k, input int clean);
+  // Bad words in a row, then clean words until the lane has sent the given
+  // number after them. Four bad words end the lock. With four, the writes
+  // between two pauses of the stream are one more than a multiple of four,
+  // so that successive pauses leave the FIFO pointers at every phase of
+  // their Gray code.
+  task automatic bad_words(input int k, input int count, input int clean);
     int sent = lanes[k].model.stream.size();
-    repeat (4) begin
+    repeat (count) begin
       int edge_now = lanes[k].edge_count;
       lanes[k].src.corrupt(12);
       while (lanes[k].edge_count == edge_now) #0.1;
     end
-    while (lanes[k].model.stream.size() < sent + 4 + clean) #1;
+    while (lanes[k].model.stream.size() < sent + count + clean) #1;
   endtask
 
   // Lane select and START back to back, with the old lane's words still in
@@ -565,10 +580,11 @@
   // release as edge 1, AWREADY, WREADY and ARREADY rise at edge 3 and the
   // first transfer is taken at edge 4. An access presented before edge lead
   // is taken at the later of edges 4 and lead, and answered after the
-  // latency of its kind: an ID read, a LANE_ID read, a HIST_WORDS write or
-  // a lane CTRL write, the writes read back afterwards.
+  // latency of its kind: an ID read, a LANE_ID read, a HIST_WORDS write,
+  // a lane CTRL write or a START with CLEAR, the first two writes read back
+  // afterwards.
   task automatic release_access(input int kind, input int lead, input real offset, input real length_ns = 24);
-    string     names[4] = '{"ID read", "LANE_ID read", "HIST_WORDS write", "CTRL write"};
+    string     names[5] = '{"ID read", "LANE_ID read", "HIST_WORDS write", "CTRL write", "START with CLEAR"};
     int        lane = (lead + kind) % 8;
     bit        write = kind >= 2;
     bit [15:0] addr;
@@ -584,7 +600,7 @@
     case (kind)
       0: begin
         addr = ID;
-        wanted = 32'h52530100;
+        wanted = 32'h52530101;
         latency = 2;
       end
       1: begin
@@ -598,6 +614,12 @@
         wanted = 0;
         latency = 2;
       end
+      4: begin
+        addr = HIST_CTRL;
+        data = 5;
+        wanted = 0;
+        latency = 3;
+      end
       default: begin
         addr = 16'h4000 + 16'h400 * lane + 4 * CTRL;
         data = {18'd0, 6'(agents[lane].model.trig_level), 5'd0, agents[lane].model.trig_en,
@@ -624,6 +646,7 @@
       @(posedge axi_clk);
       if (taken == 0 && (bus.awvalid || bus.arvalid) && ready_seen) taken = e;
       #0.05;
+      if (taken == e) release_taken = axi_edges;
       ready_now = write ? (bus.awready === 1 && bus.wready === 1) : bus.arready === 1;
       if (e < 3)
         expect_equal({bus.awready, bus.wready, bus.arready}, 3'b000, $sformatf("%s: ready outputs after edge %0d", what, e));
@@ -856,8 +879,11 @@
     quiet(8'b0000_0110);
     hist.start(2, 300, first);
     lanes[2].error_percent = 0;
-    for (int loss = 0; loss < 5; loss++) lose_lock(2, 9);
+    for (int loss = 0; loss < 5; loss++) bad_words(2, 4, 9);
     lanes[2].error_percent = 10;
+
+    // Two and three bad words in a row keep the lock of lane 1
+    for (int count = 2; count <= 3; count++) bad_words(1, count, 9);
     hist.finish(2, 300, first, "lane 2 at rate 1 after switches, with five losses of lock");
     agents[1].snapshot(0, TOTALS, "lane 1");
     lane_figures(2);
@@ -909,6 +935,566 @@
     lane_figures(7);
   endtask
 
+  // ------------------------------------------------------------------------
+  // START with CLEAR
+  // ------------------------------------------------------------------------
+
+  // One access presented after axi_clk edge `after`, or at once where that
+  // edge has passed. taken is the edge of the handshake (for a write, the
+  // later of AW and W) and answered the edge that raised the response.
+  task automatic timed_access(input bit write, input bit [15:0] addr, input bit [31:0] data,
+                              input longint after, output timed_t result);
+    bit address_wait = 1;
+    bit data_wait = write;
+    result = '{taken: -1, answered: -1, resp: NONE, data: 0};
+    taken_now = -1;
+    while (axi_edges < after) @(posedge axi_clk);
+    #0.1;
+    present_access(write, addr, data);
+    for (int cycle = 0; result.answered < 0; cycle++) begin
+      bit address_ready = write ? bus.awready === 1 : bus.arready === 1;
+      bit data_ready = bus.wready === 1;
+      if (cycle > 64) begin
+        fail($sformatf("access to 0x%04h not answered in 64 axi_clk cycles", addr));
+        axi.idle();
+        return;
+      end
+      @(posedge axi_clk);
+      #0.05;
+      if (result.taken >= 0 && (write ? bus.bvalid : bus.rvalid) === 1) begin
+        result.answered = axi_edges;
+        result.resp = write ? bus.bresp : bus.rresp;
+        result.data = write ? 0 : bus.rdata;
+      end
+      if (address_wait && address_ready) begin
+        address_wait = 0;
+        bus.awvalid = 0;
+        bus.arvalid = 0;
+      end
+      if (data_wait && data_ready) begin
+        data_wait = 0;
+        bus.wvalid = 0;
+      end
+      if (!address_wait && !data_wait && result.taken < 0) begin
+        result.taken = axi_edges;
+        taken_now = axi_edges;
+      end
+    end
+    #0.05;
+  endtask
+
+  // A read that must be answered with OKAY, presented at once
+  task automatic quick_read(input bit [15:0] addr, output bit [31:0] value);
+    timed_t r;
+    timed_access(0, addr, 0, axi_edges, r);
+    expect_equal(r.resp, OKAY, $sformatf("response to a read of 0x%04h", addr));
+    value = r.data;
+  endtask
+
+  // Edge of the clear at which an access acts, with its latency checked
+  function automatic int clear_edge(timed_t access, longint reference, int latency, string what);
+    expect_equal(access.answered - access.taken, latency, {what, ": axi_clk edges from the handshake to the response"});
+    return 2 * (access.taken - reference);
+  endfunction
+
+  // HIST_STATUS as a read that acts at edge e of the clear finds it, left by
+  // edge e - 1, for a run of length n that has not ended by then
+  function automatic bit [31:0] clear_status(int e, longint unsigned n);
+    if (e <= 130) return 32'h2;
+    if (n == 0) return 32'h4;
+    return 32'h1;
+  endfunction
+
+  bit status_seen[int];
+  bit count_seen[int];
+
+  // HIST_STATUS or HIST_COUNT read so that it acts at edge e of the clear
+  // of the START with CLEAR taken at axi_clk edge reference
+  task automatic state_read(input bit [15:0] addr, input longint reference, input int e, input longint unsigned n,
+                            input string what);
+    timed_t r;
+    int acted;
+    string name = "HIST_COUNT";
+    string at;
+    if (addr == HIST_STATUS) name = "HIST_STATUS";
+    at = $sformatf("%s: %s at edge %0d", what, name, e);
+    timed_access(0, addr, 0, reference + e / 2 - 1, r);
+    acted = clear_edge(r, reference, 3, at);
+    expect_equal(acted, e, {at, ": edge at which the read acts"});
+    expect_equal(r.resp, OKAY, {at, ": response"});
+    if (addr == HIST_STATUS) begin
+      expect_equal(r.data, clear_status(acted, n), at);
+      status_seen[acted] = 1;
+    end else begin
+      if (acted <= 131 || n == 0) expect_equal(r.data, 0, at);
+      else expect_true(r.data <= acted - 131, $sformatf("%s: %0d words binned by edge %0d", at, r.data, acted - 1));
+      count_seen[acted] = 1;
+    end
+  endtask
+
+  // START with CLEAR of lane and n words, taken at once; returns its
+  // handshake edge and the lane's first word that the run may take
+  task automatic start_clear(input int lane, input longint unsigned n, input string what,
+                             output longint reference, output int first);
+    timed_t w;
+    hist.write(HIST_LANE, lane);
+    hist.write(HIST_WORDS, n);
+    first = lanes[lane].model.stream.size();
+    timed_access(1, HIST_CTRL, 5, axi_edges, w);
+    expect_equal(w.resp, OKAY, {what, ": response to START with CLEAR"});
+    void'(clear_edge(w, w.taken, 3, {what, ": START with CLEAR"}));
+    hist.clear_model();
+    reference = w.taken;
+  endtask
+
+  // START with CLEAR while idle, after a run that left DONE set. The state is
+  // read every eight core_clk edges from edge `from` to `upto`, alternately
+  // HIST_STATUS and HIST_COUNT, and the run then bins exactly n words.
+  task automatic clear_trial(input int lane, input longint unsigned n, input int from, input int upto,
+                             input bit count_first, input string what);
+    longint reference;
+    int first;
+    bit [31:0] value;
+    hist.read(HIST_STATUS, value);
+    expect_equal(value, 32'h4, {what, ": HIST_STATUS before START with CLEAR"});
+    start_clear(lane, n, what, reference, first);
+    for (int k = 0; from + 8 * k <= upto; k++)
+      state_read((k + count_first) % 2 ? HIST_COUNT : HIST_STATUS, reference, from + 8 * k, n, what);
+    hist.finish(lane, n, first, what);
+  endtask
+
+  // HIST_CTRL writes that act during the clear that started at reference:
+  // 0 and STOP are accepted, every other value is refused
+  task automatic meet_commands(input longint reference, input bit [31:0] commands[$], input string what);
+    timed_t r;
+    foreach (commands[n]) begin
+      string request = $sformatf("%s: HIST_CTRL 0x%0h", what, commands[n]);
+      timed_access(1, HIST_CTRL, commands[n], axi_edges, r);
+      expect_true(clear_edge(r, reference, 3, request) < 130, {request, " acts during the clear"});
+      expect_equal(r.resp, commands[n] inside {0, 2} ? OKAY : SLVERR, {request, ": response"});
+    end
+  endtask
+
+  // Requests that meet the clear of a START with CLEAR: every other
+  // HIST_CTRL value but STOP, HIST_LANE and HIST_WORDS, a window read and
+  // HIST_HIGH
+  task automatic clear_meets();
+    string     what = "requests during the clear of a START with CLEAR";
+    longint    reference;
+    int        first;
+    timed_t    r;
+    bit [31:0] value;
+    start_clear(2, 30, what, reference, first);
+    meet_commands(reference, '{5, 1, 4, 3, 6, 7, 0}, what);
+    timed_access(1, HIST_LANE, 5, axi_edges, r);
+    void'(clear_edge(r, reference, 2, {what, ": HIST_LANE write"}));
+    expect_equal(r.resp, OKAY, {what, ": HIST_LANE write"});
+    timed_access(1, HIST_WORDS, 12, axi_edges, r);
+    void'(clear_edge(r, reference, 2, {what, ": HIST_WORDS write"}));
+    expect_equal(r.resp, OKAY, {what, ": HIST_WORDS write"});
+    timed_access(0, WINDOW + 4 * 16'h155, 0, axi_edges, r);
+    expect_true(clear_edge(r, reference, 3, {what, ": window read"}) < 130, {what, ": window read acts during the clear"});
+    expect_equal(r.resp, SLVERR, {what, ": window read response"});
+    expect_equal(r.data, 0, {what, ": window read data"});
+    timed_access(0, HIST_HIGH, 0, axi_edges, r);
+    expect_true(clear_edge(r, reference, 3, {what, ": HIST_HIGH read"}) < 130, {what, ": HIST_HIGH read acts during the clear"});
+    expect_equal(r.resp, OKAY, {what, ": HIST_HIGH read response"});
+    expect_equal(r.data, 0, {what, ": HIST_HIGH"});
+
+    // The clear keeps its edges and the run its copied lane and length
+    state_read(HIST_STATUS, reference, 128, 30, what);
+    state_read(HIST_STATUS, reference, 136, 30, what);
+    hist.finish(2, 30, first, what);
+    hist.read(HIST_LANE, value);
+    expect_equal(value, 5, {what, ": HIST_LANE written during the clear"});
+    hist.read(HIST_WORDS, value);
+    expect_equal(value, 12, {what, ": HIST_WORDS written during the clear"});
+
+    // The values written during the clear reach the next START
+    first = lanes[5].model.stream.size();
+    hist.write(HIST_CTRL, 1);
+    hist.finish(5, 12, first, "START after HIST_LANE and HIST_WORDS were written during a clear");
+  endtask
+
+  // STOP acting at edge `at` of the clear of a START with CLEAR. Up to edge
+  // 130 it cancels the run, later it ends the run.
+  task automatic clear_stop(input int lane, input int at);
+    string     what = $sformatf("STOP at edge %0d of the clear of a START with CLEAR", at);
+    longint    reference;
+    int        first;
+    timed_t    r;
+    bit [31:0] value;
+    start_clear(lane, 40, what, reference, first);
+    timed_access(1, HIST_CTRL, 2, reference + at / 2 - 1, r);
+    expect_equal(clear_edge(r, reference, 3, what), at, {what, ": edge at which STOP acts"});
+    expect_equal(r.resp, OKAY, {what, ": response"});
+    if (at <= 130) begin
+      if (at + 8 < 128) state_read(HIST_STATUS, reference, at + 8, 40, {what, ", the clear goes on"});
+      timed_access(0, HIST_STATUS, 0, reference + (at < 128 ? 68 : at / 2 + 4) - 1, r);
+      expect_equal(r.data, 0, {what, ": HIST_STATUS after edge 130"});
+      hist.read(HIST_COUNT, value);
+      expect_equal(value, 0, {what, ": HIST_COUNT"});
+      hist.wait_idle(what);
+      hist.read(HIST_STATUS, value);
+      expect_equal(value, 0, {what, ": HIST_STATUS later"});
+      hist.check(lane, first, 0, {what, ", nothing binned"});
+    end else begin
+      timed_access(0, HIST_STATUS, 0, reference + at / 2 + 3, r);
+      expect_equal(r.data, 32'h4, {what, ": HIST_STATUS after STOP"});
+      hist.read(HIST_COUNT, value);
+      expect_true(value <= at - 130, $sformatf("%s: %0d words binned by edge %0d", what, value, at));
+      hist.check(lane, first, value, what);
+    end
+  endtask
+
+  // Every HIST_CTRL value but START with CLEAR keeps its release 1.0
+  // outcome: 0 is accepted and does nothing, STOP is accepted, and a value
+  // with two or three commands is refused and does nothing
+  task automatic other_commands(input bit [31:0] status, input string state);
+    bit [31:0] commands[4] = '{0, 3, 6, 7};
+    bit [31:0] value;
+    int resp;
+    foreach (commands[n]) begin
+      string request = $sformatf("HIST_CTRL 0x%0h while %s", commands[n], state);
+      axi.write(HIST_CTRL, commands[n], resp);
+      expect_equal(resp, commands[n] == 0 ? OKAY : SLVERR, {request, ": response"});
+      hist.read(HIST_STATUS, value);
+      expect_equal(value & 32'h5, status & 32'h5, {request, ": RUNNING and DONE"});
+    end
+  endtask
+
+  // START with CLEAR while idle, at every read that the port can make up to
+  // the first binned word, with run lengths of 40 and 0, and every request
+  // that meets its clear
+  task automatic test_start_clear();
+    int first;
+    longint reference;
+    bit [31:0] value;
+    bit [31:0] count;
+    timed_t r;
+    power_up(8'b0010_0100);
+    hist.read(ID, value);
+    expect_equal(value, 32'h52530101, "ID");
+    start_lanes(8'b0010_0000, 0, 8'b0010_0100, 0, 8'b0010_0100);
+    hist.clear("start");
+    hist.start(5, 30, first);
+    hist.finish(5, 30, first, "run before START with CLEAR");
+
+    // State read at every even edge from 8 to 132, each register in turn
+    for (int t = 0; t < 8; t++)
+      clear_trial(t % 2 ? 5 : 2, 40, 8 + 2 * (t / 2), 132, t % 2,
+                  $sformatf("START with CLEAR on lane %0d, reads from edge %0d", t % 2 ? 5 : 2, 8 + 2 * (t / 2)));
+    for (int e = 8; e <= 132; e += 2) begin
+      expect_true(status_seen.exists(e), $sformatf("HIST_STATUS read at edge %0d of a clear", e));
+      expect_true(count_seen.exists(e), $sformatf("HIST_COUNT read at edge %0d of a clear", e));
+    end
+
+    // Length 0: DONE at edge 130
+    for (int e = 128; e <= 132; e += 2)
+      clear_trial(2, 0, e, e + 8, 0, $sformatf("START with CLEAR of length 0, reads from edge %0d", e));
+    hist.start(5, 20, first);
+    hist.finish(5, 20, first, "run after a length 0");
+
+    clear_meets();
+    clear_stop(2, 8);
+    clear_stop(5, 128);
+    clear_stop(2, 130);
+    clear_stop(5, 132);
+
+    // Refused while RUNNING, with new lane and length waiting
+    hist.write(HIST_LANE, 2);
+    hist.write(HIST_WORDS, 100000);
+    first = lanes[2].model.stream.size();
+    hist.write(HIST_CTRL, 1);
+    hist.write(HIST_LANE, 5);
+    hist.write(HIST_WORDS, 3);
+    hist.read(HIST_COUNT, count);
+    hist.refused(1, HIST_CTRL, 5, SLVERR, "START with CLEAR while RUNNING");
+    hist.refused(1, HIST_CTRL, 1, SLVERR, "START while RUNNING");
+    hist.refused(1, HIST_CTRL, 4, SLVERR, "CLEAR while RUNNING");
+    other_commands(32'h1, "RUNNING");
+    hist.read(HIST_COUNT, value);
+    expect_true(value > count, $sformatf("HIST_COUNT %0d goes on from %0d after refused writes", value, count));
+    hist.write(HIST_CTRL, 2);
+    hist.read(HIST_STATUS, value);
+    expect_equal(value, 32'h4, "STOP after refused writes while RUNNING");
+    hist.read(HIST_COUNT, count);
+    hist.check(2, first, count, "run that met START with CLEAR while RUNNING");
+
+    // Refused while CLEARING after a plain CLEAR; DONE and HIST_COUNT stay
+    timed_access(1, HIST_CTRL, 4, axi_edges, r);
+    expect_equal(r.resp, OKAY, "CLEAR before START with CLEAR");
+    reference = r.taken;
+    hist.clear_model();
+    meet_commands(reference, '{5, 1, 4, 3, 6, 7, 0, 2}, "requests while CLEARING after CLEAR");
+    timed_access(0, HIST_STATUS, 0, axi_edges, r);
+    expect_true(2 * (r.taken - reference) < 130, "HIST_STATUS read while CLEARING after CLEAR");
+    expect_equal(r.data, 32'h6, "HIST_STATUS while CLEARING after refused writes");
+    timed_access(0, HIST_STATUS, 0, reference + 67, r);
+    expect_equal(r.data, 32'h4, "HIST_STATUS after a CLEAR that met START with CLEAR");
+    hist.read(HIST_COUNT, value);
+    expect_equal(value, count, "HIST_COUNT after a CLEAR that met START with CLEAR");
+    hist.check(2, lanes[2].model.stream.size(), 0, "CLEAR that met START with CLEAR");
+
+    // Idle, with DONE set
+    other_commands(32'h4, "idle");
+    hist.write(HIST_CTRL, 2);
+    hist.read(HIST_STATUS, value);
+    expect_equal(value, 32'h4, "STOP while idle");
+    hist.read(HIST_COUNT, value);
+    expect_equal(value, count, "HIST_COUNT after other HIST_CTRL values while idle");
+  endtask
+
+  // ------------------------------------------------------------------------
+  // START with CLEAR and the resets
+  // ------------------------------------------------------------------------
+
+  // core_rst_n asserted between edges m and m + 1 of the clear of a START
+  // with CLEAR. Rows m - 1 and m of every bank are read, against a model in
+  // which rows 0 to m - 1 are cleared, from the bins that `probe` names.
+  task automatic clear_core_reset(input int m, input int probe[4][128]);
+    string     what = $sformatf("core_rst_n after edge %0d of a START with CLEAR", m);
+    timed_t    w;
+    longint    edge_zero;
+    bit [31:0] value;
+    taken_now = -1;
+    fork
+      timed_access(1, HIST_CTRL, 5, axi_edges, w);
+      begin
+        wait (taken_now >= 0);
+        edge_zero = 2 * taken_now + 2;
+        do begin
+          @(posedge core_clk);
+          #0.05;
+        end while (core_edges < edge_zero + m);
+        #(0.15 + 0.5 * (m % 2));
+        wake();
+        core_rst_n = 0;
+        #24;
+        core_rst_n = 1;
+        hist.model.reset();
+        hist.model.clear_rows(m);
+        #10;
+        quiet(8'h00);
+      end
+    join
+
+    // The write is answered after the assertion only where m is 2 or less
+    expect_equal(w.resp, m <= 2 ? SLVERR : OKAY, {what, ": response to START with CLEAR"});
+    do quick_read(HIST_STATUS, value); while (value[HS_CORE_RESET]);
+    expect_equal(value, 0, {what, ": HIST_STATUS when CORE_RESET falls"});
+    for (int bank = 0; bank < 4; bank++)
+      for (int row = m - 1; row <= m; row++)
+        if (row >= 0 && row < 128) begin
+          quick_read(WINDOW + 4 * probe[bank][row], value);
+          expect_equal(value, hist.model.sum(probe[bank][row]), $sformatf("%s: bin %0d (bank %0d, row %0d)", what, probe[bank][row], bank, row));
+        end
+
+    // The run would have started at edge 130
+    while (core_edges < edge_zero + 140) @(posedge core_clk);
+    quick_read(HIST_STATUS, value);
+    expect_equal(value, 0, {what, ": HIST_STATUS after edge 140"});
+    quick_read(HIST_COUNT, value);
+    expect_equal(value, 0, {what, ": HIST_COUNT"});
+  endtask
+
+  task automatic check_all_bins(input string what);
+    bit [31:0] value;
+    for (int b = 0; b < BINS; b++) begin
+      quick_read(WINDOW + 4 * b, value);
+      expect_equal(value, hist.model.sum(b), $sformatf("%s: bin %0d", what, b));
+    end
+  endtask
+
+  // START with CLEAR, or a HIST_STATUS read, taken at the first axi_clk
+  // edge after core_rst_n rises, released `offset` ns after an axi_clk edge.
+  // The ready register rises at the third core_clk edge after the release
+  // and is read at the axi_clk edge after the handshake. A release in the
+  // first core_clk cycle of an axi_clk cycle is therefore served by the
+  // core, and a release in the second is answered as in reset.
+  task automatic clear_after_core_reset(input real offset, input bit [15:0] addr, input bit served);
+    string     what = $sformatf("%s in the first cycle after core_rst_n (release %.1f ns after an edge)",
+                                addr == HIST_CTRL ? "START with CLEAR" : "HIST_STATUS read", offset);
+    timed_t    r;
+    longint    release_edge;
+    int        first;
+    bit [31:0] value;
+    quiet(8'b0100_0000);
+    hist.clear("before core_rst_n");
+    hist.start(6, 20, first);
+    hist.finish(6, 20, first, {what, ", run before"});
+    wake();
+    core_rst_n = 0;
+    #24;
+    @(posedge axi_clk);
+    #(offset);
+    core_rst_n = 1;
+    hist.model.reset();
+    release_edge = axi_edges;
+    first = lanes[6].model.stream.size();
+    timed_access(addr == HIST_CTRL, addr, 5, axi_edges, r);
+    expect_equal(r.taken, release_edge + 1, {what, ": handshake edge"});
+    expect_equal(r.answered - r.taken, served ? 3 : 2, {what, ": axi_clk edges from the handshake to the response"});
+    if (addr == HIST_CTRL)
+      expect_equal(r.resp, served ? OKAY : SLVERR, {what, ": response"});
+    else begin
+      expect_equal(r.resp, OKAY, {what, ": response"});
+      expect_equal(r.data, served ? 32'h0 : 32'h8, what);
+    end
+    #10;
+    quiet(8'b0100_0000);
+
+    // Served START with CLEAR: the run of lane 6 and 20 words still
+    // loaded in HIST_LANE and HIST_WORDS follows its clear
+    if (addr == HIST_CTRL && served) begin
+      hist.clear_model();
+      state_read(HIST_STATUS, r.taken, 128, 20, what);
+      state_read(HIST_STATUS, r.taken, 136, 20, what);
+      hist.finish(6, 20, first, what);
+      return;
+    end
+
+    while (core_edges < 2 * r.taken + 142) @(posedge core_clk);
+    hist.read(HIST_STATUS, value);
+    expect_equal(value, 0, {what, ": HIST_STATUS later"});
+    hist.read(HIST_COUNT, value);
+    expect_equal(value, 0, {what, ": HIST_COUNT"});
+    hist.check(6, lanes[6].model.stream.size(), 0, {what, ", contents kept"});
+  endtask
+
+  // axi_rst_n asserted at edge `at` of the clear of a START with CLEAR: the
+  // clear and the run go on with the copied lane and length
+  task automatic clear_axi_reset(input int at);
+    string     what = $sformatf("axi_rst_n at edge %0d of the clear of a START with CLEAR", at);
+    longint    reference;
+    int        first;
+    bit [31:0] value;
+    start_clear(6, 40, what, reference, first);
+    while (axi_edges < reference + at / 2) @(posedge axi_clk);
+    #0.3;
+    axi_reset(24);
+    hist.read(HIST_LANE, value);
+    expect_equal(value, 0, {what, ": HIST_LANE after axi_rst_n"});
+    hist.read(HIST_WORDS, value);
+    expect_equal(value, 0, {what, ": HIST_WORDS after axi_rst_n"});
+    if (2 * (axi_edges - reference) < 110) begin
+      state_read(HIST_STATUS, reference, 128, 40, what);
+      state_read(HIST_STATUS, reference, 136, 40, what);
+    end
+    hist.finish(6, 40, first, what);
+  endtask
+
+  // axi_rst_n asserted 0.3 ns after the axi_clk edge that takes a START with
+  // CLEAR, or after the next edge, which raises its request. The transfer
+  // is lost either way, and only a raised request is performed.
+  task automatic clear_write_axi_reset(input bit raised);
+    string     what = "axi_rst_n before the request of a START with CLEAR";
+    longint    reference;
+    int        first;
+    bit [31:0] value;
+    bit [31:0] count;
+    if (raised) what = "axi_rst_n after the request of a START with CLEAR";
+    hist.write(HIST_LANE, 6);
+    hist.write(HIST_WORDS, 40);
+    hist.read(HIST_COUNT, count);
+    first = lanes[6].model.stream.size();
+    @(posedge axi_clk);
+    #0.1;
+    expect_equal({bus.awready, bus.wready}, 2'b11, {what, ": AWREADY and WREADY before the write"});
+    present_access(1, HIST_CTRL, 5);
+    @(posedge axi_clk);
+    #0.05;
+    reference = axi_edges;
+    axi.idle();
+    if (raised) @(posedge axi_clk);
+    #0.25;
+    axi_reset(24);
+    expect_equal(bus.bvalid, 0, {what, ": BVALID of the lost write"});
+    hist.read(HIST_LANE, value);
+    expect_equal(value, 0, {what, ": HIST_LANE after axi_rst_n"});
+    hist.read(HIST_WORDS, value);
+    expect_equal(value, 0, {what, ": HIST_WORDS after axi_rst_n"});
+    if (raised) begin
+      hist.clear_model();
+      state_read(HIST_STATUS, reference, 128, 40, what);
+      state_read(HIST_STATUS, reference, 136, 40, what);
+      hist.finish(6, 40, first, what);
+    end else begin
+      while (axi_edges < reference + 70) @(posedge axi_clk);
+      hist.read(HIST_STATUS, value);
+      expect_equal(value, 32'h4, {what, ": HIST_STATUS after edge 140"});
+      hist.read(HIST_COUNT, value);
+      expect_equal(value, count, {what, ": HIST_COUNT"});
+      hist.check(6, lanes[6].model.stream.size(), 0, {what, ", contents kept"});
+    end
+  endtask
+
+  // core_rst_n in each cycle of the clear of a START with CLEAR, from a
+  // histogram with hits in every row of every bank; START with CLEAR after
+  // each reset ends, and axi_rst_n during its clear
+  task automatic test_start_clear_resets();
+    int first;
+    int probe[4][128];
+    bit [31:0] value;
+    power_up(8'b0100_1000);
+    start_lanes(8'b0000_0000, 0, 8'b0010_0100, 0, 8'b0100_1000);
+    lanes[3].src.sweep = 1;
+    quiet(8'b0000_1000);
+    hist.clear("start");
+    hist.start(3, 256, first);
+    hist.wait_idle("run over every row");
+    quiet(8'h00);
+    hist.finish(3, 256, first, "run over every row");
+    for (int bank = 0; bank < 4; bank++)
+      for (int row = 0; row < 128; row++) begin
+        int b = 256 * bank + 2 * row;
+        probe[bank][row] = hist.model.sum(b) != 0 ? b : b + 1;
+        expect_true(hist.model.sum(probe[bank][row]) != 0, $sformatf("row %0d of bank %0d holds hits before the resets", row, bank));
+      end
+
+    for (int m = 0; m < 130; m++) begin
+      clear_core_reset(m, probe);
+      if (m == 64) check_all_bins("rows 64 to 127 kept through core_rst_n after edge 64");
+    end
+
+    // The run that core_rst_n stopped does not start at the end of a later
+    // plain CLEAR
+    hist.write(HIST_CTRL, 4);
+    hist.wait_idle("CLEAR after core_rst_n in a clear");
+    hist.read(HIST_STATUS, value);
+    expect_equal(value, 0, "HIST_STATUS after a CLEAR that follows core_rst_n in a clear");
+
+    // Accesses in the first cycle after core_rst_n
+    clear_after_core_reset(0.2, HIST_CTRL, 1);
+    clear_after_core_reset(1.1, HIST_CTRL, 0);
+    clear_after_core_reset(0.2, HIST_STATUS, 1);
+    clear_after_core_reset(0.6, HIST_STATUS, 1);
+    clear_after_core_reset(1.1, HIST_STATUS, 0);
+
+    // axi_rst_n during the clear, early and across edge 130, and around the
+    // request of the write itself
+    clear_axi_reset(8);
+    clear_axi_reset(110);
+    clear_write_axi_reset(0);
+    clear_write_axi_reset(1);
+
+    // START with CLEAR in the first cycle after axi_rst_n: HIST_LANE and
+    // HIST_WORDS have returned to 0, so the run of length 0 ends at edge 130
+    hist.write(HIST_LANE, 6);
+    hist.write(HIST_WORDS, 40);
+    first = lanes[0].model.stream.size();
+    release_access(4, 1, 0.4);
+    hist.clear_model();
+    quiet(8'b0100_0000);
+    state_read(HIST_STATUS, release_taken, 128, 0, "START with CLEAR in the first cycle after axi_rst_n");
+    state_read(HIST_STATUS, release_taken, 136, 0, "START with CLEAR in the first cycle after axi_rst_n");
+    hist.finish(0, 0, first, "START with CLEAR in the first cycle after axi_rst_n");
+    hist.start(6, 20, first);
+    hist.finish(6, 20, first, "run after the resets");
+    agents[6].snapshot(0, T_COUNT, "lane 6");
+    lane_figures(6);
+  endtask
+
   // Coarse wait on a lane's words, without a wake-up in every 50 ps step
   task automatic wait_words(input int k, input int count);
     int target = lanes[k].edge_count + count;
@@ -935,6 +1521,7 @@
       agents[k] = new(port, lanes[k]);
     end
     if (!$value$plusargs("test=%s", test)) test = "workload";
+    if (test == "start_clear_resets") limit_ns = 120000;
     fork
       begin
         #(limit_ns);
@@ -954,6 +1541,8 @@
       "rate":         test_rate();
       "run_limits":   test_run_limits();
       "random_start": test_workload();
+      "start_clear":  test_start_clear();
+      "start_clear_resets": test_start_clear_resets();
       default:        fail({"unknown test ", test});
     endcase
     verdict();
