// ==========================================================================
// redshank_tb_pkg.sv : shared checks, bus drivers and lane procedures
// ==========================================================================

package redshank_tb_pkg;
  import pam4_pkg::*;
  import phy_source_pkg::*;
  import lane_model_pkg::*;
  import hist_model_pkg::*;

  localparam real RXCLK_F_NS = 0.9035;
  localparam real RXCLK_H_NS = 1.8070;

  // Response codes; NONE stands for a missing answer
  localparam int OKAY   = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int NONE   = -1;

  // Lane register word addresses and STATUS bits
  localparam int LANE_ID = 'h00;
  localparam int CTRL    = 'h01;
  localparam int STATUS  = 'h02;
  localparam int CMD     = 'h03;

  localparam int ST_LOCKED       = 0;
  localparam int ST_RATE_BUSY    = 1;
  localparam int ST_RATE_APPLIED = 2;
  localparam int ST_RX_RESET     = 3;
  localparam int ST_CMD_BUSY     = 4;

  int    errors = 0;
  int    checks = 0;
  string test;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60) $display("MISMATCH %0t ps: %s", $time, text);
  endfunction

  function automatic void expect_equal(longint unsigned seen, longint unsigned wanted, string what);
    checks++;
    if (seen !== wanted) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  function automatic void expect_true(bit ok, string what);
    checks++;
    if (!ok) fail(what);
  endfunction

  function automatic void verdict();
    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", errors);
  endfunction

  // ------------------------------------------------------------------------
  // One lane's PHY: source, model, trigger and sample bus expectations
  // ------------------------------------------------------------------------

  class phy_lane_state;
    int         lane;
    phy_source  src;
    lane_model  model;

    // Clock that the PHY sends on, and whether the lane is held in reset
    bit         phy_rate;
    bit         in_reset;

    // Words presented, by word clock edge
    int         edge_count;
    bit         trigger_of[int];
    int         pending[$];

    // Trigger check: on only while the lane clocks the PHY's rate
    bit         watch;
    int         watch_from;
    int         latency;
    int         latency_max;
    int         triggers_seen;
    int         triggers_expected;

    // Sample bus follows the model's locked words
    bit         fifo_resync;
    bit         fifo_tolerant;
    int         fifo_floor;
    int         fifo_next;
    int         fifo_words;

    function new(int lane);
      this.lane = lane;
      src = new(lane);
      model = new(lane);
      phy_rate = 0;
      in_reset = 0;
      edge_count = 0;
      watch = 0;
      watch_from = 0;
      latency = -1;
      latency_max = 0;
      triggers_seen = 0;
      triggers_expected = 0;
      fifo_resync = 1;
      fifo_tolerant = 0;
      fifo_floor = 0;
      fifo_next = 0;
      fifo_words = 0;
      error_percent = 0;
    endfunction

    function real period();
      return phy_rate ? RXCLK_H_NS : RXCLK_F_NS;
    endfunction

    // Errors injected by the PHY itself, in percent of words
    int         error_percent;

    // A new word at the pins at edge edge_count
    function void present();
      locked_word_t w;
      bit counted;
      if (error_percent > 0 && $urandom_range(99) < error_percent) begin
        if ($urandom_range(1)) src.cross_eye($urandom_range(2), $urandom_range(1, 3));
        else src.corrupt($urandom_range(1, 6));
      end
      src.next();
      if (in_reset) model.restart();
      counted = model.take(src.received, src.codes, w);
      if (counted && w.trigger) begin
        trigger_of[edge_count] = 1;
        if (watch) begin
          pending.push_back(edge_count);
          triggers_expected++;
        end
      end
      if (trigger_of.exists(edge_count - 64)) trigger_of.delete(edge_count - 64);
      edge_count++;
    endfunction

    function void start_watch();
      watch = 1;
      watch_from = edge_count;
      pending.delete();
    endfunction

    function void stop_watch();
      watch = 0;
      pending.delete();
    endfunction

    // err_trigger as registered at edge e (e words presented so far)
    function void sample_trigger(bit value);
      int e = edge_count;
      int w;
      bit wanted;
      if (!watch) return;
      if (value) triggers_seen++;
      if (latency < 0) begin
        if (value) begin
          if (pending.size() == 0) begin
            fail($sformatf("lane %0d err_trigger high with no word that meets the rule", lane));
            return;
          end
          latency = e - pending.pop_front();
          latency_max = latency;
          expect_true(latency >= 1 && latency <= 5,
                      $sformatf("lane %0d trigger latency %0d word clocks, at most 5", lane, latency));
        end else if (pending.size() > 0 && e - pending[0] > 5) begin
          fail($sformatf("lane %0d no err_trigger within 5 word clocks of word %0d", lane, pending[0]));
          void'(pending.pop_front());
        end
        return;
      end
      w = e - latency;
      wanted = (w >= watch_from) && trigger_of.exists(w);
      while (pending.size() > 0 && pending[0] <= w) void'(pending.pop_front());
      if (w >= watch_from && value !== wanted)
        fail($sformatf("lane %0d err_trigger %0b for word %0d, expected %0b (latency %0d)",
                       lane, value, w, wanted, latency));
    endfunction

    function void fifo_restart(bit tolerant);
      fifo_resync = 1;
      fifo_tolerant = tolerant;
      fifo_floor = model.stream.size();
    endfunction

    function int find_word(int from, entries_t entries);
      for (int s = from; s < model.stream.size(); s++)
        if (model.stream[s].entries == entries) return s;
      return -1;
    endfunction

    // A word on the sample bus: the next locked word, in order; after a
    // flush, any locked word after the flush; the first word after an
    // acquisition tells how many words the lane's lock came after the model's
    function void sample_word(entries_t entries);
      int s;
      if (fifo_resync) begin
        s = find_word(fifo_floor, entries);
        if (s < 0) begin
          if (!fifo_tolerant)
            fail($sformatf("lane %0d sample bus word %h after a flush at word %0d is word %0d, from before the flush (of %0d)",
                           lane, entries, fifo_floor, find_word(0, entries), model.stream.size()));
          return;
        end
        fifo_resync = 0;
      end else begin
        while (fifo_next < model.stream.size() && !model.counted(fifo_next)) fifo_next++;
        if (model.acquiring >= 0 && fifo_next >= model.acquiring)
          s = find_word(fifo_next, entries);
        else
          s = (fifo_next < model.stream.size() && model.stream[fifo_next].entries == entries) ? fifo_next : -1;
        if (s < 0) begin
          fail($sformatf("lane %0d sample bus word %h, expected locked word %0d", lane, entries, fifo_next));
          fifo_resync = 1;
          fifo_floor = fifo_next;
          return;
        end
      end
      if (model.acquiring >= 0 && s >= model.acquiring) model.resolve(s - model.acquiring);
      fifo_next = s + 1;
      fifo_words++;
      checks++;
    endfunction
  endclass

  phy_lane_state lanes[8];

  // ------------------------------------------------------------------------
  // Register ports
  // ------------------------------------------------------------------------

  virtual class register_port;
    pure virtual task access(input bit write, input int addr, input bit [31:0] data, input bit [3:0] strobes,
                             output bit [31:0] rdata, output int resp);
  endclass

  // Lane register bus: request in one cycle, answer two cycles later
  class csr_port extends register_port;
    virtual csr_bus_if bus;

    function new(virtual csr_bus_if bus);
      this.bus = bus;
    endfunction

    virtual task access(input bit write, input int addr, input bit [31:0] data, input bit [3:0] strobes,
                        output bit [31:0] rdata, output int resp);
      @(posedge bus.axi_clk);
      #0.1;
      bus.csr_sel = 1;
      bus.csr_write = write;
      bus.csr_addr = addr;
      bus.csr_wdata = data;
      bus.answer_edge = bus.edges + 2;
      @(posedge bus.axi_clk);
      #0.1;
      bus.csr_sel = 0;
      bus.csr_write = 0;
      bus.csr_addr = 0;
      bus.csr_wdata = 0;
      @(posedge bus.axi_clk);
      #0.05;
      rdata = bus.csr_rdata;
      if (bus.csr_ack !== 1) resp = NONE;
      else resp = (bus.csr_err === 1) ? SLVERR : OKAY;
      if (resp != NONE && write)
        expect_equal(rdata, 0, $sformatf("read data of a write to lane register 0x%02h", addr));
    endtask
  endclass

  // AXI4-Lite master: valid held until ready, one transfer at a time
  class axi_master;
    virtual axi_lite_if bus;
    int limit = 300;

    function new(virtual axi_lite_if bus);
      this.bus = bus;
    endfunction

    function void idle();
      bus.awvalid = 0;
      bus.wvalid = 0;
      bus.arvalid = 0;
      bus.bready = 1;
      bus.rready = 1;
      bus.awaddr = 0;
      bus.wdata = 0;
      bus.wstrb = 0;
      bus.araddr = 0;
    endfunction

    // A write, a read or both in one cycle; data_lag moves the write data
    // that many cycles after (or, negative, before) the address.
    task transfer(input bit do_write, input bit [15:0] waddr, input bit [31:0] wdata, input bit [3:0] strobes,
                  input int data_lag, input bit do_read, input bit [15:0] raddr,
                  output int wresp, output bit [31:0] rdata, output int rresp);
      bit aw_wait = do_write;
      bit w_wait = do_write;
      bit ar_wait = do_read;
      bit b_wait = do_write;
      bit r_wait = do_read;
      bit aw_ready;
      bit w_ready;
      bit ar_ready;
      int aw_at = data_lag < 0 ? -data_lag : 0;
      int w_at = data_lag > 0 ? data_lag : 0;
      wresp = NONE;
      rresp = NONE;
      rdata = 0;
      @(posedge bus.axi_clk);
      for (int cycle = 0; aw_wait || w_wait || ar_wait || b_wait || r_wait; cycle++) begin
        #0.05;
        aw_ready = bus.awready === 1;
        w_ready = bus.wready === 1;
        ar_ready = bus.arready === 1;
        if (b_wait && !aw_wait && !w_wait && bus.bvalid === 1) begin
          wresp = bus.bresp;
          b_wait = 0;
        end
        if (r_wait && !ar_wait && bus.rvalid === 1) begin
          rdata = bus.rdata;
          rresp = bus.rresp;
          r_wait = 0;
        end
        #0.05;
        bus.awvalid = aw_wait && cycle >= aw_at;
        bus.awaddr = waddr;
        bus.wvalid = w_wait && cycle >= w_at;
        bus.wdata = wdata;
        bus.wstrb = strobes;
        bus.arvalid = ar_wait;
        bus.araddr = raddr;
        if (cycle > limit) begin
          fail($sformatf("AXI transfer to 0x%04h / 0x%04h not answered in %0d cycles", waddr, raddr, limit));
          idle();
          return;
        end
        @(posedge bus.axi_clk);
        if (bus.awvalid && aw_ready) aw_wait = 0;
        if (bus.wvalid && w_ready) w_wait = 0;
        if (bus.arvalid && ar_ready) ar_wait = 0;
      end
      #0.1;
      idle();
    endtask

    task write(input bit [15:0] addr, input bit [31:0] data, output int resp, input bit [3:0] strobes = 4'hF);
      bit [31:0] rdata;
      int rresp;
      transfer(1, addr, data, strobes, 0, 0, 0, resp, rdata, rresp);
    endtask

    task read(input bit [15:0] addr, output bit [31:0] data, output int resp);
      int wresp;
      transfer(0, 0, 0, 0, 0, 1, addr, wresp, data, resp);
    endtask
  endclass

  // Lane registers reached through the AXI port
  class axi_lane_port extends register_port;
    axi_master axi;
    int        lane;

    function new(axi_master axi, int lane);
      this.axi = axi;
      this.lane = lane;
    endfunction

    virtual task access(input bit write, input int addr, input bit [31:0] data, input bit [3:0] strobes,
                        output bit [31:0] rdata, output int resp);
      bit [15:0] byte_addr = 16'h4000 + lane * 16'h400 + 4 * addr;
      if (write) begin
        axi.write(byte_addr, data, resp, strobes);
        rdata = 0;
      end else
        axi.read(byte_addr, rdata, resp);
    endtask
  endclass

  // ------------------------------------------------------------------------
  // Lane procedures over a register port
  // ------------------------------------------------------------------------

  class lane_agent;
    register_port  port;
    phy_lane_state lane;
    lane_model     model;
    totals_t       last_seen;

    function new(register_port port, phy_lane_state lane);
      this.port = port;
      this.lane = lane;
      model = lane.model;
    endfunction

    task read(input int addr, output bit [31:0] value);
      int resp;
      port.access(0, addr, 0, 4'hF, value, resp);
      if (resp != OKAY) fail($sformatf("lane %0d read of 0x%02h answered %0d", lane.lane, addr, resp));
      checks++;
    endtask

    task write(input int addr, input bit [31:0] value);
      bit [31:0] rdata;
      int resp;
      port.access(1, addr, value, 4'hF, rdata, resp);
      if (resp != OKAY) fail($sformatf("lane %0d write of 0x%0h to 0x%02h answered %0d", lane.lane, value, addr, resp));
      checks++;
    endtask

    task refused(input bit write, input int addr, input bit [31:0] data, input string why);
      bit [31:0] rdata;
      int resp;
      port.access(write, addr, data, 4'hF, rdata, resp);
      expect_equal(resp, SLVERR, $sformatf("lane %0d %s: answer to the %s of 0x%02h", lane.lane, why, write ? "write" : "read", addr));
      expect_equal(rdata, 0, $sformatf("lane %0d %s: read data", lane.lane, why));
    endtask

    task wait_status(input int bit_index, input bit value, input real limit_ns, input string what);
      bit [31:0] status;
      real deadline = $realtime + limit_ns;
      do begin
        read(STATUS, status);
        if (status[bit_index] == value) return;
      end while ($realtime < deadline);
      fail($sformatf("lane %0d %s: STATUS 0x%02h after %.0f ns", lane.lane, what, status, limit_ns));
    endtask

    // Polls the word count: an event of a class object that fired with no
    // process waiting can wake a later wait at once in the simulator.
    task words(input int count);
      int target = lane.edge_count + count;
      while (lane.edge_count < target) #0.05;
    endtask

    task read_totals(input int fields, output totals_t seen);
      bit [31:0] low;
      bit [31:0] high;
      seen = '{default: 0};
      for (int t = 0; t < fields; t++) begin
        read(address_of(t), low);
        high = 0;
        if (width_of(t) > 32) read(address_of(t) + 1, high);
        seen[t] = {high, low};
      end
    endtask

    // SNAPSHOT, with CLEAR when asked. The boundary is open, so the model
    // searches the words between the write and CMD_BUSY falling.
    task snapshot(input bit clear, input int fields, input string what);
      totals_t seen;
      int first = model.stream.size() - 4;
      write(CMD, clear ? 3 : 1);
      wait_status(ST_CMD_BUSY, 0, 400, {what, ": CMD_BUSY falls"});
      read_totals(fields, seen);
      last_seen = seen;
      if (model.explain(seen, fields, first, model.stream.size() + 1)) begin
        model.settle(clear);
        checks++;
      end else
        report(seen, fields, what);
    endtask

    // SNAPSHOT and CLEAR whose values are not checked
    task rebase(input string what);
      int first = model.stream.size() - 4;
      write(CMD, 3);
      wait_status(ST_CMD_BUSY, 0, 400, {what, ": CMD_BUSY falls"});
      model.rebase(first, model.stream.size() + 1);
      lane.fifo_tolerant = 0;
    endtask

    // The mismatch is shown at the boundary whose WORDS agrees, if any
    function void report(totals_t seen, int fields, string what);
      totals_t near;
      int at = model.stream.size();
      for (int k = model.base_lo; k <= model.stream.size(); k++)
        if (model.words_between(model.base_lo, k, 0) == seen[T_WORDS]) begin
          at = k;
          break;
        end
      model.totals(model.base_lo, at, 0, near);
      fail($sformatf("lane %0d %s: snapshot matches no word boundary (base %0d..%0d, shown at %0d of %0d, open %0d)",
                     lane.lane, what, model.base_lo, model.base_hi, at, model.stream.size(), model.acquiring));
      for (int t = 0; t < fields; t++)
        if (seen[t] != near[t])
          $display("  %s lane %0d, model %0d", name_of(t), seen[t], near[t]);
      for (int d = -40; d <= 40; d++) begin
        totals_t moved;
        bit same = 1;
        if (model.base_lo + d < 0 || at + d > model.stream.size()) continue;
        model.totals(model.base_lo + d, at + d, 0, moved);
        for (int t = T_COUNT; t < fields; t++) if (seen[t] != moved[t]) same = 0;
        if (same && fields > T_COUNT) $display("  statistics agree with the words %0d later", d);
      end
    endfunction

    // CTRL write; a change of rate or pattern moves the PHY at once
    task set_ctrl(input bit rate, input bit long_pattern, input bit trig_en, input int level);
      bit restart = (rate != lane.phy_rate) || (long_pattern != lane.src.long_pattern);
      lane.stop_watch();
      write(CTRL, {18'd0, 6'(level), 5'd0, trig_en, long_pattern, rate});
      model.trig_en = trig_en;
      model.trig_level = level;
      if (restart) begin
        model.long_pattern = long_pattern;
        model.rate = rate;
        model.restart();
        lane.src.set_pattern(long_pattern);
        lane.phy_rate = rate;
        lane.fifo_restart(1);
      end
    endtask

    // After a switch or a pattern change: settle, lock, restart counters
    task relock(input string what, input bit rate);
      bit [31:0] status;
      wait_status(ST_RATE_BUSY, 0, 300, {what, ": RATE_BUSY falls"});
      wait_status(ST_LOCKED, 1, 300, {what, ": LOCKED"});
      read(STATUS, status);
      expect_equal(status[ST_RATE_APPLIED], rate, $sformatf("lane %0d %s: RATE_APPLIED", lane.lane, what));
      rebase(what);
      lane.start_watch();
    endtask

    // Errors across every eye and at random levels, never four bad words
    // in a row
    task traffic(input int count, input int percent = 12);
      repeat (count) begin
        int pick = $urandom_range(99);
        if (pick < percent / 2) lane.src.cross_eye($urandom_range(2), $urandom_range(1, 3));
        else if (pick < percent) lane.src.corrupt($urandom_range(1, 5));
        else if (pick == 99) lane.src.corrupt($urandom_range(8, 12));
        words(1);
      end
      words(8);
    endtask
  endclass

  // ------------------------------------------------------------------------
  // Histogram engine procedures over the AXI port
  // ------------------------------------------------------------------------

  localparam bit [15:0] ID          = 16'h0000;
  localparam bit [15:0] HIST_CTRL   = 16'h0004;
  localparam bit [15:0] HIST_STATUS = 16'h0008;
  localparam bit [15:0] HIST_LANE   = 16'h000C;
  localparam bit [15:0] HIST_WORDS  = 16'h0010;
  localparam bit [15:0] HIST_COUNT  = 16'h0014;
  localparam bit [15:0] HIST_HIGH   = 16'h0018;
  localparam bit [15:0] HIST_SLOTS  = 16'h001C;
  localparam bit [15:0] WINDOW      = 16'h1000;

  localparam int HS_RUNNING    = 0;
  localparam int HS_CLEARING   = 1;
  localparam int HS_DONE       = 2;
  localparam int HS_CORE_RESET = 3;

  class hist_agent;
    axi_master axi;
    hist_model model;
    real       samples_per_word;

    function new(axi_master axi);
      this.axi = axi;
      model = new();
      samples_per_word = 0;
    endfunction

    task read(input bit [15:0] addr, output bit [31:0] value);
      int resp;
      axi.read(addr, value, resp);
      expect_equal(resp, OKAY, $sformatf("response to a read of 0x%04h", addr));
    endtask

    task write(input bit [15:0] addr, input bit [31:0] value);
      int resp;
      axi.write(addr, value, resp);
      expect_equal(resp, OKAY, $sformatf("response to a write of 0x%0h to 0x%04h", value, addr));
    endtask

    // A refused or undecoded access: its response, and read data 0
    task refused(input bit write, input bit [15:0] addr, input bit [31:0] data, input int wanted,
                 input string why, input bit [3:0] strobes = 4'hF);
      bit [31:0] value;
      int resp;
      if (write) axi.write(addr, data, resp, strobes);
      else axi.read(addr, value, resp);
      expect_equal(resp, wanted, $sformatf("%s: response to the %s of 0x%04h", why, write ? "write" : "read", addr));
      if (!write) expect_equal(value, 0, $sformatf("%s: read data", why));
    endtask

    task wait_idle(input string what, input real limit_ns = 20000);
      bit [31:0] status;
      real deadline = $realtime + limit_ns;
      do begin
        read(HIST_STATUS, status);
        if (!status[HS_RUNNING] && !status[HS_CLEARING]) return;
      end while ($realtime < deadline);
      fail($sformatf("%s: HIST_STATUS 0x%0h after %.0f ns", what, status, limit_ns));
    endtask

    task clear(input string what);
      write(HIST_CTRL, 4);
      wait_idle({what, ": CLEARING falls"});
      model.clear();
    endtask

    // Lane and length written, then START in the next transfer
    task start(input int lane, input longint unsigned length, output int first);
      write(HIST_LANE, lane);
      write(HIST_WORDS, length);
      first = lanes[lane].model.stream.size();
      write(HIST_CTRL, 1);
    endtask

    task finish(input int lane, input longint unsigned length, input int first, input string what);
      bit [31:0] value;
      wait_idle(what);
      read(HIST_STATUS, value);
      expect_equal(value[2:0], 3'b100, {what, ": DONE after the run"});
      expect_equal(value[15:8], 0, {what, ": SAT flags"});
      read(HIST_COUNT, value);
      expect_equal(value, length, {what, ": HIST_COUNT"});
      check(lane, first, value, what);
    endtask

    // The copies hold the old contents plus count consecutive locked words
    // of the lane. Which word comes first depends on the crossing, so the
    // window is searched from a little before START.
    task check(input int lane, input int first, input longint unsigned count, input string what,
               input bit count_open = 0);
      lane_model m = lanes[lane].model;
      int        index[$];
      bit        wanted[BINS];
      longint unsigned seen[BINS];
      longint unsigned expected[BINS];
      longint unsigned total_seen = 0;
      longint unsigned total_expected = 0;
      bit [31:0] value;
      int        found = -1;
      int        best = BINS;
      if (first - 24 > 0) first = first - 24;
      else first = 0;
      for (int s = first; s < m.stream.size(); s++)
        if (m.counted(s)) index.push_back(s);
      if (count_open) count = index.size();
      if (index.size() < count) begin
        fail($sformatf("%s: lane %0d has %0d locked words since START, the run binned %0d", what, lane, index.size(), count));
        return;
      end
      for (int b = 0; b < BINS; b++) begin
        expected[b] = model.sum(b);
        wanted[b] = (expected[b] != 0);
        total_expected += expected[b];
      end
      foreach (index[n])
        for (int i = 0; i < SLOTS; i++) wanted[m.stream[index[n]].entries[10*i +: 10]] = 1;
      for (int b = 0; b < BINS; b++)
        if (wanted[b]) begin
          read(WINDOW + 4 * b, value);
          seen[b] = value;
          total_seen += value;
        end
      read(HIST_HIGH, value);
      expect_equal(value, 0, {what, ": HIST_HIGH"});

      // A run cut short binned an unknown number of words: grow the window
      // from each start
      if (count_open) begin
        longint unsigned prior[BINS] = expected;
        for (int p = 0; p < index.size() && found < 0; p++) begin
          expected = prior;
          for (int n = 0; p + n <= index.size(); n++) begin
            int differ = 0;
            if (n > 0)
              for (int i = 0; i < SLOTS; i++) expected[m.stream[index[p + n - 1]].entries[10*i +: 10]]++;
            for (int b = 0; b < BINS; b++)
              if (wanted[b] && expected[b] != seen[b]) differ++;
            if (differ < best) best = differ;
            if (differ == 0) begin
              found = p;
              count = n;
              break;
            end
          end
        end
      end

      // Slide the window over the lane's words
      if (!count_open)
        for (int n = 0; n < count; n++)
          for (int i = 0; i < SLOTS; i++) expected[m.stream[index[n]].entries[10*i +: 10]]++;
      for (int p = 0; !count_open && p + count <= index.size(); p++) begin
        int differ = 0;
        if (p > 0) begin
          for (int i = 0; i < SLOTS; i++) expected[m.stream[index[p - 1]].entries[10*i +: 10]]--;
          for (int i = 0; i < SLOTS; i++) expected[m.stream[index[p + count - 1]].entries[10*i +: 10]]++;
        end
        for (int b = 0; b < BINS; b++)
          if (wanted[b] && expected[b] != seen[b]) differ++;
        if (differ < best) best = differ;
        if (differ == 0) begin
          found = p;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: histogram matches no %0d consecutive words of lane %0d (best differs in %0d bins, %0d samples read)",
                       what, count, lane, best, total_seen));
        return;
      end
      checks++;
      if (count > 0) samples_per_word = real'(total_seen - total_expected) / count;
      for (int n = found; n < found + count; n++) model.bin_word(m.stream[index[n]].entries);
      total_expected = 0;
      for (int b = 0; b < BINS; b++) total_expected += model.sum(b);
      expect_equal(total_seen, total_expected, {what, ": samples in the bins read"});
    endtask
  endclass

endpackage
