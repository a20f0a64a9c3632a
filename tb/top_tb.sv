// ==========================================================================
// top_tb.sv : self-checking testbench of the Redshank-ED top level
// ==========================================================================

`timescale 1ns/1ps

module top_tb;
  import pam4_pkg::*;
  import phy_source_pkg::*;
  import lane_model_pkg::*;
  import hist_model_pkg::*;
  import redshank_tb_pkg::*;

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------

  bit           core_clk;
  bit           axi_clk;
  logic         core_rst_n;
  logic         axi_rst_n;
  bit   [7:0]   rxclk_f;
  bit   [7:0]   rxclk_h;
  logic [7:0]   rx_rst_n;
  logic [767:0] phy_symbols;
  logic [383:0] phy_samples;
  wire  [7:0]   err_trigger;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  axi_lite_if bus (.axi_clk(axi_clk));

  redshank dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (bus.awaddr),
    .s_axi_awvalid (bus.awvalid),
    .s_axi_awready (bus.awready),
    .s_axi_wdata   (bus.wdata),
    .s_axi_wstrb   (bus.wstrb),
    .s_axi_wvalid  (bus.wvalid),
    .s_axi_wready  (bus.wready),
    .s_axi_bresp   (bus.bresp),
    .s_axi_bvalid  (bus.bvalid),
    .s_axi_bready  (bus.bready),
    .s_axi_araddr  (bus.araddr),
    .s_axi_arvalid (bus.arvalid),
    .s_axi_arready (bus.arready),
    .s_axi_rdata   (bus.rdata),
    .s_axi_rresp   (bus.rresp),
    .s_axi_rvalid  (bus.rvalid),
    .s_axi_rready  (bus.rready),
    .rxclk_f_0     (rxclk_f[0]),
    .rxclk_f_1     (rxclk_f[1]),
    .rxclk_f_2     (rxclk_f[2]),
    .rxclk_f_3     (rxclk_f[3]),
    .rxclk_f_4     (rxclk_f[4]),
    .rxclk_f_5     (rxclk_f[5]),
    .rxclk_f_6     (rxclk_f[6]),
    .rxclk_f_7     (rxclk_f[7]),
    .rxclk_h_0     (rxclk_h[0]),
    .rxclk_h_1     (rxclk_h[1]),
    .rxclk_h_2     (rxclk_h[2]),
    .rxclk_h_3     (rxclk_h[3]),
    .rxclk_h_4     (rxclk_h[4]),
    .rxclk_h_5     (rxclk_h[5]),
    .rxclk_h_6     (rxclk_h[6]),
    .rxclk_h_7     (rxclk_h[7]),
    .rx_rst_n_0    (rx_rst_n[0]),
    .rx_rst_n_1    (rx_rst_n[1]),
    .rx_rst_n_2    (rx_rst_n[2]),
    .rx_rst_n_3    (rx_rst_n[3]),
    .rx_rst_n_4    (rx_rst_n[4]),
    .rx_rst_n_5    (rx_rst_n[5]),
    .rx_rst_n_6    (rx_rst_n[6]),
    .rx_rst_n_7    (rx_rst_n[7]),
    .phy_symbols   (phy_symbols),
    .phy_samples   (phy_samples),
    .err_trigger   (err_trigger),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bit run = 0;
  bit [7:0] stopped_f = '0;
  bit [7:0] stopped_h = '0;

  for (genvar k = 0; k < 8; k++) begin : g_phy
    phy_lane #(k) u_phy (
      .run         (run),
      .rxclk_f     (rxclk_f[k]),
      .rxclk_h     (rxclk_h[k]),
      .phy_symbols (phy_symbols[96*k +: 96]),
      .phy_samples (phy_samples[48*k +: 48]),
      .err_trigger (err_trigger[k])
    );

    always @(stopped_f[k] or stopped_h[k]) begin
      u_phy.stop_f = stopped_f[k];
      u_phy.stop_h = stopped_h[k];
    end
  end

  // In capture mode scan_clk follows axi_clk, so that the AXI port keeps
  // its timing when every clock root takes scan_clk
  bit scan_follow = 0;

  always @(axi_clk) if (scan_follow) scan_clk = axi_clk;

  axi_master axi;
  hist_agent hist;
  lane_agent agents[8];

  // ------------------------------------------------------------------------
  // Core and register clocks
  // ------------------------------------------------------------------------

  real    core_period = 0.8889;
  longint core_edges = 0;
  longint axi_edges = 0;

  // axi_clk rises with every other core_clk edge in the same step, so
  // that paths between the two domains see no race.
  initial begin
    real origin;
    core_clk = 0;
    axi_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8889;
    origin = $realtime;
    forever begin
      core_clk = 1;
      axi_clk = !core_edges[0];
      core_edges++;
      if (axi_clk) axi_edges++;
      #(origin + (core_edges - 0.5) * core_period - $realtime);
      core_clk = 0;
      #(origin + core_edges * core_period - $realtime);
    end
  end

  // ------------------------------------------------------------------------
  // AXI port monitor
  // ------------------------------------------------------------------------

  // No transfer is offered or accepted while axi_rst_n is asserted
  // Registered outputs fall at the first edge after the assertion.
  bit     axi_held = 0;
  real    axi_reset_time = 0;
  longint ar_edge = -1;
  real    rvalid_time = 0;

  always @(posedge axi_clk) begin
    #0.05;
    if (axi_held && axi_rst_n === 0 && $realtime > axi_reset_time + 0.1)
      if (bus.awready !== 0 || bus.wready !== 0 || bus.arready !== 0 || bus.bvalid !== 0 || bus.rvalid !== 0)
        fail($sformatf("AXI ready or valid high %.2f ns into axi_rst_n: awready %b wready %b arready %b bvalid %b rvalid %b",
                       $realtime - axi_reset_time, bus.awready, bus.wready, bus.arready, bus.bvalid, bus.rvalid));
  end

  // A read address is taken at the edge after a cycle with both high;
  // RVALID's time is that of the edge that raised it
  always @(posedge axi_clk) begin
    #0.05;
    if (bus.rvalid === 1 && rvalid_time == 0) rvalid_time = $realtime - 0.05;
    #0.1;
    if (bus.arvalid === 1 && bus.arready === 1) ar_edge = axi_edges + 1;
  end

  // ------------------------------------------------------------------------
  // Start and lane control
  // ------------------------------------------------------------------------

  int level_means[4] = '{10, 21, 42, 61};

  task automatic power_up(input bit [7:0] binned = 8'h00);
    core_rst_n = 0;
    axi_rst_n = 0;
    rx_rst_n = 0;
    scan_clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    axi.idle();
    // Three codes per level in the workload. Elsewhere a lane that the run
    // bins takes one code per level, to keep the window reads few, and the
    // others nine, so that every code bit is set and cleared within each
    // class. The level means 10, 21, 42 and 61, with the lane number XORed
    // into bits 2:0, keep the lanes in bins of their own.
    foreach (lanes[k]) begin
      lanes[k].in_reset = 1;
      if (test == "workload" || test == "random_start") lanes[k].src.spread = 1;
      else lanes[k].src.spread = binned[k] ? 0 : 4;
      foreach (level_means[l]) lanes[k].src.mean[l] = level_means[l] ^ k;
    end
    run = 1;
    axi_held = 1;
    #40;
    @(posedge axi_clk);
    #0.3;
    core_rst_n = 1;
    axi_rst_n = 1;
    rx_rst_n = '1;
    axi_held = 0;
    foreach (lanes[k]) lanes[k].in_reset = 0;
  endtask

  // Idle word clocks. The specification wants both word clocks of a lane
  // running through every reset and rate switch. Between them a run stops
  // both clocks of a lane that it leaves idle, and the clock of the other
  // rate on a lane that it uses, which saves most of the simulation time.
  task automatic quiet(input bit [7:0] used);
    foreach (lanes[k]) begin
      stopped_f[k] = !used[k] || lanes[k].phy_rate;
      stopped_h[k] = !used[k] || !lanes[k].phy_rate;
    end
  endtask

  task automatic wake(input bit [7:0] lanes_on = 8'hFF);
    stopped_f &= ~lanes_on;
    stopped_h &= ~lanes_on;
  endtask

  // The used lanes locked at their rate and pattern, with the PHY's own
  // errors; the other lanes stay idle at their reset controls
  task automatic start_lanes(input bit [7:0] rates, input int percent, input bit [7:0] patterns = 8'b0010_0100,
                             input int level_base = 0, input bit [7:0] used = 8'hFF);
    foreach (agents[k]) if (used[k]) agents[k].set_ctrl(rates[k], patterns[k], 1, level_base + k % 4);
    foreach (agents[k]) if (used[k]) begin
      agents[k].relock($sformatf("lane %0d start", k), rates[k]);
      lanes[k].error_percent = percent;
    end
    quiet(used);
  endtask

  task automatic lane_figures(input int k);
    totals_t t = agents[k].last_seen;
    if (test != "workload" && test != "random_start") return;
    if (t[T_WORDS] == 0) begin
      fail($sformatf("lane %0d has no locked words for the figures", k));
      return;
    end
    $display("FIGURE lane_symbols_per_word %.3f", real'(t[T_SYMBOLS]) / t[T_WORDS]);
    $display("FIGURE hist_samples_per_word %.3f", hist.samples_per_word);
    $display("FIGURE lane_trigger_latency %0d", lanes[k].latency);
  endtask

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  // Sustained traffic on all lanes; lane 3 is binned
  task automatic test_workload();
    int first;
    bit [31:0] value;
    power_up();
    hist.read(ID, value);
    expect_equal(value, 32'h52530100, "ID");
    hist.read(HIST_SLOTS, value);
    expect_equal(value, 8, "HIST_SLOTS");
    start_lanes(8'b1100_0000, 6);

    // The workload gives the activity for power, so every clock runs
    wake();
    hist.clear("start");
    hist.start(3, 800, first);
    hist.finish(3, 800, first, "workload run");
    foreach (agents[k]) agents[k].snapshot(0, k == 3 || k == 6 ? TOTALS : T_COUNT, $sformatf("lane %0d workload", k));
    lane_figures(3);
  endtask

  // Back-to-back hits on one bin and on both halves of one row, at rate 0
  // (words in consecutive core cycles) and at rate 1 (two cycles apart)
  task automatic test_hazards();
    int first;
    power_up(8'b0010_0100);
    start_lanes(8'b0010_0000, 0, 8'b0010_0100, 0, 8'b0010_0100);
    lanes[2].src.hazard = 1;
    lanes[5].src.hazard = 1;
    hist.clear("start");
    hist.start(2, 300, first);
    hist.finish(2, 300, first, "hazards at rate 0");
    hist.clear("before a run");
    hist.start(5, 200, first);
    hist.finish(5, 200, first, "hazards at rate 1");
    hist.start(2, 200, first);
    hist.finish(2, 200, first, "hazards at rate 0 on the old contents");
    agents[2].snapshot(0, TOTALS, "lane 2");
    lane_figures(2);
  endtask

  // Four bad words in a row, then clean words until the lane has sent the
  // given number after them. The writes between two pauses of the stream
  // are one more than a multiple of four, so that successive pauses leave
  // the FIFO pointers at every phase of their Gray code.
  task automatic lose_lock(input int k, input int clean);
    int sent = lanes[k].model.stream.size();
    repeat (4) begin
      int edge_now = lanes[k].edge_count;
      lanes[k].src.corrupt(12);
      while (lanes[k].edge_count == edge_now) #0.1;
    end
    while (lanes[k].model.stream.size() < sent + 4 + clean) #1;
  endtask

  // Lane select and START back to back, with the old lane's words still in
  // the tree; then a run through axi_rst_n keeps its lane
  task automatic test_select();
    int first;
    bit [31:0] value;
    int order[3] = '{2, 5, 6};
    power_up(8'b0111_0100);
    start_lanes(8'b0000_0000, 4, 8'b0010_0100, 0, 8'b0111_0100);
    hist.clear("start");
    // Each run starts from clear copies, so that few bins are read
    foreach (order[n]) begin
      hist.clear("before a run");
      hist.start(order[n], 100, first);
      hist.finish(order[n], 100, first, $sformatf("lane %0d after lane %0d", order[n], n ? order[n - 1] : 0));
    end

    // Values written while running wait for the next START
    hist.clear("before a run");
    hist.start(4, 200, first);
    hist.write(HIST_LANE, 6);
    hist.write(HIST_WORDS, 3);
    hist.finish(4, 200, first, "HIST_LANE and HIST_WORDS written while running");
    hist.read(HIST_LANE, value);
    expect_equal(value, 6, "HIST_LANE written while running");

    // axi_rst_n alone during a run: HIST_LANE returns to 0, the run stays on 5
    hist.clear("before a run");
    hist.start(5, 300, first);
    #40;
    axi_reset(24);
    hist.read(HIST_LANE, value);
    expect_equal(value, 0, "HIST_LANE after axi_rst_n");
    hist.read(HIST_WORDS, value);
    expect_equal(value, 0, "HIST_WORDS after axi_rst_n");
    hist.finish(5, 300, first, "run through axi_rst_n");
    agents[5].snapshot(0, TOTALS, "lane 5 through axi_rst_n");
    lane_figures(5);
  endtask

  // axi_rst_n with every clock running, and an ID read presented at once
  task automatic axi_reset(input real length_ns);
    bit [7:0] old_f = stopped_f;
    bit [7:0] old_h = stopped_h;
    release_access(0, 1, 0.4, length_ns);
    stopped_f = old_f;
    stopped_h = old_h;
  endtask

  task automatic test_refusals();
    int first;
    bit [31:0] value;
    bit [31:0] rdata;
    int wresp;
    int rresp;
    bit [15:0] holes[8] = '{16'h0020, 16'h0800, 16'h0FFC, 16'h2000, 16'h3FFC, 16'h6000, 16'h8000, 16'hFFFC};
    power_up(8'b0000_0100);
    start_lanes(8'b1111_1111, 0);
    quiet(8'b0000_0100);

    // Map, response codes and read-only registers
    foreach (holes[n]) begin
      hist.refused(0, holes[n], 0, DECERR, "unmapped read");
      hist.refused(1, holes[n], 1, DECERR, "unmapped write");
    end
    hist.refused(0, 16'h0006, 0, DECERR, "unaligned read");
    hist.refused(1, 16'h000D, 1, DECERR, "unaligned write");
    hist.refused(1, 16'h0021, 1, DECERR, "unaligned unmapped write with a partial strobe", 4'h1);
    hist.refused(1, ID, 1, SLVERR, "write to ID");
    hist.refused(1, HIST_STATUS, 1, SLVERR, "write to HIST_STATUS");
    hist.refused(1, HIST_COUNT, 1, SLVERR, "write to HIST_COUNT");
    hist.refused(1, HIST_HIGH, 1, SLVERR, "write to HIST_HIGH");
    hist.refused(1, HIST_SLOTS, 1, SLVERR, "write to HIST_SLOTS");
    hist.refused(1, WINDOW + 16'h40, 1, SLVERR, "write to the window");
    hist.refused(1, 16'h4000 + 16'h400 * 2 + 4 * 16'h17, 1, SLVERR, "write to an unlisted lane register");
    hist.refused(0, 16'h4000 + 16'h400 * 6 + 4 * 16'h04, 0, SLVERR, "read of an unlisted lane register");
    hist.read(HIST_CTRL, value);
    expect_equal(value, 0, "HIST_CTRL reads 0");
    hist.write(HIST_WORDS, 32'h1234_5678);
    hist.refused(1, HIST_WORDS, 32'hFFFF_FFFF, SLVERR, "write with strobes 0111", 4'h7);
    hist.refused(1, HIST_WORDS, 32'hFFFF_FFFF, SLVERR, "write with strobes 0000", 4'h0);
    hist.refused(1, HIST_WORDS, 32'hFFFF_FFFF, SLVERR, "write with strobes 1000", 4'h8);
    hist.read(HIST_WORDS, value);
    expect_equal(value, 32'h1234_5678, "HIST_WORDS after refused partial writes");
    hist.refused(1, HIST_CTRL, 3, SLVERR, "HIST_CTRL with START and STOP");
    hist.refused(1, HIST_CTRL, 6, SLVERR, "HIST_CTRL with STOP and CLEAR");
    hist.write(HIST_CTRL, 0);
    hist.read(HIST_STATUS, value);
    expect_equal(value, 0, "HIST_STATUS after a write of 0");

    // Write and read of one register in one cycle: the read sees the write
    axi.transfer(1, HIST_WORDS, 32'h0BAD_F00D, 4'hF, 0, 1, HIST_WORDS, wresp, rdata, rresp);
    expect_equal(wresp, OKAY, "write beside a read");
    expect_equal(rresp, OKAY, "read beside a write");
    expect_equal(rdata, 32'h0BAD_F00D, "read of a register written in the same cycle");

    // Address and data in either order
    axi.transfer(1, HIST_WORDS, 32'h0000_0077, 4'hF, 3, 0, 0, wresp, rdata, rresp);
    expect_equal(wresp, OKAY, "write with data three cycles after the address");
    axi.transfer(1, HIST_LANE, 32'h0000_0002, 4'hF, -3, 0, 0, wresp, rdata, rresp);
    expect_equal(wresp, OKAY, "write with data three cycles before the address");
    hist.read(HIST_WORDS, value);
    expect_equal(value, 32'h77, "HIST_WORDS after a split write");
    hist.read(HIST_LANE, value);
    expect_equal(value, 2, "HIST_LANE after a split write");

    // Requests that meet a run or a clear
    hist.clear("start");
    hist.start(2, 2000, first);
    hist.refused(0, WINDOW + 16'h80, 0, SLVERR, "window read while RUNNING");
    hist.refused(1, HIST_CTRL, 1, SLVERR, "START while RUNNING");
    hist.refused(1, HIST_CTRL, 4, SLVERR, "CLEAR while RUNNING");
    hist.write(HIST_CTRL, 2);
    hist.read(HIST_STATUS, value);
    expect_equal(value[2:0], 3'b100, "STOP: RUNNING falls at once and DONE rises");
    hist.read(HIST_COUNT, value);
    hist.check(2, first, value, "run ended by STOP");
    hist.write(HIST_CTRL, 4);
    hist.read(HIST_STATUS, value);
    expect_equal(value[HS_CLEARING], 1, "CLEARING after CLEAR");
    hist.refused(0, WINDOW, 0, SLVERR, "window read while CLEARING");
    hist.refused(1, HIST_CTRL, 1, SLVERR, "START while CLEARING");
    hist.refused(1, HIST_CTRL, 4, SLVERR, "CLEAR while CLEARING");
    hist.write(HIST_CTRL, 2);
    hist.read(HIST_STATUS, value);
    expect_equal(value[HS_CLEARING], 1, "STOP does not end a clear");
    expect_equal(value[HS_DONE], 1, "DONE stays after a STOP while clearing");
    hist.wait_idle("clear");
    hist.model.clear();
    hist.check(2, agents[2].model.stream.size(), 0, "after CLEAR");
    agents[2].snapshot(0, TOTALS, "lane 2");
    lane_figures(2);
    capture_mode_reset();
  endtask

  // rx_rst_n in capture mode: every clock root takes scan_clk and the reset
  // synchronizers are held inactive, so each lane keeps its controls and
  // its applied rate. The run ends here, since the receive sides have
  // taken scan_clk edges in place of their word clocks.
  task automatic capture_mode_reset();
    bit [31:0] value;
    bit [31:0] ctrl[8];
    foreach (agents[k]) agents[k].read(CTRL, ctrl[k]);
    foreach (lanes[k]) lanes[k].stop_watch();
    @(negedge axi_clk);
    scan_follow = 1;
    @(negedge axi_clk);
    test_mode = 1;
    #20;
    rx_rst_n = '0;
    #60;
    foreach (agents[k]) begin
      agents[k].read(STATUS, value);
      expect_equal(value[ST_RATE_APPLIED], 1, $sformatf("lane %0d RATE_APPLIED under rx_rst_n in capture mode", k));
      expect_equal(value[ST_RATE_BUSY], 0, $sformatf("lane %0d RATE_BUSY under rx_rst_n in capture mode", k));
      expect_equal(value[ST_RX_RESET], 0, $sformatf("lane %0d RX_RESET under rx_rst_n in capture mode", k));
      agents[k].read(CTRL, value);
      expect_equal(value, ctrl[k], $sformatf("lane %0d CTRL under rx_rst_n in capture mode", k));
    end
    rx_rst_n = '1;
    foreach (agents[k]) begin
      agents[k].read(STATUS, value);
      expect_equal(value[ST_RATE_BUSY], 0, $sformatf("lane %0d RATE_BUSY after rx_rst_n in capture mode", k));
    end
    @(negedge axi_clk);
    test_mode = 0;
    @(negedge axi_clk);
    scan_follow = 0;
    scan_clk = 0;
  endtask

  // core_rst_n alone, then behind accepted window reads; lane 2 at rate 1
  // is binned after every one of them
  task automatic test_core_reset();
    int first;
    bit [31:0] value;
    int resp;
    power_up(8'b0000_0100);
    start_lanes(8'b0000_0100, 5, 8'b0010_0100, 0, 8'b0000_0100);
    hist.clear("start");
    hist.start(2, 200, first);
    hist.finish(2, 200, first, "before core_rst_n");
    agents[2].snapshot(0, T_COUNT, "lane 2 before core_rst_n");
    hist.start(2, 100000, first);
    #30;

    // Core domain in reset: its registers refuse, the others answer
    wake();
    core_rst_n = 0;
    #3;
    hist.read(HIST_STATUS, value);
    expect_equal(value, 32'h8, "HIST_STATUS while core_rst_n is asserted");
    hist.refused(0, HIST_COUNT, 0, SLVERR, "HIST_COUNT while the core is in reset");
    hist.refused(0, HIST_HIGH, 0, SLVERR, "HIST_HIGH while the core is in reset");
    hist.refused(1, HIST_CTRL, 1, SLVERR, "HIST_CTRL while the core is in reset");
    hist.refused(0, WINDOW, 0, SLVERR, "window read while the core is in reset");
    hist.write(HIST_WORDS, 300);
    hist.read(HIST_LANE, value);
    expect_equal(value, 2, "HIST_LANE while the core is in reset");
    #(24 - ($realtime % 1.0));
    core_rst_n = 1;
    hist.model.reset();
    quiet(8'b0000_0100);

    // First cycle after the reset, then the engine has stopped with its
    // contents kept
    axi.read(HIST_STATUS, value, resp);
    expect_equal(resp, OKAY, "HIST_STATUS in the first cycle after core_rst_n");
    expect_true(value == 8 || value == 0, $sformatf("HIST_STATUS 0x%0h in the first cycle after core_rst_n", value));
    hist.wait_idle("after core_rst_n");
    hist.read(HIST_COUNT, value);
    expect_equal(value, 0, "HIST_COUNT after core_rst_n");
    hist.check(2, first, 0, "contents kept through core_rst_n, with the cut run", 1);
    agents[2].snapshot(0, T_COUNT, "lane 2 through core_rst_n");

    // Window read accepted, then core_rst_n before the answer is due six
    // edges after the address: every step ends with SLVERR and data 0, even
    // where the core side had answered
    wake();
    for (int step = 0; step < 16; step++) begin
      bit [31:0] bin = (1 << 8) | (1 << 6) | lanes[2].src.mean[1];
      real reset_time;
      real address_time;
      rvalid_time = 0;
      ar_edge = -1;
      fork
        axi.read(WINDOW + 4 * bin, value, resp);
        begin
          wait (ar_edge >= 0);
          @(posedge axi_clk);
          address_time = $realtime;
          #(3.1 + step * 0.5);
          reset_time = $realtime;
          core_rst_n = 0;
          #24;
          core_rst_n = 1;
        end
      join
      expect_true(reset_time < address_time + 6 * 2 * core_period,
                  $sformatf("core_rst_n of step %0d comes before the answer is due", step));
      expect_equal(resp, SLVERR, $sformatf("window read with core_rst_n %.2f ns after its address, %.2f ns before RVALID",
                                           3.1 + step * 0.5, rvalid_time - reset_time));
      expect_equal(value, 0, $sformatf("window read data with core_rst_n %.2f ns after its address", 3.1 + step * 0.5));
      hist.wait_idle("after core_rst_n behind a read");
    end
    quiet(8'b0000_0100);
    hist.start(2, 150, first);
    hist.finish(2, 150, first, "after core_rst_n");
    agents[2].snapshot(0, TOTALS, "lane 2 after core_rst_n");
    lane_figures(2);
  endtask

  // The port after axi_rst_n. Counting the first axi_clk edge after the
  // release as edge 1, AWREADY, WREADY and ARREADY rise at edge 3 and the
  // first transfer is taken at edge 4. An access presented before edge lead
  // is taken at the later of edges 4 and lead, and answered after the
  // latency of its kind: an ID read, a LANE_ID read, a HIST_WORDS write or
  // a lane CTRL write, the writes read back afterwards.
  task automatic release_access(input int kind, input int lead, input real offset, input real length_ns = 24);
    string     names[4] = '{"ID read", "LANE_ID read", "HIST_WORDS write", "CTRL write"};
    int        lane = (lead + kind) % 8;
    bit        write = kind >= 2;
    bit [15:0] addr;
    bit [31:0] data = 0;
    bit [31:0] wanted;
    bit [31:0] value;
    int        latency;
    int        taken = 0;
    int        answered = 0;
    int        resp = NONE;
    bit        ready_seen = 0;
    string     what;
    case (kind)
      0: begin
        addr = ID;
        wanted = 32'h52530100;
        latency = 2;
      end
      1: begin
        addr = 16'h4000 + 16'h400 * lane + 4 * LANE_ID;
        wanted = 32'h4C4E0100;
        latency = 5;
      end
      2: begin
        addr = HIST_WORDS;
        data = 32'hA500_0000 + 16 * lead + int'(offset * 10);
        wanted = 0;
        latency = 2;
      end
      default: begin
        addr = 16'h4000 + 16'h400 * lane + 4 * CTRL;
        data = {18'd0, 6'(agents[lane].model.trig_level), 5'd0, agents[lane].model.trig_en,
                lanes[lane].src.long_pattern, lanes[lane].phy_rate};
        wanted = 0;
        latency = 5;
      end
    endcase
    what = $sformatf("%s presented before edge %0d after axi_rst_n (release %.1f ns after an edge)", names[kind], lead, offset);

    wake();
    axi_held = 1;
    axi_reset_time = $realtime;
    axi_rst_n = 0;
    #(length_ns);
    @(posedge axi_clk);
    #(offset);
    axi_rst_n = 1;
    axi_held = 0;
    if (lead == 1) present_access(write, addr, data);

    for (int e = 1; answered == 0 && e <= 16; e++) begin
      bit ready_now;
      @(posedge axi_clk);
      if (taken == 0 && (bus.awvalid || bus.arvalid) && ready_seen) taken = e;
      #0.05;
      ready_now = write ? (bus.awready === 1 && bus.wready === 1) : bus.arready === 1;
      if (e < 3)
        expect_equal({bus.awready, bus.wready, bus.arready}, 3'b000, $sformatf("%s: ready outputs after edge %0d", what, e));
      else if (taken == 0)
        expect_equal({bus.awready, bus.wready, bus.arready}, 3'b111, $sformatf("%s: ready outputs after edge %0d", what, e));
      ready_seen = ready_now;
      if (taken > 0 && (write ? bus.bvalid : bus.rvalid) === 1) begin
        answered = e;
        resp = write ? bus.bresp : bus.rresp;
        value = write ? 0 : bus.rdata;
      end
      #0.05;
      if (taken == e) axi.idle();
      if (e + 1 == lead) present_access(write, addr, data);
    end
    axi.idle();
    expect_equal(taken, lead > 4 ? lead : 4, {what, ": edge that takes the access"});
    expect_equal(answered, taken + latency, {what, ": edge that raises the response"});
    expect_equal(resp, OKAY, {what, ": response"});
    if (!write) expect_equal(value, wanted, {what, ": read data"});

    // The writes are read back; CTRL keeps the lane's controls
    if (kind == 2) begin
      hist.read(HIST_WORDS, value);
      expect_equal(value, data, {what, ": HIST_WORDS read back"});
    end
    if (kind == 3) begin
      agents[lane].read(CTRL, value);
      expect_equal(value, data, {what, ": CTRL read back"});
    end
  endtask

  task automatic present_access(input bit write, input bit [15:0] addr, input bit [31:0] data);
    if (write) begin
      bus.awaddr = addr;
      bus.awvalid = 1;
      bus.wdata = data;
      bus.wstrb = 4'hF;
      bus.wvalid = 1;
    end else begin
      bus.araddr = addr;
      bus.arvalid = 1;
    end
  endtask

  // axi_rst_n alone at each rate, then in each cycle of a switch
  task automatic test_axi_reset();
    int first;
    bit [31:0] value;
    power_up(8'b0100_0000);
    start_lanes(8'b1010_1010, 6, 8'hFF, 4);
    hist.clear("start");
    hist.start(6, 500, first);
    #60;
    axi_reset(24);
    foreach (agents[k]) begin
      agents[k].read(CTRL, value);
      expect_equal(value, 0, $sformatf("lane %0d CTRL after axi_rst_n", k));
      agents[k].read(STATUS, value);
      expect_equal(value[ST_RATE_APPLIED], k % 2, $sformatf("lane %0d RATE_APPLIED after axi_rst_n", k));
      expect_equal(value[ST_LOCKED], 1, $sformatf("lane %0d LOCKED after axi_rst_n", k));
    end
    hist.finish(6, 500, first, "run on lane 6 through axi_rst_n");
    foreach (agents[k]) agents[k].snapshot(0, T_COUNT, $sformatf("lane %0d through axi_rst_n", k));

    // axi_rst_n swept over a switch of lane 4; the load may have been
    // taken or cancelled, so the applied rate is read back
    wake();
    for (int step = 0; step < 6; step++) begin
      bit [31:0] status;
      bit old_rate = lanes[4].phy_rate;
      lanes[4].error_percent = 0;
      agents[4].set_ctrl(!old_rate, 0, 1, 0);
      #(step * 2.9);
      axi_reset(24);
      agents[4].wait_status(ST_RATE_BUSY, 0, 300, "RATE_BUSY after axi_rst_n in a switch");
      agents[4].read(STATUS, status);
      if (status[ST_RATE_APPLIED] != lanes[4].phy_rate) begin
        lanes[4].phy_rate = status[ST_RATE_APPLIED];
        agents[4].model.restart();
      end
      agents[4].write(CTRL, {29'd0, 1'b1, 1'b0, lanes[4].phy_rate});
      agents[4].relock($sformatf("axi_rst_n %.1f ns into a switch", step * 2.9), lanes[4].phy_rate);
      lanes[4].error_percent = 10;
      wait_words(4, 30);
      agents[4].snapshot(0, T_COUNT, $sformatf("lane 4 after axi_rst_n %.1f ns into a switch", step * 2.9));
    end

    // An access presented in each of the first five cycles after axi_rst_n
    for (int lead = 1; lead <= 5; lead++)
      for (int kind = 0; kind < 4; kind++) release_access(kind, lead, (lead + kind) % 2 ? 1.6 : 0.4);
    quiet(8'hFF);
    agents[6].snapshot(0, TOTALS, "lane 6");
    lane_figures(6);
  endtask

  // rx_rst_n of each lane alone, at its minimum length and behind a SNAPSHOT
  // still in flight; the others keep counting. The lane then loads PRBS31Q
  // and a trigger level of 4 to 7.
  task automatic test_rx_reset();
    int first;
    bit [31:0] value;
    bit [31:0] rdata;
    int resp;
    power_up();
    start_lanes(8'b0100_0001, 6);
    hist.clear("start");
    for (int k = 0; k < 8; k++) begin
      int release_edge;

      // Only the lane under test runs
      stopped_f = ~(8'd1 << k);
      stopped_h = ~(8'd1 << k);

      // The lane locks to an all-zero stream first, so that a reference
      // that has not been seeded would agree with the words after the reset
      lanes[k].stop_watch();
      lanes[k].error_percent = 0;
      lanes[k].src.stream = new(0, 31'h0);
      lanes[k].src.spread = 2;
      wait_words(k, 30);
      hist.write(HIST_LANE, k);
      hist.write(HIST_WORDS, 40);
      agents[k].write(CMD, 1);
      agents[k].model.reset();
      lanes[k].phy_rate = 0;
      fork
        begin
          rx_rst_n[k] = 0;
          lanes[k].in_reset = 1;
          #40;
          rx_rst_n[k] = 1;
          release_edge = lanes[k].edge_count;
          lanes[k].in_reset = 0;
        end
        begin
          #8;
          first = lanes[k].model.stream.size();
          hist.write(HIST_CTRL, 1);
          agents[k].read(CTRL, value);
          expect_equal(value, 0, $sformatf("lane %0d CTRL during rx_rst_n", k));
          agents[k].read(STATUS, value);
          expect_equal(value[ST_RX_RESET], 1, $sformatf("lane %0d RX_RESET during rx_rst_n", k));
        end
      join

      // Even lanes take a CTRL write in the first cycle after the release
      if (k % 2 == 0) begin
        agents[k].port.access(1, CTRL, 32'h4, 4'hF, rdata, resp);
        agents[k].read(CTRL, value);
        expect_equal(value, resp == OKAY ? 4 : 0, $sformatf("lane %0d CTRL after a write in the first cycle after rx_rst_n", k));
      end
      agents[k].wait_status(ST_RX_RESET, 0, 300, "RX_RESET falls");
      agents[k].read(STATUS, value);
      expect_equal(value[ST_CMD_BUSY], 0, $sformatf("lane %0d CMD_BUSY after rx_rst_n cut a SNAPSHOT", k));
      if (k % 2 == 1) begin
        agents[k].read(CTRL, value);
        expect_equal(value, 0, $sformatf("lane %0d CTRL after rx_rst_n", k));
      end
      agents[k].read(8'h08, value);
      expect_equal(value, 0, $sformatf("lane %0d WORDS after rx_rst_n", k));
      agents[(k + 1) % 8].read(STATUS, value);
      expect_equal(value[ST_LOCKED], 1, $sformatf("lane %0d locked after the rx_rst_n of lane %0d", (k + 1) % 8, k));
      first_lock(k, first, release_edge);
      lanes[k].src.spread = 4;
      agents[k].set_ctrl(0, 1, 1, 4 + k % 4);
      agents[k].relock($sformatf("lane %0d PRBS31Q after rx_rst_n", k), 0);
      lanes[k].error_percent = 6;
    end
    quiet(8'hFF);
    foreach (agents[k]) agents[k].snapshot(0, T_COUNT, $sformatf("lane %0d after", k));
    agents[3].snapshot(0, TOTALS, "lane 3");
    lane_figures(0);
  endtask

  // A run of 40 words started during rx_rst_n bins the lane's first locked
  // words. Counting the first word clock edge after the release as the
  // first, the first of them is the word presented just after the ninth.
  task automatic first_lock(input int k, input int first, input int release_edge);
    longint unsigned prior[SLOTS][BINS] = hist.model.copy;
    lane_model m = lanes[k].model;
    int index[$];
    int start = -1;
    hist.finish(k, 40, first, $sformatf("lane %0d first words after rx_rst_n", k));
    for (int s = (first > 24 ? first - 24 : 0); s < m.stream.size(); s++)
      if (m.counted(s)) index.push_back(s);
    for (int p = 0; p + 40 <= index.size() && start < 0; p++) begin
      int hits[int];
      bit same = 1;
      for (int n = p; n < p + 40; n++)
        for (int i = 0; i < SLOTS; i++) hits[1024 * i + m.stream[index[n]].entries[10*i +: 10]]++;
      for (int i = 0; i < SLOTS && same; i++)
        for (int b = 0; b < BINS; b++) begin
          int added = hist.model.copy[i][b] - prior[i][b];
          int wanted = hits.exists(1024 * i + b) ? hits[1024 * i + b] : 0;
          if (added != wanted) begin
            same = 0;
            break;
          end
        end
      if (same) start = index[p];
    end
    if (start < 0) return;
    expect_equal(m.stream[start].word - release_edge, 8,
                 $sformatf("lane %0d word clocks from the release of rx_rst_n to the word of the first lock", k));
  endtask

  // Rate flips under traffic on two lanes, counts checked after each relock;
  // lane 2 is then binned at rate 1 through five losses of lock
  task automatic test_rate();
    int first;
    power_up(8'b0000_0100);
    start_lanes(8'b0000_0000, 6, 8'hFF, 4, 8'b0100_0110);
    wake(8'b0100_0100);
    hist.clear("start");
    for (int flip = 0; flip < 3; flip++) begin
      for (int k = 2; k < 8; k += 4) begin
        lanes[k].error_percent = 0;
        agents[k].set_ctrl(!lanes[k].phy_rate, 1, 1, 4 + k % 4);
        if (flip % 3 == 1) agents[k].set_ctrl(!lanes[k].phy_rate, 1, 1, 4 + k % 4);
      end
      for (int k = 2; k < 8; k += 4) begin
        agents[k].relock($sformatf("lane %0d switch %0d", k, flip), lanes[k].phy_rate);
        lanes[k].error_percent = 10;
      end
      wait_words(2, 40);
      for (int k = 2; k < 8; k += 4)
        agents[k].snapshot(0, T_COUNT, $sformatf("lane %0d after switch %0d", k, flip));
    end
    quiet(8'b0000_0110);
    hist.start(2, 300, first);
    lanes[2].error_percent = 0;
    for (int loss = 0; loss < 5; loss++) lose_lock(2, 9);
    lanes[2].error_percent = 10;
    hist.finish(2, 300, first, "lane 2 at rate 1 after switches, with five losses of lock");
    agents[1].snapshot(0, TOTALS, "lane 1");
    lane_figures(2);
  endtask

  // Run length limits and the sticky SAT flags. Lane 0 sends an all-zero
  // stream, a PRBS of zero state, so every sample of its words falls in one
  // bin, and the long run takes that bin of every slot copy past 2^15 and
  // the window sum past 2^18. Lane 4 meanwhile counts PRBS31Q words until
  // every class passes 2^12 samples, and then stops with lane 7.
  task automatic test_run_limits();
    int first;
    bit [31:0] value;
    power_up(8'b0000_0001);
    lanes[0].src.stream = new(0, 31'h0);
    start_lanes(8'b0000_0000, 4, 8'b0011_0100, 4, 8'b1001_0001);
    lanes[0].error_percent = 0;
    hist.clear("start");
    hist.start(0, 0, first);
    hist.read(HIST_STATUS, value);
    expect_equal(value[7:0], 3'b100, "a run of length 0 ends at once");
    hist.read(HIST_COUNT, value);
    expect_equal(value, 0, "HIST_COUNT of a run of length 0");
    hist.start(0, 32'hFFFF_FFFF, first);
    lanes[7].src.spread = 0;
    wait_words(0, 9500);
    quiet(8'b0000_0001);
    wait_words(0, 23500);
    hist.read(HIST_STATUS, value);
    expect_equal(value[2:0], 3'b001, "RUNNING on a run of 2^32 - 1 words");
    expect_equal(value[15:8], 0, "SAT flags during a long run");
    hist.write(HIST_CTRL, 2);
    hist.read(HIST_COUNT, value);
    expect_true(value > 32800 && value < 33100, $sformatf("HIST_COUNT %0d after 33,000 words", value));
    hist.check(0, first, value, "run of 2^32 - 1 words, stopped");
    quiet(8'b1001_0001);
    hist.write(HIST_CTRL, 2);
    hist.read(HIST_STATUS, value);
    expect_equal(value[15:0], 3'b100, "STOP with no run changes nothing");
    hist.start(7, 500, first);
    hist.finish(7, 500, first, "run on the old contents");
    hist.clear("after the runs");
    hist.check(7, agents[7].model.stream.size(), 0, "after CLEAR");
    hist.read(HIST_STATUS, value);
    expect_equal(value[15:8], 0, "SAT flags after CLEAR");
    agents[0].snapshot(0, T_COUNT, "lane 0 on an all-zero stream");
    agents[4].snapshot(0, TOTALS, "lane 4 past 2^12 samples per class");
    agents[7].snapshot(0, TOTALS, "lane 7");
    lane_figures(7);
  endtask

  // Coarse wait on a lane's words, without a wake-up in every 50 ps step
  task automatic wait_words(input int k, input int count);
    int target = lanes[k].edge_count + count;
    while (lanes[k].edge_count < target) #1;
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    real limit_ns;
    limit_ns = 60000;
    core_rst_n = 0;
    axi_rst_n = 0;
    rx_rst_n = 0;
    axi = new(bus);
    axi.idle();
    hist = new(axi);
    for (int k = 0; k < 8; k++) begin
      axi_lane_port port;
      lanes[k] = new(k);
      port = new(axi, k);
      agents[k] = new(port, lanes[k]);
    end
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
      "workload":     test_workload();
      "hazards":      test_hazards();
      "select":       test_select();
      "refusals":     test_refusals();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "rx_reset":     test_rx_reset();
      "rate":         test_rate();
      "run_limits":   test_run_limits();
      "random_start": test_workload();
      default:        fail({"unknown test ", test});
    endcase
    verdict();
    $finish;
  end

endmodule
