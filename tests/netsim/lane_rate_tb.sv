// ==========================================================================
// lane_rate_tb.sv : rate switches, mux pulses and trigger latency
// ==========================================================================

`timescale 1ns/1fs

module lane_rate_tb;
  import pam4_pkg::*;
  import phy_source_pkg::*;
  import lane_model_pkg::*;
  import redshank_tb_pkg::*;

  // The PHY model stretches lane 4's rxclk_f period by 10 ppm, so the
  // source's own high phase (451.7545 ps) is not under the limit below.
  localparam int  LANE        = 4;
  localparam real MIN_PHASE   = 0.45175;
  localparam int  SWITCHES    = 20;
  localparam int  TRIES       = 40;
  localparam int  LATENCY_MAX = 5;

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
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  bit run = 0;

  phy_lane #(LANE) u_phy (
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
      bus.edges = axi_edges;
      #(origin + (core_edges - 0.5) * core_period - $realtime);
      core_clk = 0;
      #(origin + core_edges * core_period - $realtime);
    end
  end

  // ------------------------------------------------------------------------
  // Pulses at the rate mux output
  // ------------------------------------------------------------------------

  wire word_clock;
`ifdef NETLIST
  assign word_clock = dut.\u_clock.u_switch.u_merge .Y;
`else
  assign word_clock = dut.u_clock.u_switch.u_merge.Y;
`endif

  bit     pulse_watch = 0;
  real    last_change = -1;
  real    shortest_high = 1.0e9;
  real    shortest_low = 1.0e9;
  longint pulses = 0;
  int     short_pulses = 0;

  // Every phase between two changes is timed, the stopped gaps of a
  // switch included.
  always @(word_clock) begin
    automatic real now = $realtime;
    if (pulse_watch) begin
      if (word_clock !== 0 && word_clock !== 1)
        fail($sformatf("word clock at the rate mux is %b", word_clock));
      else if (last_change >= 0) begin
        automatic real width = now - last_change;
        if (word_clock === 0) begin
          pulses++;
          if (width < shortest_high) shortest_high = width;
        end else if (width < shortest_low) shortest_low = width;
        if (width < MIN_PHASE - 1.0e-6) begin
          short_pulses++;
          fail($sformatf("%s phase of %.3f ps at the rate mux output, limit %.2f ps",
                         word_clock === 0 ? "high" : "low", width * 1000, MIN_PHASE * 1000));
        end
      end
    end
    last_change = now;
  end

  // ------------------------------------------------------------------------
  // Register bus and sample bus monitors
  // ------------------------------------------------------------------------

  bit csr_watch = 0;
  bit fifo_watch = 0;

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
    pulse_watch = 1;
    repeat (4) @(posedge axi_clk);
    csr_watch = 1;
    agent.wait_status(ST_RX_RESET, 0, 200, "power-up: RX_RESET falls");
  endtask

  // axi_rst_n at its minimum length, then the applied rate read back. The
  // load may have reached the receive side or not, so the PHY follows the
  // rate that the lane reports.
  task automatic axi_reset_in_switch(output bit changed);
    bit [31:0] status;
    csr_watch = 0;
    axi_rst_n = 0;
    #24;
    axi_rst_n = 1;
    repeat (4) @(posedge axi_clk);
    csr_watch = 1;
    agent.wait_status(ST_RATE_BUSY, 0, 300, "RATE_BUSY after axi_rst_n in a switch");
    agent.read(STATUS, status);
    changed = 0;
    if (status[ST_RATE_APPLIED] != lane.phy_rate) begin
      lane.phy_rate = status[ST_RATE_APPLIED];
      model.rate = lane.phy_rate;
      model.restart();
      lane.fifo_restart(1);
      changed = 1;
    end
    agent.write(CTRL, {29'd0, 1'b1, 1'b0, lane.phy_rate});
  endtask

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  int switches = 0;
  int relocks = 0;

  // Twenty applied switches under traffic. Every try asserts axi_rst_n one
  // axi_clk cycle later into the switch than the try before; every third
  // try also writes CTRL again with the same value, and the next reverses
  // it, before the reset.
  task automatic test_rate();
    bit rate = 0;
    power_up();
    agent.set_ctrl(0, 0, 1, 0);
    agent.relock("start", 0);
    agent.traffic(40);
    agent.snapshot(0, TOTALS, "start");
    for (int attempt = 0; attempt < TRIES && switches < SWITCHES; attempt++) begin
      string what = $sformatf("try %0d", attempt);
      bit old_rate = lane.phy_rate;
      bit moved;
      longint written;
      agent.set_ctrl(!old_rate, 0, 1, 0);
      written = axi_edges;
      case (attempt % 3)
        1: agent.set_ctrl(!old_rate, 0, 1, 0);
        2: agent.set_ctrl(old_rate, 0, 1, 0);
        default: ;
      endcase
      while (axi_edges < written + attempt % 20) @(posedge axi_clk);
      #0.2;
      axi_reset_in_switch(moved);
      if (lane.phy_rate != old_rate) switches++;
      agent.relock(what, lane.phy_rate);
      relocks++;
      for (int eye = 0; eye < 3; eye++) begin
        lane.src.cross_eye(eye, 2);
        agent.words(3);
      end
      agent.traffic(30);
      agent.snapshot(0, TOTALS, $sformatf("%s, rate %0d after %0d switches", what, lane.phy_rate, switches));
    end
    expect_true(switches >= SWITCHES, $sformatf("%0d applied rate switches, %0d wanted", switches, SWITCHES));
    agent.traffic(60);
    agent.snapshot(0, TOTALS, "after the switches");
  endtask

  // Trigger on every error at both rates
  task automatic test_latency();
    power_up();
    agent.set_ctrl(0, 0, 1, 0);
    agent.relock("rate 0", 0);
    agent.traffic(200, 30);
    agent.snapshot(0, TOTALS, "triggers at rate 0");
    agent.set_ctrl(1, 0, 1, 0);
    agent.relock("rate 1", 1);
    relocks++;
    agent.traffic(200, 30);
    agent.snapshot(0, TOTALS, "triggers at rate 1");
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    automatic real limit_ns = 200000;
    csr_port port;
    core_rst_n = 0;
    axi_rst_n = 0;
    rx_rst_n = 0;
    lane = new(LANE);
    lanes[LANE] = lane;
    model = lane.model;
    port = new(bus);
    agent = new(port, lane);
    $timeformat(-12, 0, "", 0);
    if (!$value$plusargs("test=%s", test)) test = "rate";
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %.0f ns", test, limit_ns));
        verdict();
        $error("lane_rate_tb: watchdog");
        $finish;
      end
    join_none
    case (test)
      "rate":    test_rate();
      "latency": test_latency();
      default:   fail({"unknown test ", test});
    endcase

    expect_true(lane.triggers_seen > 0, "err_trigger seen");
    expect_true(lane.latency >= 1 && lane.latency <= LATENCY_MAX,
                $sformatf("trigger latency %0d word clocks, at most %0d", lane.latency, LATENCY_MAX));
    expect_true(pulses > 1000, "word clock pulses seen at the rate mux");
    $display("FIGURE rate_switches %0d", switches);
    $display("FIGURE relocks_checked %0d", relocks);
    $display("FIGURE mux_pulses %0d", pulses);
    $display("FIGURE mux_shortest_high_ps %.3f", shortest_high * 1000);
    $display("FIGURE mux_shortest_low_ps %.3f", shortest_low * 1000);
    $display("FIGURE short_pulses %0d", short_pulses);
    $display("FIGURE trigger_latency_words %0d", lane.latency);
    $display("FIGURE triggers_seen %0d", lane.triggers_seen);
    $display("FIGURE triggers_expected %0d", lane.triggers_expected);
    $display("FIGURE simulated_ns %.0f", $realtime);
    verdict();
    if (errors != 0) $error("lane_rate_tb: %0d mismatches", errors);
    $finish;
  end

endmodule
