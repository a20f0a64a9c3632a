// ==========================================================================
// lane_reset_tb.sv : lane outputs known after reset from X
// ==========================================================================

`timescale 1ns/1ps

module lane_reset_tb;

  localparam real CORE_NS    = 0.8889;
  localparam real RXCLK_F_NS = 0.9035;
  localparam real RXCLK_H_NS = 1.8070;
  localparam real RX_RESET_NS   = 40.0;
  localparam real CORE_RESET_NS = 24.0;
  localparam real AXI_RESET_NS  = 24.0;
  localparam real WATCH_NS      = 400.0;

  bit          core_clk;
  bit          axi_clk;
  bit          rxclk_f;
  bit          rxclk_h;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        rx_rst_n;
  logic [95:0] phy_symbols;
  logic [47:0] phy_samples;
  wire         err_trigger;
  wire  [79:0] smp_data;
  wire         smp_valid;
  logic        csr_sel;
  logic        csr_write;
  logic [7:0]  csr_addr;
  logic [31:0] csr_wdata;
  wire  [31:0] csr_rdata;
  wire         csr_ack;
  wire         csr_err;
  wire  [7:0]  scan_out;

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
    .csr_sel     (csr_sel),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .csr_ack     (csr_ack),
    .csr_err     (csr_err),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------------------
  // Mux cells by instance name
  // ------------------------------------------------------------------------

  wire word_clock;
  wire enable_f;
  wire enable_h;

`ifdef NETLIST
  assign word_clock = dut.\u_clock.u_switch.u_merge .Y;
  assign enable_f   = dut.\u_clock.u_switch.u_gate_f .B;
  assign enable_h   = dut.\u_clock.u_switch.u_gate_h .B;
`else
  assign word_clock = dut.u_clock.u_switch.u_merge.Y;
  assign enable_f   = dut.u_clock.u_switch.u_gate_f.B;
  assign enable_h   = dut.u_clock.u_switch.u_gate_h.B;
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

  // The word clocks start at an odd phase to the core clock
  initial begin
    #0.173;
    forever begin
      rxclk_f = 1;
      #(RXCLK_F_NS / 2);
      rxclk_f = 0;
      #(RXCLK_F_NS / 2);
    end
  end

  initial begin
    #0.611;
    forever begin
      rxclk_h = 1;
      #(RXCLK_H_NS / 2);
      rxclk_h = 0;
      #(RXCLK_H_NS / 2);
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  int  errors = 0;
  int  checks = 0;
  bit  watch = 0;
  int  word_edges = 0;

  int faults[string];

  function automatic void expect_known(logic [63:0] value, string what);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      faults[{what, " unknown"}]++;
      if (errors <= 20) $display("MISMATCH %.3f ns: %s is unknown (%b)", $realtime, what, value);
    end
  endfunction

  always @(posedge core_clk) begin
    #0.1;
    if (watch) expect_known(smp_valid, "smp_valid");
  end

  always @(posedge axi_clk) begin
    #0.1;
    if (watch) begin
      expect_known(csr_ack, "csr_ack");
      expect_known(csr_err, "csr_err");
      expect_known(csr_rdata, "csr_rdata");
    end
  end

  always @(word_clock) begin
    if (watch) begin
      expect_known(word_clock, "word clock at the rate mux");
      if (word_clock === 1) word_edges++;
    end
  end

  always @(posedge rxclk_f) begin
    #0.1;
    if (watch) begin
      expect_known(err_trigger, "err_trigger");
      expect_known({enable_f, enable_h}, "rate mux enables");
      checks++;
      if (enable_f !== 1 || enable_h !== 0) begin
        errors++;
        faults["rate mux enables other than f 1 h 0"]++;
        if (errors <= 20) $display("MISMATCH %.3f ns: rate mux enables f %b h %b after reset, expected f 1 h 0",
                                   $realtime, enable_f, enable_h);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Resets from an unknown start
  // ------------------------------------------------------------------------

  initial begin
    bit [31:0] value;
    phy_symbols = '0;
    phy_samples = '0;
    csr_sel = 0;
    csr_write = 0;
    csr_addr = 0;
    csr_wdata = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    rx_rst_n = 0;

    fork
      #(CORE_RESET_NS) core_rst_n = 1;
      #(AXI_RESET_NS) axi_rst_n = 1;
      #(RX_RESET_NS) rx_rst_n = 1;
    join
    watch = 1;

    // One read on the register bus after the release
    #100;
    @(posedge axi_clk);
    #0.1;
    csr_sel = 1;
    csr_addr = 8'h00;
    @(posedge axi_clk);
    #0.1;
    csr_sel = 0;
    @(posedge axi_clk);
    #0.05;
    checks++;
    if (csr_ack !== 1 || csr_err !== 0 || csr_rdata !== 32'h4C4E0100) begin
      errors++;
      $display("MISMATCH %.3f ns: LANE_ID read after reset gives ack %b err %b data %h",
               $realtime, csr_ack, csr_err, csr_rdata);
    end

    #(WATCH_NS - 100);
    checks++;
    if (word_edges < 100) begin
      errors++;
      $display("MISMATCH: %0d word clock edges in %.0f ns after reset", word_edges, WATCH_NS);
    end
    $display("FIGURE word_clock_edges %0d", word_edges);
    foreach (faults[what]) $display("FAULT %s at %0d checks", what, faults[what]);
    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d mismatches", errors);
      $error("lane_reset_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
