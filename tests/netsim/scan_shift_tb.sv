// ==========================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SCAN_NS  = 10.0;
  localparam int  CHAINS   = 8;
  localparam int  WALK     = 64;
  localparam int  RANDOM   = 64;
  localparam int  PATTERN  = 2 * WALK + RANDOM;

  logic             scan_clk;
  logic             scan_en;
  logic             test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // ------------------------------------------------------------------------
  // Design in shift mode, functional clocks held low and resets asserted
  // ------------------------------------------------------------------------

`ifdef SCAN_TOP
  wire [7:0]  err_trigger;
  wire        awready;
  wire        wready;
  wire [1:0]  bresp;
  wire        bvalid;
  wire        arready;
  wire [31:0] rdata;
  wire [1:0]  rresp;
  wire        rvalid;

  redshank dut (
    .core_clk      (1'b0),
    .axi_clk       (1'b0),
    .core_rst_n    (1'b0),
    .axi_rst_n     (1'b0),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b0),
    .rxclk_f_0     (1'b0),
    .rxclk_f_1     (1'b0),
    .rxclk_f_2     (1'b0),
    .rxclk_f_3     (1'b0),
    .rxclk_f_4     (1'b0),
    .rxclk_f_5     (1'b0),
    .rxclk_f_6     (1'b0),
    .rxclk_f_7     (1'b0),
    .rxclk_h_0     (1'b0),
    .rxclk_h_1     (1'b0),
    .rxclk_h_2     (1'b0),
    .rxclk_h_3     (1'b0),
    .rxclk_h_4     (1'b0),
    .rxclk_h_5     (1'b0),
    .rxclk_h_6     (1'b0),
    .rxclk_h_7     (1'b0),
    .rx_rst_n_0    (1'b0),
    .rx_rst_n_1    (1'b0),
    .rx_rst_n_2    (1'b0),
    .rx_rst_n_3    (1'b0),
    .rx_rst_n_4    (1'b0),
    .rx_rst_n_5    (1'b0),
    .rx_rst_n_6    (1'b0),
    .rx_rst_n_7    (1'b0),
    .phy_symbols   (768'd0),
    .phy_samples   (384'd0),
    .err_trigger   (err_trigger),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  wire        err_trigger;
  wire [79:0] smp_data;
  wire        smp_valid;
  wire [31:0] csr_rdata;
  wire        csr_ack;
  wire        csr_err;

  redshank_lane dut (
    .rxclk_f     (1'b0),
    .rxclk_h     (1'b0),
    .rx_rst_n    (1'b0),
    .phy_symbols (96'd0),
    .phy_samples (48'd0),
    .err_trigger (err_trigger),
    .core_clk    (1'b0),
    .core_rst_n  (1'b0),
    .axi_clk     (1'b0),
    .axi_rst_n   (1'b0),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .csr_sel     (1'b0),
    .csr_write   (1'b0),
    .csr_addr    (8'd0),
    .csr_wdata   (32'd0),
    .csr_rdata   (csr_rdata),
    .csr_ack     (csr_ack),
    .csr_err     (csr_err),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // ------------------------------------------------------------------------
  // Chains as traced in the netlist
  // ------------------------------------------------------------------------

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern[CHAINS][PATTERN];
  int longest;

  // A walking one, its complement, then pseudo-random bits. Each chain's
  // one starts at its own place, so swapped chains fail too.
  function automatic void make_patterns();
    for (int k = 0; k < CHAINS; k++) begin
      bit [15:0] lfsr = 16'hACE1 ^ (16'h1111 * (k + 1));
      for (int i = 0; i < WALK; i++) begin
        pattern[k][i] = (i % 16) == (k + 3) % 16;
        pattern[k][WALK + i] = !pattern[k][i];
      end
      for (int i = 0; i < RANDOM; i++) begin
        pattern[k][2 * WALK + i] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;

  initial begin
    int chains;
    chains = 0;
    void'($value$plusargs("chains=%d", chains));
    if (chains != CHAINS) begin
      $display("MISMATCH: the netlist trace gives %0d chains, expected %0d", chains, CHAINS);
      $display("BENCH FAIL");
      $error("scan_shift_tb: no chains");
      $finish;
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", k), value)) begin
        $display("MISMATCH: no traced length for chain %0d", k);
        $display("BENCH FAIL");
        $error("scan_shift_tb: no chain length");
        $finish;
      end
      invert[k] = value[0];
      if (length[k] > longest) longest = length[k];
    end
    make_patterns();

    scan_clk = 0;
    scan_en = 1;
    test_mode = 1;
    scan_in = '0;

    // Bit t of a chain's stream enters at cycle t and leaves length cycles
    // later. scan_in changes at the falling edge; scan_out is read just
    // before the next rising edge.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = cycle < PATTERN ? pattern[k][cycle] : 1'b0;
      #(SCAN_NS / 2 - 0.5);
      for (int k = 0; k < CHAINS; k++) begin
        automatic int t = cycle - length[k];
        if (t >= 0 && t < PATTERN) begin
          checks++;
          if (scan_out[k] !== (pattern[k][t] ^ invert[k])) begin
            errors++;
            if (errors <= 20)
              $display("MISMATCH %.1f ns: chain %0d bit %0d of the pattern leaves as %b, expected %b",
                       $realtime, k, t, scan_out[k], pattern[k][t] ^ invert[k]);
          end
        end
      end
      #0.5;
      scan_clk = 1;
      #(SCAN_NS / 2);
      scan_clk = 0;
    end

    for (int k = 0; k < CHAINS; k++)
      $display("FIGURE chain_%0d_length %0d", k, length[k]);
    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0 && checks == CHAINS * PATTERN) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d mismatches", errors);
      $error("scan_shift_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
