// ==========================================================================
// top_rate_tb.sv : rate switches in all eight lanes of the top
// ==========================================================================

`timescale 1ns/1fs

module top_rate_tb;
  import pam4_pkg::*;
  import phy_source_pkg::*;
  import lane_model_pkg::*;
  import redshank_tb_pkg::*;

  // A low phase longer than this is a stopped gap of a switch. Both
  // sources run far shorter phases.
  localparam real GAP_NS = 1.2;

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
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  bit run = 0;

  for (genvar k = 0; k < 8; k++) begin : g_phy
    phy_lane #(k) u_phy (
      .run         (run),
      .rxclk_f     (rxclk_f[k]),
      .rxclk_h     (rxclk_h[k]),
      .phy_symbols (phy_symbols[96*k +: 96]),
      .phy_samples (phy_samples[48*k +: 48]),
      .err_trigger (err_trigger[k])
    );
  end

  // ------------------------------------------------------------------------
  // Core and register clocks
  // ------------------------------------------------------------------------

  real    core_period = 0.8889;
  longint core_edges = 0;
  longint axi_edges = 0;

  initial begin
    real origin;
    core_clk = 0;
    axi_clk = 0;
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
  // Lane registers over the one AXI port
  // ------------------------------------------------------------------------

  // Every lane runs its own process, so each access takes the port in
  // turn. A lane named by +bad_count_lane reads SYM_ERR one too high, to
  // show that the count check fails.
  class shared_lane_port extends register_port;
    axi_lane_port lane_port;
    semaphore     turn;
    int           skew_address;

    function new(axi_master axi, int lane, semaphore turn, int skew_address);
      lane_port = new(axi, lane);
      this.turn = turn;
      this.skew_address = skew_address;
    endfunction

    virtual task access(input bit write, input int addr, input bit [31:0] data, input bit [3:0] strobes,
                        output bit [31:0] rdata, output int resp);
      turn.get(1);
      lane_port.access(write, addr, data, strobes, rdata, resp);
      turn.put(1);
      if (!write && addr == skew_address) rdata++;
    endtask
  endclass

  axi_master     axi;
  semaphore      turn;
  lane_agent     agents[8];

  // ------------------------------------------------------------------------
  // Pulses at each lane's rate mux output
  // ------------------------------------------------------------------------

  wire [7:0] word_clock;

`ifdef NETLIST
  assign word_clock[0] = dut.u_lane_0.\u_clock.u_switch.u_merge .Y;
  assign word_clock[1] = dut.u_lane_1.\u_clock.u_switch.u_merge .Y;
  assign word_clock[2] = dut.u_lane_2.\u_clock.u_switch.u_merge .Y;
  assign word_clock[3] = dut.u_lane_3.\u_clock.u_switch.u_merge .Y;
  assign word_clock[4] = dut.u_lane_4.\u_clock.u_switch.u_merge .Y;
  assign word_clock[5] = dut.u_lane_5.\u_clock.u_switch.u_merge .Y;
  assign word_clock[6] = dut.u_lane_6.\u_clock.u_switch.u_merge .Y;
  assign word_clock[7] = dut.u_lane_7.\u_clock.u_switch.u_merge .Y;
`else
  assign word_clock[0] = dut.u_lane_0.u_clock.u_switch.u_merge.Y;
  assign word_clock[1] = dut.u_lane_1.u_clock.u_switch.u_merge.Y;
  assign word_clock[2] = dut.u_lane_2.u_clock.u_switch.u_merge.Y;
  assign word_clock[3] = dut.u_lane_3.u_clock.u_switch.u_merge.Y;
  assign word_clock[4] = dut.u_lane_4.u_clock.u_switch.u_merge.Y;
  assign word_clock[5] = dut.u_lane_5.u_clock.u_switch.u_merge.Y;
  assign word_clock[6] = dut.u_lane_6.u_clock.u_switch.u_merge.Y;
  assign word_clock[7] = dut.u_lane_7.u_clock.u_switch.u_merge.Y;
`endif

  bit     pulse_watch = 0;
  real    min_phase[8];
  real    last_change[8] = '{default: -1};
  real    shortest_high[8] = '{default: 1.0e9};
  real    shortest_low[8] = '{default: 1.0e9};
  longint pulses[8];
  int     short_pulses[8];

  // Spans for the overlap figures: each try from the answer to its first
  // CTRL write to RATE_BUSY read low, and the stopped gaps at the mux output
  typedef real spans_t[8][$];

  spans_t switch_start;
  spans_t switch_end;
  spans_t gap_start;
  spans_t gap_end;

  // The limit is half of the lane's own rxclk_f period as the PHY model
  // drives it. Lanes 0 to 3 run fast by 10 to 70 ppm, so their clean
  // phases are up to 32 fs under 451.75 ps. Edges land on a 1 fs grid,
  // hence the rounding allowance.
  for (genvar k = 0; k < 8; k++) begin : g_watch
    initial begin
      #0.001;
      min_phase[k] = g_phy[k].u_phy.period_f / 2 - 1.5e-6;
    end

    always @(word_clock[k]) begin
      automatic real now = $realtime;
      if (pulse_watch) begin
        if (word_clock[k] !== 0 && word_clock[k] !== 1)
          fail($sformatf("lane %0d word clock at the rate mux is %b", k, word_clock[k]));
        else if (last_change[k] >= 0) begin
          automatic real width = now - last_change[k];
          if (word_clock[k] === 0) begin
            pulses[k]++;
            if (width < shortest_high[k]) shortest_high[k] = width;
          end else begin
            if (width < shortest_low[k]) shortest_low[k] = width;
            if (width > GAP_NS) begin
              gap_start[k].push_back(last_change[k]);
              gap_end[k].push_back(now);
            end
          end
          if (width < min_phase[k]) begin
            short_pulses[k]++;
            fail($sformatf("lane %0d %s phase of %.3f ps at the rate mux output, limit %.3f ps",
                           k, word_clock[k] === 0 ? "high" : "low", width * 1000, min_phase[k] * 1000));
          end
        end
      end
      last_change[k] = now;
    end
  end

  // ------------------------------------------------------------------------
  // Reset and start
  // ------------------------------------------------------------------------

  task automatic power_up();
    core_rst_n = 0;
    axi_rst_n = 0;
    rx_rst_n = '0;
    axi.idle();
    foreach (lanes[k]) lanes[k].in_reset = 1;
    run = 1;
    #40;
    @(posedge axi_clk);
    #0.3;
    core_rst_n = 1;
    axi_rst_n = 1;
    rx_rst_n = '1;
    foreach (lanes[k]) lanes[k].in_reset = 0;
    pulse_watch = 1;
    repeat (4) @(posedge axi_clk);
  endtask

  // ------------------------------------------------------------------------
  // One lane's switches
  // ------------------------------------------------------------------------

  int switches_wanted = 20;
  bit [7:0] switch_lanes = 8'hFF;
  int switches[8];
  int snapshots[8];
  int switching_done = 0;
  real ctrl_time[$];
  int  ctrl_lane[$];

  task automatic write_rate(input int k, input bit rate);
    agents[k].set_ctrl(rate, 0, 1, k % 4);
    ctrl_time.push_back($realtime);
    ctrl_lane.push_back(k);
  endtask

  // A snapshot that matches no word boundary fails with the lane's number.
  // The mismatch count is shared by all lanes, so it is not split by lane.
  task automatic checked_snapshot(input int k, input int fields, input string what);
    agents[k].snapshot(0, fields, what);
    snapshots[k]++;
  endtask

  // Each try writes the other rate. Every third try writes it again after
  // 0 to 19 axi_clk cycles, and the try after that reverses it and writes
  // it once more, so a second load meets the switch at many points. Odd
  // lanes start at rate 1, so the lanes switch both ways at once.
  task automatic switch_lane(input int k);
    lane_agent     agent = agents[k];
    phy_lane_state lane = lanes[k];
    int            wanted = switch_lanes[k] ? switches_wanted : 0;
    agent.wait_status(ST_RX_RESET, 0, 400, "power-up: RX_RESET falls");
    write_rate(k, k % 2);
    agent.relock($sformatf("lane %0d start", k), k % 2);
    agent.traffic(40);
    checked_snapshot(k, TOTALS, $sformatf("lane %0d start", k));
    agent.words($urandom_range(200));

    for (int attempt = 0; attempt < wanted; attempt++) begin
      string  what = $sformatf("lane %0d switch %0d", k, attempt);
      bit     old_rate = lane.phy_rate;
      int     offset = $urandom_range(19);
      longint written;
      write_rate(k, !old_rate);
      switch_start[k].push_back($realtime);
      written = axi_edges;
      while (axi_edges < written + offset) @(posedge axi_clk);
      case (attempt % 3)
        1: write_rate(k, !old_rate);
        2: begin
          write_rate(k, old_rate);
          write_rate(k, !old_rate);
        end
        default: ;
      endcase
      agent.wait_status(ST_RATE_BUSY, 0, 600, {what, ": RATE_BUSY falls"});
      switch_end[k].push_back($realtime);
      agent.relock(what, !old_rate);
      if (lane.phy_rate != old_rate) switches[k]++;
      for (int eye = 0; eye < 3; eye++) begin
        lane.src.cross_eye(eye, 2);
        agent.words(3);
      end
      agent.traffic(20 + $urandom_range(40));
      checked_snapshot(k, T_COUNT, $sformatf("%s, rate %0d", what, lane.phy_rate));
    end

    // Lanes that do not switch carry traffic until the others are done
    if (!switch_lanes[k])
      while (switching_done < $countones(switch_lanes)) begin
        agent.traffic(100);
        checked_snapshot(k, T_COUNT, $sformatf("lane %0d traffic", k));
      end
    else switching_done++;
    agent.traffic(40);
    checked_snapshot(k, TOTALS, $sformatf("lane %0d after the switches", k));
  endtask

  // ------------------------------------------------------------------------
  // Overlap figures
  // ------------------------------------------------------------------------

  // A span overlaps when a span of another lane meets it. The most lanes
  // at once are counted at the start of each span.
  task automatic overlap(ref spans_t starts, ref spans_t ends, output int spans, output int overlapping,
                         output int most);
    spans = 0;
    overlapping = 0;
    most = 0;
    for (int k = 0; k < 8; k++)
      for (int g = 0; g < starts[k].size(); g++) begin
        int others = 0;
        int at_start = 1;
        spans++;
        for (int j = 0; j < 8; j++) begin
          bit met = 0;
          bit open = 0;
          if (j == k) continue;
          for (int h = 0; h < starts[j].size(); h++) begin
            if (starts[j][h] < ends[k][g] && ends[j][h] > starts[k][g]) met = 1;
            if (starts[j][h] <= starts[k][g] && ends[j][h] > starts[k][g]) open = 1;
          end
          others += met;
          at_start += open;
        end
        if (others > 0) overlapping++;
        if (at_start > most) most = at_start;
      end
  endtask

  // Closest two CTRL writes to different lanes, as answered on the port
  function automatic real closest_writes();
    real closest = 1.0e9;
    for (int n = 1; n < ctrl_time.size(); n++)
      for (int m = n - 1; m >= 0 && ctrl_time[n] - ctrl_time[m] < closest; m--)
        if (ctrl_lane[m] != ctrl_lane[n]) closest = ctrl_time[n] - ctrl_time[m];
    return closest;
  endfunction

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    automatic int bad_lane = -1;
    real limit_ns;
    int  spans;
    int  overlapping;
    int  most;
    core_rst_n = 0;
    axi_rst_n = 0;
    rx_rst_n = '0;
    axi = new(bus);
    axi.idle();
    turn = new(1);
    void'($value$plusargs("switches=%d", switches_wanted));
    void'($value$plusargs("switch_lanes=%h", switch_lanes));
    void'($value$plusargs("bad_count_lane=%d", bad_lane));
    for (int k = 0; k < 8; k++) begin
      shared_lane_port port;
      lanes[k] = new(k);
      port = new(axi, k, turn, k == bad_lane ? address_of(T_SYM_ERR) : -1);
      agents[k] = new(port, lanes[k]);
    end
    test = "rate";
    $timeformat(-12, 0, "", 0);
    limit_ns = 30000 + 4000 * switches_wanted;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: still running after %.0f ns", limit_ns));
        for (int k = 0; k < 8; k++)
          $display("  lane %0d: %0d switches, %0d snapshots", k, switches[k], snapshots[k]);
        verdict();
        $error("top_rate_tb: watchdog");
        $finish;
      end
    join_none

    // The lanes' own processes, apart from the watchdog
    power_up();
    fork
      begin
        for (int k = 0; k < 8; k++)
          fork
            automatic int lane = k;
            switch_lane(lane);
          join_none
        wait fork;
      end
    join

    for (int k = 0; k < 8; k++) begin
      expect_true(switches[k] == (switch_lanes[k] ? switches_wanted : 0),
                  $sformatf("lane %0d made %0d rate switches", k, switches[k]));
      expect_true(lanes[k].triggers_seen > 0, $sformatf("lane %0d err_trigger seen", k));
      expect_true(pulses[k] > 1000, $sformatf("lane %0d word clock pulses seen at the rate mux", k));
      $display("FIGURE lane %0d switches %0d snapshots %0d pulses %0d high %.3f low %.3f limit %.4f ps triggers %0d of %0d latency %0d",
               k, switches[k], snapshots[k], pulses[k], shortest_high[k] * 1000,
               shortest_low[k] * 1000, (min_phase[k] + 1.5e-6) * 1000, lanes[k].triggers_seen,
               lanes[k].triggers_expected, lanes[k].latency);
    end
    $display("FIGURE short_pulses %0d", short_pulses.sum());
    overlap(switch_start, switch_end, spans, overlapping, most);
    $display("FIGURE switch_tries %0d overlapping_another_lane %0d most_lanes_at_once %0d", spans, overlapping, most);
    overlap(gap_start, gap_end, spans, overlapping, most);
    $display("FIGURE stopped_gaps %0d overlapping_another_lane %0d most_lanes_at_once %0d", spans, overlapping, most);
    $display("FIGURE closest_ctrl_writes_ns %.3f", closest_writes());
    $display("FIGURE simulated_ns %.0f", $realtime);
    verdict();
    if (errors != 0) $error("top_rate_tb: %0d mismatches", errors);
    $finish;
  end

endmodule
