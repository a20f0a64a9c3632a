// ==========================================================================
// top_reset_tb.sv : top outputs known after reset from X
// ==========================================================================

`timescale 1ns/1ps

module top_reset_tb;

  localparam real CORE_NS    = 0.8889;
  localparam real RXCLK_F_NS = 0.9035;
  localparam real RXCLK_H_NS = 1.8070;
  localparam real RX_RESET_NS   = 40.0;
  localparam real CORE_RESET_NS = 24.0;
  localparam real AXI_RESET_NS  = 24.0;
  localparam real WATCH_NS      = 400.0;

  bit          core_clk;
  bit          axi_clk;
  bit   [7:0]  rxclk_f;
  bit   [7:0]  rxclk_h;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        rx_rst_n;
  logic [15:0] awaddr;
  logic        awvalid;
  wire         awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  wire         wready;
  wire  [1:0]  bresp;
  wire         bvalid;
  logic [15:0] araddr;
  logic        arvalid;
  wire         arready;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         rvalid;
  wire  [7:0]  err_trigger;
  wire  [7:0]  scan_out;

  redshank dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b1),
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
    .rx_rst_n_0    (rx_rst_n),
    .rx_rst_n_1    (rx_rst_n),
    .rx_rst_n_2    (rx_rst_n),
    .rx_rst_n_3    (rx_rst_n),
    .rx_rst_n_4    (rx_rst_n),
    .rx_rst_n_5    (rx_rst_n),
    .rx_rst_n_6    (rx_rst_n),
    .rx_rst_n_7    (rx_rst_n),
    .phy_symbols   (768'd0),
    .phy_samples   (384'd0),
    .err_trigger   (err_trigger),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------------
  // Rate mux cells of each lane by instance name
  // ------------------------------------------------------------------------

  wire [7:0] word_clock;
  wire [7:0] enable_f;
  wire [7:0] enable_h;

`ifdef NETLIST
  assign word_clock[0] = dut.u_lane_0.\u_clock.u_switch.u_merge .Y;
  assign enable_f[0]   = dut.u_lane_0.\u_clock.u_switch.u_gate_f .B;
  assign enable_h[0]   = dut.u_lane_0.\u_clock.u_switch.u_gate_h .B;
  assign word_clock[1] = dut.u_lane_1.\u_clock.u_switch.u_merge .Y;
  assign enable_f[1]   = dut.u_lane_1.\u_clock.u_switch.u_gate_f .B;
  assign enable_h[1]   = dut.u_lane_1.\u_clock.u_switch.u_gate_h .B;
  assign word_clock[2] = dut.u_lane_2.\u_clock.u_switch.u_merge .Y;
  assign enable_f[2]   = dut.u_lane_2.\u_clock.u_switch.u_gate_f .B;
  assign enable_h[2]   = dut.u_lane_2.\u_clock.u_switch.u_gate_h .B;
  assign word_clock[3] = dut.u_lane_3.\u_clock.u_switch.u_merge .Y;
  assign enable_f[3]   = dut.u_lane_3.\u_clock.u_switch.u_gate_f .B;
  assign enable_h[3]   = dut.u_lane_3.\u_clock.u_switch.u_gate_h .B;
  assign word_clock[4] = dut.u_lane_4.\u_clock.u_switch.u_merge .Y;
  assign enable_f[4]   = dut.u_lane_4.\u_clock.u_switch.u_gate_f .B;
  assign enable_h[4]   = dut.u_lane_4.\u_clock.u_switch.u_gate_h .B;
  assign word_clock[5] = dut.u_lane_5.\u_clock.u_switch.u_merge .Y;
  assign enable_f[5]   = dut.u_lane_5.\u_clock.u_switch.u_gate_f .B;
  assign enable_h[5]   = dut.u_lane_5.\u_clock.u_switch.u_gate_h .B;
  assign word_clock[6] = dut.u_lane_6.\u_clock.u_switch.u_merge .Y;
  assign enable_f[6]   = dut.u_lane_6.\u_clock.u_switch.u_gate_f .B;
  assign enable_h[6]   = dut.u_lane_6.\u_clock.u_switch.u_gate_h .B;
  assign word_clock[7] = dut.u_lane_7.\u_clock.u_switch.u_merge .Y;
  assign enable_f[7]   = dut.u_lane_7.\u_clock.u_switch.u_gate_f .B;
  assign enable_h[7]   = dut.u_lane_7.\u_clock.u_switch.u_gate_h .B;
`else
  assign word_clock[0] = dut.u_lane_0.u_clock.u_switch.u_merge.Y;
  assign enable_f[0]   = dut.u_lane_0.u_clock.u_switch.u_gate_f.B;
  assign enable_h[0]   = dut.u_lane_0.u_clock.u_switch.u_gate_h.B;
  assign word_clock[1] = dut.u_lane_1.u_clock.u_switch.u_merge.Y;
  assign enable_f[1]   = dut.u_lane_1.u_clock.u_switch.u_gate_f.B;
  assign enable_h[1]   = dut.u_lane_1.u_clock.u_switch.u_gate_h.B;
  assign word_clock[2] = dut.u_lane_2.u_clock.u_switch.u_merge.Y;
  assign enable_f[2]   = dut.u_lane_2.u_clock.u_switch.u_gate_f.B;
  assign enable_h[2]   = dut.u_lane_2.u_clock.u_switch.u_gate_h.B;
  assign word_clock[3] = dut.u_lane_3.u_clock.u_switch.u_merge.Y;
  assign enable_f[3]   = dut.u_lane_3.u_clock.u_switch.u_gate_f.B;
  assign enable_h[3]   = dut.u_lane_3.u_clock.u_switch.u_gate_h.B;
  assign word_clock[4] = dut.u_lane_4.u_clock.u_switch.u_merge.Y;
  assign enable_f[4]   = dut.u_lane_4.u_clock.u_switch.u_gate_f.B;
  assign enable_h[4]   = dut.u_lane_4.u_clock.u_switch.u_gate_h.B;
  assign word_clock[5] = dut.u_lane_5.u_clock.u_switch.u_merge.Y;
  assign enable_f[5]   = dut.u_lane_5.u_clock.u_switch.u_gate_f.B;
  assign enable_h[5]   = dut.u_lane_5.u_clock.u_switch.u_gate_h.B;
  assign word_clock[6] = dut.u_lane_6.u_clock.u_switch.u_merge.Y;
  assign enable_f[6]   = dut.u_lane_6.u_clock.u_switch.u_gate_f.B;
  assign enable_h[6]   = dut.u_lane_6.u_clock.u_switch.u_gate_h.B;
  assign word_clock[7] = dut.u_lane_7.u_clock.u_switch.u_merge.Y;
  assign enable_f[7]   = dut.u_lane_7.u_clock.u_switch.u_gate_f.B;
  assign enable_h[7]   = dut.u_lane_7.u_clock.u_switch.u_gate_h.B;
`endif

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // axi_clk rises with every other core_clk edge
  longint core_edges;

  initial begin
    core_edges = 0;
    forever begin
      core_clk = 1;
      axi_clk = !core_edges[0];
      core_edges++;
      #(CORE_NS / 2);
      core_clk = 0;
      #(CORE_NS / 2);
    end
  end

  // Each lane's word clocks start at their own phase
  for (genvar k = 0; k < 8; k++) begin : g_lane
    initial begin
      #(0.173 + 0.097 * k);
      forever begin
        rxclk_f[k] = 1;
        #(RXCLK_F_NS / 2);
        rxclk_f[k] = 0;
        #(RXCLK_F_NS / 2);
      end
    end

    initial begin
      #(0.611 + 0.213 * k);
      forever begin
        rxclk_h[k] = 1;
        #(RXCLK_H_NS / 2);
        rxclk_h[k] = 0;
        #(RXCLK_H_NS / 2);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;
  bit watch = 0;
  int word_edges [8];

  int faults[string];

  function automatic void expect_known(logic [63:0] value, string what);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      faults[{what, " unknown"}]++;
      if (errors <= 20) $display("MISMATCH %.3f ns: %s is unknown (%b)", $realtime, what, value);
    end
  endfunction

  always @(posedge axi_clk) begin
    #0.1;
    if (watch) begin
      expect_known({awready, wready, arready}, "s_axi ready outputs");
      expect_known({bvalid, rvalid}, "s_axi valid outputs");
      expect_known({bresp, rresp}, "s_axi responses");
      expect_known(err_trigger, "err_trigger");
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_watch
    always @(word_clock[k]) begin
      if (watch) begin
        expect_known(word_clock[k], $sformatf("lane %0d word clock at the rate mux", k));
        if (word_clock[k] === 1) word_edges[k]++;
      end
    end

    always @(posedge rxclk_f[k]) begin
      #0.1;
      if (watch) begin
        checks++;
        if (enable_f[k] !== 1 || enable_h[k] !== 0) begin
          errors++;
          faults[$sformatf("lane %0d rate mux enables other than f 1 h 0", k)]++;
          if (errors <= 20) $display("MISMATCH %.3f ns: lane %0d rate mux enables f %b h %b after reset, expected f 1 h 0",
                                     $realtime, k, enable_f[k], enable_h[k]);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Resets from an unknown start
  // ------------------------------------------------------------------------

  initial begin
    awaddr = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 0;
    wvalid = 0;
    araddr = 0;
    arvalid = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    rx_rst_n = 0;

    fork
      #(CORE_RESET_NS) core_rst_n = 1;
      #(AXI_RESET_NS) axi_rst_n = 1;
      #(RX_RESET_NS) rx_rst_n = 1;
    join
    watch = 1;

    // One read of ID after the release
    #100;
    @(posedge axi_clk);
    #0.1;
    arvalid = 1;
    araddr = 16'h0000;
    do @(posedge axi_clk); while (arready !== 1);
    #0.1;
    arvalid = 0;
    repeat (20) begin
      @(posedge axi_clk);
      #0.05;
      if (rvalid === 1) break;
    end
    checks++;
    if (rvalid !== 1 || rresp !== 2'b00 || rdata !== 32'h52530100) begin
      errors++;
      $display("MISMATCH %.3f ns: ID read after reset gives valid %b resp %b data %h", $realtime, rvalid, rresp, rdata);
    end

    #(WATCH_NS - 100);
    for (int k = 0; k < 8; k++) begin
      checks++;
      if (word_edges[k] < 100) begin
        errors++;
        $display("MISMATCH: lane %0d has %0d word clock edges in %.0f ns after reset", k, word_edges[k], WATCH_NS);
      end
    end
    $display("FIGURE word_clock_edges_lane_0 %0d", word_edges[0]);
    foreach (faults[what]) $display("FAULT %s at %0d checks", what, faults[what]);
    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d mismatches", errors);
      $error("top_reset_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
