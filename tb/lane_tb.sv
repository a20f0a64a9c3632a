// ==========================================================================
// lane_tb.sv : self-checking testbench of the lane partition
// ==========================================================================

`timescale 1ns/1ps

module lane_tb;
  import pam4_pkg::*;
  import phy_source_pkg::*;
  import lane_model_pkg::*;
  import redshank_tb_pkg::*;

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------

  bit          core_clk;
  bit          axi_clk;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        rx_rst_n;
  bit          rxclk_f;
  bit          rxclk_h;
  logic [95:0] phy_symbols;
  logic [47:0] phy_samples;
  wire         err_trigger;
  wire  [79:0] smp_data;
  wire         smp_valid;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  csr_bus_if bus (.axi_clk(axi_clk));

  redshank_lane dut (
    .rxclk_f     (rxclk_f),
    .rxclk_h     (rxclk_h),
    .rx_rst_n    (rx_rst_n),
    .phy_symbols (phy_symbols),
    .phy_samples (phy_samples),
    .err_trigger (err_trigger),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .csr_sel     (bus.csr_sel),
    .csr_write   (bus.csr_write),
    .csr_addr    (bus.csr_addr),
    .csr_wdata   (bus.csr_wdata),
    .csr_rdata   (bus.csr_rdata),
    .csr_ack     (bus.csr_ack),
    .csr_err     (bus.csr_err),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  bit run = 0;

  phy_lane #(0) u_phy (
    .run         (run),
    .rxclk_f     (rxclk_f),
    .rxclk_h     (rxclk_h),
    .phy_symbols (phy_symbols),
    .phy_samples (phy_samples),
    .err_trigger (err_trigger)
  );

  phy_lane_state lane;
  lane_model     model;
  lane_agent     agent;

  // ------------------------------------------------------------------------
  // Core and register clocks
  // ------------------------------------------------------------------------

  real    core_period = 0.8889;
  longint core_edges = 0;
  longint axi_edges = 0;
  real    axi_rise[256];
  real    rxclk_f_rise[$];
  bit     clocks_held = 0;

  // axi_clk rises with every other core_clk edge in the same step, so
  // that paths between the two domains see no race. While clocks_held is
  // set the grid runs on and both pins are left to the test.
  initial begin
    real origin;
    core_clk = 0;
    axi_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8889;
    origin = $realtime;
    forever begin
      if (!clocks_held) begin
        core_clk = 1;
        axi_clk = !core_edges[0];
      end
      core_edges++;
      if (axi_clk && !clocks_held) begin
        axi_edges++;
        axi_rise[axi_edges % 256] = $realtime;
      end
      bus.edges = axi_edges;
      #(origin + (core_edges - 0.5) * core_period - $realtime);
      if (!clocks_held) core_clk = 0;
      #(origin + core_edges * core_period - $realtime);
    end
  end

  always @(posedge rxclk_f) begin
    rxclk_f_rise.push_back($realtime);
    if (rxclk_f_rise.size() > 256) void'(rxclk_f_rise.pop_front());
  end

  // ------------------------------------------------------------------------
  // Register bus and sample bus monitors
  // ------------------------------------------------------------------------

  bit     csr_watch = 0;
  bit     fifo_watch = 0;
  int     first_word = -1;
  string  first_word_what;
  bit     core_held = 0;
  longint core_reset_edge = 0;

  // Outside its answer cycle a lane drives ack, err and data low
  always @(posedge axi_clk) begin
    #0.05;
    if (csr_watch && axi_edges != bus.answer_edge)
      if (bus.csr_ack !== 0 || bus.csr_err !== 0 || bus.csr_rdata !== 0)
        fail($sformatf("register bus answer outside its cycle: ack %b err %b data 0x%h",
                       bus.csr_ack, bus.csr_err, bus.csr_rdata));
  end

  always @(posedge core_clk) begin
    #0.05;
    if (fifo_watch) begin
      if (core_held && core_edges > core_reset_edge + 4)
        expect_true(smp_valid === 0, "smp_valid low while core_rst_n is asserted");
      if (lane.in_reset && core_edges > core_reset_edge + 12)
        expect_true(smp_valid === 0, "smp_valid low while rx_rst_n is asserted");
      if (smp_valid === 1 && first_word >= 0) check_first_word(smp_data);
      if (smp_valid === 1) lane.sample_word(smp_data);
      else if (smp_valid !== 0) fail("smp_valid unknown");
    end
  end

  // ------------------------------------------------------------------------
  // Reset and start
  // ------------------------------------------------------------------------

  task automatic power_up();
    core_rst_n = 0;
    axi_rst_n = 0;
    rx_rst_n = 0;
    bus.csr_sel = 0;
    bus.csr_write = 0;
    bus.csr_addr = 0;
    bus.csr_wdata = 0;
    bus.answer_edge = -1;
    scan_clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    lane.in_reset = 1;
    run = 1;
    #40;
    @(posedge axi_clk);
    #0.3;
    core_rst_n = 1;
    axi_rst_n = 1;
    rx_rst_n = 1;
    lane.in_reset = 0;
    lane.fifo_restart(0);
    fifo_watch = 1;
    repeat (4) @(posedge axi_clk);
    csr_watch = 1;
    agent.wait_status(ST_RX_RESET, 0, 200, "power-up: RX_RESET falls");
  endtask

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  task automatic figures();
    totals_t t = agent.last_seen;
    longint unsigned samples = 0;
    if (test != "workload" && test != "random_start") return;
    for (int c = 0; c < 16; c++) samples += t[T_COUNT + c];
    if (t[T_WORDS] == 0) begin
      fail("no locked words for the figures");
      return;
    end
    $display("FIGURE lane_symbols_per_word %.3f", real'(t[T_SYMBOLS]) / t[T_WORDS]);
    $display("FIGURE lane_samples_per_word %.3f", real'(samples) / t[T_WORDS]);
    $display("FIGURE lane_trigger_latency %0d", lane.latency);
  endtask

  task automatic test_workload();
    bit [31:0] value;
    power_up();
    agent.read(LANE_ID, value);
    expect_equal(value, 32'h4C4E0100, "LANE_ID");
    agent.read(STATUS, value);
    expect_equal(value & 32'h1e, 0, "STATUS after power-up");
    agent.set_ctrl(0, 0, 1, 0);
    agent.wait_status(ST_RATE_BUSY, 0, 300, "trigger load");
    agent.wait_status(ST_LOCKED, 1, 300, "first lock");
    lane.start_watch();
    agent.snapshot(0, TOTALS, "first lock");
    agent.traffic(300);
    agent.snapshot(0, TOTALS, "errors on every eye");
    agent.set_ctrl(0, 0, 1, 3);
    agent.wait_status(ST_RATE_BUSY, 0, 300, "TRIG_LEVEL 3");
    lane.start_watch();
    agent.traffic(300, 30);
    agent.snapshot(1, TOTALS, "TRIG_LEVEL 3");
    agent.traffic(600);
    agent.snapshot(0, TOTALS, "workload");
    expect_true(lane.fifo_next >= model.stream.size() - 12, "every locked word reached the sample bus");
    figures();
  endtask

  task automatic test_pattern();
    power_up();
    agent.set_ctrl(1, 1, 1, 8);
    agent.relock("PRBS31Q at rate 1", 1);
    agent.traffic(200, 40);
    agent.snapshot(0, TOTALS, "PRBS31Q");

    // Four bad words end the lock, and the next word seeds the relock
    repeat (4) begin
      lane.src.corrupt(12);
      agent.words(1);
    end
    agent.words(1);
    agent.wait_status(ST_LOCKED, 1, 300, "relock after four bad words");
    agent.traffic(100);
    agent.snapshot(0, T_COUNT, "one loss of lock");
    expect_equal(agent.last_seen[T_RELOCKS], 1, "RELOCKS after four bad words");

    // Garbage keeps the checker searching deadline clean words return
    lane.src.garbage = 1;
    agent.words(30);
    lane.src.garbage = 0;
    agent.wait_status(ST_LOCKED, 1, 300, "relock after garbage");
    agent.traffic(100);
    agent.snapshot(0, TOTALS, "after garbage");

    // CLEAR alone at a word that the model does not know
    begin
      int first = model.stream.size() - 4;
      agent.write(CMD, 2);
      agent.wait_status(ST_CMD_BUSY, 0, 400, "CLEAR");
      model.rebase(first, model.stream.size() + 1);
    end
    agent.traffic(150);
    agent.snapshot(0, TOTALS, "after CLEAR");

    agent.set_ctrl(1, 0, 1, 0);
    agent.relock("PRBS13Q at rate 1", 1);
    agent.traffic(200);
    agent.snapshot(0, TOTALS, "PRBS13Q at rate 1");
    figures();
  endtask

  // Twenty switches; some are reversed or repeated while in progress
  task automatic test_rate();
    bit rate = 0;
    power_up();
    agent.set_ctrl(0, 0, 1, 0);
    agent.relock("start", 0);
    for (int flip = 0; flip < 20; flip++) begin
      string what = $sformatf("switch %0d", flip);
      bit target = !rate;
      agent.set_ctrl(target, 0, 1, 0);
      case (flip % 4)
        1: begin
          repeat ($urandom_range(0, 6)) @(posedge axi_clk);
          agent.set_ctrl(target, 0, 1, 0);
        end
        2: begin
          repeat ($urandom_range(0, 6)) @(posedge axi_clk);
          target = !target;
          agent.set_ctrl(target, 0, 1, 0);
        end
        default: ;
      endcase
      rate = target;
      agent.relock(what, rate);
      for (int eye = 0; eye < 3; eye++) begin
        lane.src.cross_eye(eye, 2);
        agent.words(3);
      end
      agent.traffic(30);
      agent.snapshot(0, TOTALS, what);
    end
    agent.traffic(100);
    agent.snapshot(0, TOTALS, "after twenty switches");
    figures();
  endtask

  task automatic assert_rx_reset(output real asserted);
    rx_rst_n = 0;
    lane.in_reset = 1;
    core_reset_edge = core_edges;
    asserted = $realtime;
    // The bus monitor samples 50 ps after a core edge. A reset asserted in
    // that same time step can be seen before or after the sample, so the
    // flush is taken a step later and such a word counts as sent before it.
    #0.001;
    model.reset();
    lane.src.set_pattern(0);
    lane.phy_rate = 0;
    lane.fifo_restart(0);
  endtask

  // rx_rst_n at its minimum length
  task automatic rx_reset_pulse(input real length_ns, input real lead = 1.0, input int lag = 0,
                                input bit poll_ctrl = 0, input bit all_totals = 0);
    bit [31:0] value;
    bit [31:0] rdata;
    real asserted;
    real released;
    int resp;
    lane.stop_watch();

    // With a lead, the reset is asserted that many ns before the edge that
    // takes a request, which must already see RX_RESET. Without one it is
    // asserted at once.
    if (lead > 0) begin
      fork
        agent.port.access(poll_ctrl, poll_ctrl ? CTRL : STATUS, 32'h4, 4'hF, rdata, resp);
        begin
          @(posedge axi_clk);
          #(2 * core_period - lead);
          assert_rx_reset(asserted);
        end
      join
      if (poll_ctrl) expect_equal(resp, SLVERR, $sformatf("CTRL write taken %.1f ns after rx_rst_n", lead));
      else expect_true(resp == OKAY && rdata[ST_RX_RESET], $sformatf("RX_RESET taken %.1f ns after rx_rst_n", lead));
    end else
      assert_rx_reset(asserted);
    agent.refused(1, CTRL, 32'h4, "CTRL in rx_rst_n");
    agent.refused(1, CMD, 32'h1, "CMD in rx_rst_n");
    agent.read(STATUS, value);
    expect_equal(value[ST_RX_RESET], 1, "RX_RESET in rx_rst_n");
    #(asserted + length_ns - $realtime);
    rx_rst_n = 1;
    lane.in_reset = 0;
    released = $realtime;

    repeat (lag) @(posedge axi_clk);
    rx_reset_fall(released, poll_ctrl);
    agent.read(CTRL, value);
    if (poll_ctrl) begin
      expect_equal(value, 4, "CTRL after the first write taken after rx_rst_n");
      model.trig_en = 1;
    end else
      expect_equal(value, 0, "CTRL after rx_rst_n");
    agent.wait_status(ST_RATE_BUSY, 0, 300, "RATE_BUSY after rx_rst_n");
    agent.read(STATUS, value);
    expect_equal(value[ST_RATE_APPLIED], 0, "RATE_APPLIED after rx_rst_n");
    if (all_totals) begin
      totals_t seen;
      agent.read_totals(TOTALS, seen);
      for (int t = 0; t < TOTALS; t++)
        expect_equal(seen[t], 0, $sformatf("%s after rx_rst_n", name_of(t)));
    end else begin
      agent.read(8'h08, value);
      expect_equal(value, 0, "WORDS after rx_rst_n");
    end
    agent.set_ctrl(0, 0, 1, 0);
    agent.wait_status(ST_RATE_BUSY, 0, 300, "load after rx_rst_n");
    agent.wait_status(ST_LOCKED, 1, 400, "lock after rx_rst_n");
    lane.start_watch();
  endtask

  // RX_RESET falls only once the receive side's own reset flag has fallen
  // and crossed two flops on axi_clk. That flag falls no earlier than the
  // second rxclk_f edge after the release, so no answer may show the lane
  // out of reset for a request taken before the second axi_clk edge after
  // that. Polled with STATUS reads or with CTRL writes, which are refused
  // exactly as long as RX_RESET is high.
  task automatic rx_reset_fall(input real released, input bit poll_ctrl);
    bit [31:0] rdata;
    int resp;
    bit out_of_reset = 0;
    real deadline = $realtime + 200;
    real request_time;
    real earliest;
    int seen;
    do begin
      agent.port.access(poll_ctrl, poll_ctrl ? CTRL : STATUS, 32'h4, 4'hF, rdata, resp);
      request_time = axi_rise[(bus.answer_edge - 1) % 256];
      if (resp == NONE) fail("no answer while RX_RESET falls");
      else if (poll_ctrl) out_of_reset = (resp == OKAY);
      else out_of_reset = (resp == OKAY) && !rdata[ST_RX_RESET];
    end while (!out_of_reset && $realtime < deadline);
    if (!out_of_reset) begin
      fail("RX_RESET still high 200 ns after rx_rst_n");
      return;
    end
    seen = 0;
    earliest = 0;
    foreach (rxclk_f_rise[n])
      if (rxclk_f_rise[n] > released && seen < 2) begin
        seen++;
        earliest = rxclk_f_rise[n];
      end
    seen = 0;
    for (longint k = bus.answer_edge - 255; k <= bus.answer_edge && seen < 2; k++)
      if (axi_rise[k % 256] > earliest) begin
        seen++;
        if (seen == 2) earliest = axi_rise[k % 256];
      end
    expect_true(request_time >= earliest - 0.001,
                $sformatf("RX_RESET low for a request at %.3f ns after rx_rst_n, before %.3f ns",
                          request_time - released, earliest - released));
    agent.read(STATUS, rdata);
    expect_equal(rdata[ST_RX_RESET], 0, "RX_RESET stays low");
  endtask

  // ------------------------------------------------------------------------
  // First lock after rx_rst_n
  // ------------------------------------------------------------------------

  // The first word on the sample bus after the reset must be the model's
  // first counted word
  function automatic void check_first_word(entries_t entries);
    int s = lane.find_word(first_word, entries);
    if (s < 0)
      fail($sformatf("%s: first sample bus word %h comes before the first counted word or is none",
                     first_word_what, entries));
    else if (s != first_word)
      fail($sformatf("%s: first sample bus word comes %0d words after the first counted word",
                     first_word_what, s - first_word));
    else
      checks++;
    first_word = -1;
  endfunction

  task automatic until_word(input int index);
    while (lane.edge_count < index) #0.05;
  endtask

  // Wrong levels in symbols 0 to count - 1 of the next word, which lie
  // outside the seed state of either pattern
  function automatic void seed_errors(int count);
    word_t ahead = lane.src.peek();
    for (int j = 0; j < count; j++) begin
      lane.src.error_symbols.push_back(j);
      lane.src.error_levels.push_back(symbol(ahead, j) ^ 2'd1);
    end
  endfunction

  // rx_rst_n released phase ns after an rxclk_f edge. Counting the first
  // rxclk_f edge after the release as edge 1, the seed is the word that
  // the PHY presents after edge 4 and the first counted word the one after
  // edge 9. The seed word and the word before it carry errors, and so do
  // the first three counted words, so that a seed one word earlier fails
  // its first verify word and one word later fails at edge 9's word; a
  // lock one word off either way then counts none of those errors.
  task automatic rx_reset_first_lock(input real phase, input string what);
    real asserted;
    int first;
    bit [31:0] value;
    lane.stop_watch();
    assert_rx_reset(asserted);
    #(asserted + 40 - $realtime);
    @(posedge rxclk_f);
    #(phase);
    rx_rst_n = 1;
    lane.in_reset = 0;
    model.restart();
    model.holdoff = 3;
    model.acquisition_open = 0;
    first = lane.edge_count;
    first_word = model.stream.size();
    first_word_what = what;

    fork
      begin
        until_word(first + 2);
        lane.src.corrupt(5);
        until_word(first + 3);
        seed_errors(3);
        until_word(first + 8);
        lane.src.cross_eye(2, 3);
        until_word(first + 9);
        lane.src.cross_eye(0, 1);
        until_word(first + 10);
        lane.src.corrupt(2);
      end
      agent.wait_status(ST_RX_RESET, 0, 200, {what, ": RX_RESET falls"});
    join
    agent.read(CTRL, value);
    expect_equal(value, 0, {what, ": CTRL"});
    agent.words(40);
    agent.snapshot(0, TOTALS, what);
    expect_true(first_word < 0, {what, ": no word on the sample bus"});
    first_word = -1;
    agent.set_ctrl(0, 0, 1, 0);
    agent.wait_status(ST_RATE_BUSY, 0, 300, {what, ": load"});
    lane.start_watch();
  endtask

  // Codes near the top of the range carry SUM and SQUARES of every class
  // into their second 16-bit segment within 3,000 words
  task automatic high_codes(input bit on);
    for (int l = 0; l < 4; l++)
      lane.src.mean[l] = on ? 56 + 2 * l : 8 + 16 * l + lane.lane - 4;
  endtask

  function automatic void past_segment(input string what);
    for (int c = 0; c < 16; c++) begin
      expect_true(agent.last_seen[T_SUM + c] >= 65536, $sformatf("%s: SUM[%0d] past 2^16", what, c));
      expect_true(agent.last_seen[T_SQUARES + c] >= 65536, $sformatf("%s: SQUARES[%0d] past 2^16", what, c));
    end
  endfunction

  task automatic test_rx_reset();
    power_up();
    agent.set_ctrl(0, 0, 1, 0);
    agent.relock("start", 0);

    // Statistics past their first segment, from 0 again after CLEAR and
    // after rx_rst_n
    high_codes(1);
    agent.traffic(3000);
    agent.snapshot(0, TOTALS, "statistics past 2^16");
    past_segment("statistics past 2^16");
    agent.snapshot(1, TOTALS, "SNAPSHOT and CLEAR past 2^16");
    agent.traffic(3000);
    agent.snapshot(0, TOTALS, "statistics past 2^16 after CLEAR");
    past_segment("statistics past 2^16 after CLEAR");
    rx_reset_pulse(40, 1.0, 0, 0, 1);
    agent.traffic(3000);
    agent.snapshot(0, TOTALS, "statistics past 2^16 after rx_rst_n");
    past_segment("statistics past 2^16 after rx_rst_n");
    high_codes(0);

    agent.traffic(100);
    rx_reset_pulse(40, 0.3, 1, 1);
    agent.traffic(100);
    agent.snapshot(0, TOTALS, "rx_rst_n at rate 0");

    agent.set_ctrl(1, 1, 1, 0);
    agent.relock("rate 1", 1);
    agent.traffic(60);
    rx_reset_pulse(40);
    agent.traffic(100);
    agent.snapshot(0, T_COUNT, "rx_rst_n at rate 1");

    // First lock after rx_rst_n, which always leaves on rxclk_f, from a
    // lane at rate 0 and at rate 1
    for (int n = 0; n < 4; n++) begin
      bit rate = n / 2;
      string what = $sformatf("first lock after rx_rst_n at rate %0d, released %.2f ns after an rxclk_f edge",
                              rate, 0.2 + 0.2 * n);
      if (rate) begin
        agent.set_ctrl(1, 1, 1, 0);
        agent.relock("rate 1 before rx_rst_n", 1);
      end
      agent.traffic(30);
      rx_reset_first_lock(0.2 + 0.2 * n, what);
    end

    // Reset start swept over the cycles of a rate switch
    for (int step = 0; step < 36; step++) begin
      agent.set_ctrl(1, 0, 1, 0);
      #(step * 0.9035);
      rx_reset_pulse(40, 0.2 + 0.2 * (step % 7), step % 3, step / 3 % 2);
      agent.traffic(20);
      agent.snapshot(0, T_COUNT, $sformatf("rx_rst_n %.1f ns into a switch", step * 0.9035));
    end

    // Reset start swept over the cycles of a FIFO transfer
    for (int step = 0; step < 12; step++) begin
      agent.words(1);
      #(step * 0.45);
      rx_reset_pulse(40, 0, step % 3, step / 3 % 2);
      agent.traffic(20);
      agent.snapshot(0, T_COUNT, $sformatf("rx_rst_n %.2f ns after a word", step * 0.45));
    end
    figures();
  endtask

  task automatic test_core_reset();
    power_up();
    agent.set_ctrl(0, 0, 1, 0);
    agent.relock("start", 0);
    agent.traffic(100);
    for (int step = 0; step < 120; step++) begin
      bit [31:0] value;
      agent.words(1);
      #(step * 0.1);
      core_rst_n = 0;
      core_held = 1;
      core_reset_edge = core_edges;
      // The bus monitor samples 50 ps after a core edge. A reset asserted in
      // that same time step can be seen before or after the sample, so the
      // flush is taken a step later and such a word counts as sent before it.
      #0.001;
      lane.fifo_restart(0);
      #24;
      core_rst_n = 1;
      core_held = 0;
      agent.read(STATUS, value);
      expect_equal(value & 32'h19, 1, "STATUS in the first cycle after core_rst_n");
      agent.traffic(40);
      if (step % 8 == 7) agent.snapshot(0, TOTALS, $sformatf("core_rst_n %.1f ns after a word", step * 0.1));
    end
    expect_true(lane.fifo_next >= model.stream.size() - 12, "sample bus resumed after core_rst_n");
    figures();
  endtask

  // axi_rst_n at its minimum length, with errors and triggers going on,
  // then released phase ns after an axi_clk edge. Returns that edge's
  // count, so that edge n after the release is release_edge + n.
  task automatic axi_reset_hold(input real phase, output longint release_edge);
    real deadline = $realtime + 24;
    bus.answer_edge = -1;
    axi_rst_n = 0;
    for (int n = 0; $realtime < deadline; n++) begin
      if (n % 3 == 0) lane.src.cross_eye(n % 9 / 3, 1);
      agent.words(1);
    end
    @(posedge axi_clk);
    #(phase);
    axi_rst_n = 1;
    release_edge = axi_edges;
  endtask

  // One request seen by the lane at edge k after the release, the first
  // edge after the rise counting as 1. From k = 3 on it is answered two
  // cycles later, and before that never. The bus monitor fails any answer
  // outside that cycle.
  task automatic request_at(input longint release_edge, input int k, input bit write, input int addr,
                            input bit [31:0] data, output bit [31:0] rdata, output int resp);
    while (axi_edges < release_edge + k - 1) @(posedge axi_clk);
    #0.1;
    bus.answer_edge = (k >= 3) ? release_edge + k + 1 : -1;
    bus.csr_sel = 1;
    bus.csr_write = write;
    bus.csr_addr = addr;
    bus.csr_wdata = data;
    @(posedge axi_clk);
    expect_equal(axi_edges, release_edge + k, "edge of a request after axi_rst_n");
    #0.1;
    bus.csr_sel = 0;
    bus.csr_write = 0;
    bus.csr_addr = 0;
    bus.csr_wdata = 0;
    @(posedge axi_clk);
    #0.05;
    rdata = bus.csr_rdata;
    if (bus.csr_ack !== 1) resp = NONE;
    else resp = (bus.csr_err === 1) ? SLVERR : OKAY;
    repeat (4) @(posedge axi_clk);
  endtask

  // axi_rst_n five times with a LANE_ID read at edge 1 to 5, and five
  // times with a CTRL write. Requests at edges 1 and 2 are dropped, from
  // edge 3 on they are served. Dropped writes carry TRIG_EN 0, so that
  // a write taken by mistake also stops the trigger.
  task automatic axi_reset_edges(input bit rate);
    bit [31:0] value;
    bit [31:0] rdata;
    int resp;
    int level = model.trig_level;
    int served_level[6] = '{0, 0, 0, 5, 3, 6};
    longint release_edge;

    for (int k = 1; k <= 5; k++) begin
      string what = $sformatf("LANE_ID read at edge %0d after axi_rst_n at rate %0d", k, rate);
      axi_reset_hold(k % 2 ? 0.3 : 1.3, release_edge);
      request_at(release_edge, k, 0, LANE_ID, 0, rdata, resp);
      if (k < 3) begin
        expect_true(resp == NONE, {what, ": answered, where it must be dropped"});
      end else begin
        expect_true(resp == OKAY, $sformatf("%s: response %0d, expected OKAY (-1 for none)", what, resp));
        expect_equal(rdata, 32'h4C4E0100, what);
      end
      agent.read(STATUS, value);
      expect_equal(value[ST_LOCKED], 1, {what, ": LOCKED through axi_rst_n"});
      expect_equal(value[ST_RATE_APPLIED], rate, {what, ": RATE_APPLIED through axi_rst_n"});
    end

    for (int k = 1; k <= 5; k++) begin
      string what = $sformatf("CTRL write at edge %0d after axi_rst_n at rate %0d", k, rate);
      bit [31:0] written = (k < 3) ? {18'd0, 6'd7, 5'd0, 1'b0, lane.src.long_pattern, rate}
                                   : {18'd0, 6'(served_level[k]), 5'd0, 1'b1, lane.src.long_pattern, rate};
      axi_reset_hold(k % 2 ? 1.3 : 0.3, release_edge);
      lane.stop_watch();
      request_at(release_edge, k, 1, CTRL, written, rdata, resp);
      if (k < 3) begin
        expect_true(resp == NONE, {what, ": answered, where it must be dropped"});
      end else begin
        expect_true(resp == OKAY, $sformatf("%s: response %0d, expected OKAY (-1 for none)", what, resp));
        expect_equal(rdata, 0, {what, ": read data"});
        level = served_level[k];
      end
      agent.read(CTRL, value);
      expect_equal(value, (k < 3) ? 0 : written, {what, ": CTRL read back"});
      agent.wait_status(ST_RATE_BUSY, 0, 300, {what, ": load"});
      agent.read(STATUS, value);
      expect_equal(value[ST_LOCKED], 1, {what, ": LOCKED through axi_rst_n"});
      expect_equal(value[ST_RATE_APPLIED], rate, {what, ": RATE_APPLIED through axi_rst_n"});

      // Words of 1 to 7 symbol errors tell the applied TRIG_EN and level
      model.trig_en = 1;
      model.trig_level = level;
      lane.start_watch();
      for (int errors = 1; errors <= 7; errors++) begin
        lane.src.corrupt(errors);
        agent.words(2);
      end
      agent.words(8);
    end
  endtask

  task automatic test_axi_reset();
    power_up();
    agent.set_ctrl(0, 0, 1, 0);
    agent.relock("start", 0);
    agent.traffic(100);
    agent.snapshot(0, TOTALS, "before axi_rst_n");
    axi_reset_edges(0);
    agent.traffic(100);
    agent.snapshot(0, TOTALS, "axi_rst_n at rate 0");

    agent.set_ctrl(1, 1, 1, 2);
    agent.relock("rate 1", 1);
    agent.traffic(60);
    axi_reset_edges(1);
    agent.traffic(100);
    agent.snapshot(0, TOTALS, "axi_rst_n at rate 1");

    // Reset start swept over the cycles of a switch; the load may have
    // reached the receive side or been cancelled, so the rate is read back
    for (int step = 0; step < 36; step++) begin
      bit [31:0] status;
      bit old_rate = lane.phy_rate;
      agent.set_ctrl(!old_rate, 0, 1, 0);
      #(step * 0.9035);
      axi_rst_n = 0;
      csr_watch = 0;
      #24;
      axi_rst_n = 1;
      repeat (4) @(posedge axi_clk);
      csr_watch = 1;
      agent.wait_status(ST_RATE_BUSY, 0, 300, "RATE_BUSY after axi_rst_n in a switch");
      agent.read(STATUS, status);
      if (status[ST_RATE_APPLIED] != lane.phy_rate) begin
        lane.phy_rate = status[ST_RATE_APPLIED];
        model.restart();
        lane.fifo_restart(1);
      end
      agent.write(CTRL, {29'd0, 1'b1, 1'b0, lane.phy_rate});
      agent.relock($sformatf("axi_rst_n %.1f ns into a switch", step * 0.9035), lane.phy_rate);
      agent.traffic(20);
      agent.snapshot(0, T_COUNT, $sformatf("axi_rst_n %.1f ns into a switch", step * 0.9035));
    end
    figures();
  endtask

  task automatic test_all_resets();
    power_up();
    agent.set_ctrl(1, 0, 1, 0);
    agent.relock("rate 1", 1);
    agent.traffic(60);
    for (int step = 0; step < 8; step++) begin
      bit [31:0] value;
      agent.set_ctrl(step % 2 == 0, 0, 1, 0);
      #(step * 2.3);
      core_rst_n = 0;
      axi_rst_n = 0;
      csr_watch = 0;
      core_held = 1;
      core_reset_edge = core_edges;
      rx_rst_n = 0;
      lane.in_reset = 1;
      lane.stop_watch();
      // The bus monitor samples 50 ps after a core edge. A reset asserted in
      // that same time step can be seen before or after the sample, so the
      // flush is taken a step later and such a word counts as sent before it.
      #0.001;
      model.reset();
      lane.src.set_pattern(0);
      lane.phy_rate = 0;
      lane.fifo_restart(0);
      #24;
      if (step % 2) begin
        core_rst_n = 1;
        axi_rst_n = 1;
        core_held = 0;
      end
      #16;
      core_rst_n = 1;
      axi_rst_n = 1;
      core_held = 0;
      rx_rst_n = 1;
      lane.in_reset = 0;
      repeat (4) @(posedge axi_clk);
      csr_watch = 1;
      agent.wait_status(ST_RX_RESET, 0, 200, "RX_RESET after all resets");
      agent.read(CTRL, value);
      expect_equal(value, 0, "CTRL after all resets");
      agent.read(8'h08, value);
      expect_equal(value, 0, "WORDS after all resets");
      agent.set_ctrl(0, 0, 1, 0);
      agent.wait_status(ST_RATE_BUSY, 0, 300, "load after all resets");
      agent.read(STATUS, value);
      expect_equal(value[ST_RATE_APPLIED], 0, "RATE_APPLIED after all resets");
      agent.wait_status(ST_LOCKED, 1, 400, "lock after all resets");
      lane.start_watch();
      agent.traffic(40);
      agent.snapshot(0, TOTALS, $sformatf("all resets, step %0d", step));
    end
    figures();
  endtask

  task automatic test_commands();
    bit [7:0] holes[6] = '{8'h04, 8'h07, 8'h17, 8'h3F, 8'hC0, 8'hFF};
    bit [31:0] value;
    bit [31:0] rdata;
    int resp;
    power_up();

    // CTRL and CMD refused while the receive side is in reset
    rx_rst_n = 0;
    lane.in_reset = 1;
    model.reset();
    #2;
    agent.read(STATUS, value);
    expect_equal(value[ST_RX_RESET], 1, "RX_RESET while rx_rst_n is asserted");
    agent.refused(1, CTRL, 32'h7, "CTRL while RX_RESET");
    agent.refused(1, CMD, 32'h1, "CMD while RX_RESET");
    agent.read(CTRL, value);
    expect_equal(value, 0, "CTRL after a refused write");
    #40;
    rx_rst_n = 1;
    lane.in_reset = 0;
    agent.wait_status(ST_RX_RESET, 0, 200, "RX_RESET falls");

    // Register map
    agent.read(LANE_ID, value);
    expect_equal(value, 32'h4C4E0100, "LANE_ID");
    agent.refused(1, LANE_ID, 1, "write to LANE_ID");
    agent.refused(1, STATUS, 1, "write to STATUS");
    agent.refused(1, 8'h08, 1, "write to a snapshot register");
    foreach (holes[n]) begin
      agent.refused(0, holes[n], 0, "unmapped read");
      agent.refused(1, holes[n], 32'h1, "unmapped write");
    end
    for (int c = 0; c < 16; c += 5) begin
      agent.read(8'h46 + 8 * c, value);
      expect_equal(value, 0, "spare word of a class");
      agent.read(8'h47 + 8 * c, value);
      expect_equal(value, 0, "spare word of a class");
    end
    agent.read(CMD, value);
    expect_equal(value, 0, "CMD reads 0");
    agent.write(CTRL, 32'h0000_3F04);
    agent.read(CTRL, value);
    expect_equal(value, 32'h0000_3F04, "CTRL reads back");
    agent.write(CTRL, 32'hFFFF_C0F8);
    agent.read(CTRL, value);
    expect_equal(value, 0, "CTRL reserved bits");
    agent.set_ctrl(0, 0, 1, 0);
    agent.relock("start", 0);
    agent.traffic(100);

    // A command while one is in progress, and snapshot reads meanwhile.
    // CMD_BUSY only falls, so STATUS read after an access tells whether
    // the access met it.
    agent.write(CMD, 1);
    agent.port.access(0, 8'h08, 0, 4'hF, rdata, resp);
    agent.read(STATUS, value);
    if (value[ST_CMD_BUSY]) begin
      expect_equal(resp, SLVERR, "snapshot read while CMD_BUSY");
      expect_equal(rdata, 0, "snapshot read data while CMD_BUSY");
    end else
      fail("CMD_BUSY fell within two accesses of a command");
    agent.write(CMD, 1);
    agent.port.access(1, CMD, 2, 4'hF, rdata, resp);
    agent.read(STATUS, value);
    if (value[ST_CMD_BUSY]) expect_equal(resp, SLVERR, "CMD while CMD_BUSY");
    else fail("CMD_BUSY fell within two accesses of a command");
    agent.port.access(1, CMD, 0, 4'hF, rdata, resp);
    expect_true(resp == OKAY || resp == SLVERR, "CMD write of 0 answered");
    agent.wait_status(ST_CMD_BUSY, 0, 400, "CMD_BUSY falls");
    agent.snapshot(1, TOTALS, "SNAPSHOT and CLEAR together");
    agent.traffic(100);
    agent.snapshot(0, TOTALS, "after SNAPSHOT and CLEAR");

    // Snapshot registers hold deadline the next SNAPSHOT
    agent.traffic(50);
    agent.read_totals(T_COUNT, agent.last_seen);
    begin
      totals_t again;
      agent.read_totals(T_COUNT, again);
      expect_true(again == agent.last_seen, "snapshot registers hold between commands");
    end

    // Every snapshot word refused while CMD_BUSY, one SNAPSHOT each
    for (int t = 0; t < TOTALS; t++)
      for (int half = 0; half < (width_of(t) > 32 ? 2 : 1); half++) begin
        int addr = address_of(t) + half;
        agent.write(CMD, 1);
        agent.port.access(0, addr, 0, 4'hF, rdata, resp);
        agent.read(STATUS, value);
        if (value[ST_CMD_BUSY]) begin
          expect_equal(resp, SLVERR, $sformatf("read of 0x%02h while CMD_BUSY", addr));
          expect_equal(rdata, 0, $sformatf("read data of 0x%02h while CMD_BUSY", addr));
        end else
          fail($sformatf("CMD_BUSY fell within two accesses of a command (0x%02h)", addr));
        agent.wait_status(ST_CMD_BUSY, 0, 400, "CMD_BUSY falls");
      end
    agent.snapshot(0, TOTALS, "after the refused snapshot reads");
    figures();
    capture_mode();
  endtask

  // ------------------------------------------------------------------------
  // Capture mode: every clock root on scan_clk
  // ------------------------------------------------------------------------

  bit scan_running = 0;

  always begin
    wait (scan_running);
    #5 scan_clk = 1;
    #5 scan_clk = 0;
  end

  // A register bus request on scan_clk, answered in cycle n+2 with every
  // output at 0 in the cycles either side
  task automatic scan_access(input bit write, input int addr, input bit [31:0] data,
                             output bit [31:0] rdata, output int resp);
    @(posedge scan_clk);
    #1;
    bus.csr_sel = 1;
    bus.csr_write = write;
    bus.csr_addr = addr;
    bus.csr_wdata = data;
    @(posedge scan_clk);
    #1;
    bus.csr_sel = 0;
    bus.csr_write = 0;
    bus.csr_addr = 0;
    bus.csr_wdata = 0;
    expect_true(bus.csr_ack === 0 && bus.csr_err === 0 && bus.csr_rdata === 0,
                "register bus quiet in cycle n+1 on scan_clk");
    @(posedge scan_clk);
    #1;
    rdata = bus.csr_rdata;
    if (bus.csr_ack !== 1) resp = NONE;
    else resp = (bus.csr_err === 1) ? SLVERR : OKAY;
    @(posedge scan_clk);
    #1;
    expect_true(bus.csr_ack === 0 && bus.csr_err === 0 && bus.csr_rdata === 0,
                "register bus quiet in cycle n+3 on scan_clk");
  endtask

  // A rate switch on scan_clk alone, which needs both rate roots and the
  // word clock root to pass it
  task automatic scan_rate(input bit rate, input string what);
    bit [31:0] value;
    int resp;
    int polls = 0;
    scan_access(1, CTRL, {31'd0, rate}, value, resp);
    expect_equal(resp, OKAY, {what, ": CTRL write on scan_clk"});
    do begin
      scan_access(0, STATUS, 0, value, resp);
      polls++;
    end while (resp == OKAY && value[ST_RATE_BUSY] && polls < 20);
    expect_equal(resp, OKAY, {what, ": STATUS read on scan_clk"});
    expect_equal(value[ST_RATE_BUSY], 0, {what, ": RATE_BUSY falls on scan_clk"});
    expect_equal(value[ST_RATE_APPLIED], rate, {what, ": RATE_APPLIED on scan_clk"});
  endtask

  // Functional clocks are stopped low, then parked low and high in turn.
  // The reset synchronizers are held inactive in test mode, so the lane
  // keeps the state that it had and only fixed answers are checked.
  task automatic capture_mode();
    bit [31:0] value;
    int resp;
    lane.stop_watch();
    fifo_watch = 0;
    csr_watch = 0;
    u_phy.hold = 1;
    @(negedge axi_clk);
    @(negedge core_clk);
    clocks_held = 1;
    #4;
    test_mode = 1;
    scan_en = 0;
    scan_running = 1;
    for (int park = 0; park < 2; park++) begin
      string what = park ? "clocks parked high" : "clocks parked low";
      core_clk = park;
      axi_clk = park;
      u_phy.park = park;
      scan_access(0, LANE_ID, 0, value, resp);
      expect_equal(resp, OKAY, {what, ": LANE_ID answer on scan_clk"});
      expect_equal(value, 32'h4C4E0100, {what, ": LANE_ID on scan_clk"});
      scan_access(0, 8'h04, 0, value, resp);
      expect_equal(resp, SLVERR, {what, ": unmapped read on scan_clk"});
      scan_rate(1, what);
      scan_rate(0, what);
    end
    scan_running = 0;
    #12;
    core_clk = 0;
    axi_clk = 0;
    u_phy.park = 0;
    #4;
    test_mode = 0;
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    real limit_ns;
    csr_port port;
    limit_ns = 40000;
    core_rst_n = 0;
    axi_rst_n = 0;
    rx_rst_n = 0;
    lane = new(0);
    lanes[0] = lane;
    model = lane.model;
    port = new(bus);
    agent = new(port, lane);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %.0f ns", test, limit_ns));
        verdict();
        $finish;
      end
    join_none
    case (test)
      "workload":   test_workload();
      "pattern":    test_pattern();
      "rate":       test_rate();
      "rx_reset":   test_rx_reset();
      "core_reset": test_core_reset();
      "axi_reset":  test_axi_reset();
      "all_resets": test_all_resets();
      "commands":   test_commands();
      "random_start": test_workload();
      default:      fail({"unknown test ", test});
    endcase
    verdict();
    $finish;
  end

endmodule
