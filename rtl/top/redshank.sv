// ============================================================================
// redshank.sv : top level of the Redshank-ED level analyzer
// ============================================================================

module redshank #(
  parameter int SLOTS = 8
) (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         rxclk_f_0,
  input  logic         rxclk_f_1,
  input  logic         rxclk_f_2,
  input  logic         rxclk_f_3,
  input  logic         rxclk_f_4,
  input  logic         rxclk_f_5,
  input  logic         rxclk_f_6,
  input  logic         rxclk_f_7,
  input  logic         rxclk_h_0,
  input  logic         rxclk_h_1,
  input  logic         rxclk_h_2,
  input  logic         rxclk_h_3,
  input  logic         rxclk_h_4,
  input  logic         rxclk_h_5,
  input  logic         rxclk_h_6,
  input  logic         rxclk_h_7,
  input  logic         rx_rst_n_0,
  input  logic         rx_rst_n_1,
  input  logic         rx_rst_n_2,
  input  logic         rx_rst_n_3,
  input  logic         rx_rst_n_4,
  input  logic         rx_rst_n_5,
  input  logic         rx_rst_n_6,
  input  logic         rx_rst_n_7,
  input  logic [767:0] phy_symbols,
  input  logic [383:0] phy_samples,
  output logic [7:0]   err_trigger,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Clock roots and resets
  // ==========================================================================
  logic core_clock;
  logic axi_clock;
  logic core_reset_n;
  logic axi_reset_n;

  clock_test_mux u_test_core (
    .clock      (core_clk),
    .scan_clock (scan_clk),
    .test_mode  (test_mode),
    .clock_out  (core_clock)
  );

  clock_test_mux u_test_axi (
    .clock      (axi_clk),
    .scan_clock (scan_clk),
    .test_mode  (test_mode),
    .clock_out  (axi_clock)
  );

  reset_sync u_core_reset (
    .clock       (core_clock),
    .test_mode   (test_mode),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_axi_reset (
    .clock       (axi_clock),
    .test_mode   (test_mode),
    .reset_in_n  (axi_rst_n),
    .reset_out_n (axi_reset_n)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [639:0] smp_data;
  logic [7:0]   smp_valid;
  logic [7:0]   csr_sel;
  logic         csr_write;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic [255:0] csr_rdata;
  logic [7:0]   csr_ack;
  logic [7:0]   csr_err;
  logic [7:0]   lane_scan [0:7];

  // Scan chains run through the lanes west to east and then through the
  // top's own segment, which the layout inserts. Lanes drive scan_out low in
  // RTL, so the top's outputs are low too until the chains are stitched.
  redshank_lane u_lane_0 (
    .rxclk_f     (rxclk_f_0),
    .rxclk_h     (rxclk_h_0),
    .rx_rst_n    (rx_rst_n_0),
    .phy_symbols (phy_symbols[95:0]),
    .phy_samples (phy_samples[47:0]),
    .err_trigger (err_trigger[0]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .smp_data    (smp_data[79:0]),
    .smp_valid   (smp_valid[0]),
    .csr_sel     (csr_sel[0]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata[31:0]),
    .csr_ack     (csr_ack[0]),
    .csr_err     (csr_err[0]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (lane_scan[0])
  );

  redshank_lane u_lane_1 (
    .rxclk_f     (rxclk_f_1),
    .rxclk_h     (rxclk_h_1),
    .rx_rst_n    (rx_rst_n_1),
    .phy_symbols (phy_symbols[191:96]),
    .phy_samples (phy_samples[95:48]),
    .err_trigger (err_trigger[1]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .smp_data    (smp_data[159:80]),
    .smp_valid   (smp_valid[1]),
    .csr_sel     (csr_sel[1]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata[63:32]),
    .csr_ack     (csr_ack[1]),
    .csr_err     (csr_err[1]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (lane_scan[0]),
    .scan_out    (lane_scan[1])
  );

  redshank_lane u_lane_2 (
    .rxclk_f     (rxclk_f_2),
    .rxclk_h     (rxclk_h_2),
    .rx_rst_n    (rx_rst_n_2),
    .phy_symbols (phy_symbols[287:192]),
    .phy_samples (phy_samples[143:96]),
    .err_trigger (err_trigger[2]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .smp_data    (smp_data[239:160]),
    .smp_valid   (smp_valid[2]),
    .csr_sel     (csr_sel[2]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata[95:64]),
    .csr_ack     (csr_ack[2]),
    .csr_err     (csr_err[2]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (lane_scan[1]),
    .scan_out    (lane_scan[2])
  );

  redshank_lane u_lane_3 (
    .rxclk_f     (rxclk_f_3),
    .rxclk_h     (rxclk_h_3),
    .rx_rst_n    (rx_rst_n_3),
    .phy_symbols (phy_symbols[383:288]),
    .phy_samples (phy_samples[191:144]),
    .err_trigger (err_trigger[3]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .smp_data    (smp_data[319:240]),
    .smp_valid   (smp_valid[3]),
    .csr_sel     (csr_sel[3]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata[127:96]),
    .csr_ack     (csr_ack[3]),
    .csr_err     (csr_err[3]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (lane_scan[2]),
    .scan_out    (lane_scan[3])
  );

  redshank_lane u_lane_4 (
    .rxclk_f     (rxclk_f_4),
    .rxclk_h     (rxclk_h_4),
    .rx_rst_n    (rx_rst_n_4),
    .phy_symbols (phy_symbols[479:384]),
    .phy_samples (phy_samples[239:192]),
    .err_trigger (err_trigger[4]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .smp_data    (smp_data[399:320]),
    .smp_valid   (smp_valid[4]),
    .csr_sel     (csr_sel[4]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata[159:128]),
    .csr_ack     (csr_ack[4]),
    .csr_err     (csr_err[4]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (lane_scan[3]),
    .scan_out    (lane_scan[4])
  );

  redshank_lane u_lane_5 (
    .rxclk_f     (rxclk_f_5),
    .rxclk_h     (rxclk_h_5),
    .rx_rst_n    (rx_rst_n_5),
    .phy_symbols (phy_symbols[575:480]),
    .phy_samples (phy_samples[287:240]),
    .err_trigger (err_trigger[5]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .smp_data    (smp_data[479:400]),
    .smp_valid   (smp_valid[5]),
    .csr_sel     (csr_sel[5]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata[191:160]),
    .csr_ack     (csr_ack[5]),
    .csr_err     (csr_err[5]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (lane_scan[4]),
    .scan_out    (lane_scan[5])
  );

  redshank_lane u_lane_6 (
    .rxclk_f     (rxclk_f_6),
    .rxclk_h     (rxclk_h_6),
    .rx_rst_n    (rx_rst_n_6),
    .phy_symbols (phy_symbols[671:576]),
    .phy_samples (phy_samples[335:288]),
    .err_trigger (err_trigger[6]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .smp_data    (smp_data[559:480]),
    .smp_valid   (smp_valid[6]),
    .csr_sel     (csr_sel[6]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata[223:192]),
    .csr_ack     (csr_ack[6]),
    .csr_err     (csr_err[6]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (lane_scan[5]),
    .scan_out    (lane_scan[6])
  );

  redshank_lane u_lane_7 (
    .rxclk_f     (rxclk_f_7),
    .rxclk_h     (rxclk_h_7),
    .rx_rst_n    (rx_rst_n_7),
    .phy_symbols (phy_symbols[767:672]),
    .phy_samples (phy_samples[383:336]),
    .err_trigger (err_trigger[7]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .smp_data    (smp_data[639:560]),
    .smp_valid   (smp_valid[7]),
    .csr_sel     (csr_sel[7]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata[255:224]),
    .csr_ack     (csr_ack[7]),
    .csr_err     (csr_err[7]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (lane_scan[6]),
    .scan_out    (lane_scan[7])
  );

  assign scan_out = lane_scan[7];

  // ==========================================================================
  // AXI port and register targets
  // ==========================================================================
  logic        access_top;
  logic        access_lane;
  logic        access_write;
  logic [12:2] access_address;
  logic [31:0] access_wdata;
  logic        top_done;
  logic        top_error;
  logic [31:0] top_rdata;
  logic        lane_done;
  logic        lane_error;
  logic [31:0] lane_rdata;
  logic        top_core;

  axi_slave u_axi_slave (
    .clk            (axi_clock),
    .rst_n          (axi_reset_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .access_top     (access_top),
    .access_lane    (access_lane),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .top_done       (top_done),
    .top_error      (top_error),
    .top_rdata      (top_rdata),
    .lane_done      (lane_done),
    .lane_error     (lane_error),
    .lane_rdata     (lane_rdata),
    .core_access    (top_core),
    .core_reset_n   (core_reset_n)
  );

  logic [2:0]  hist_lane;
  logic [31:0] hist_words;
  logic        core_request;
  logic        core_write;
  logic        core_window;
  logic [9:0]  core_address;
  logic [2:0]  core_command;
  logic        core_ready;
  logic        core_answer_valid;
  logic        core_answer_error;
  logic [31:0] core_answer_data;

  top_regs #(
    .SLOTS (SLOTS)
  ) u_top_regs (
    .clk               (axi_clock),
    .rst_n             (axi_reset_n),
    .access_valid      (access_top),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_core       (top_core),
    .access_done       (top_done),
    .access_error      (top_error),
    .access_rdata      (top_rdata),
    .hist_lane         (hist_lane),
    .hist_words        (hist_words),
    .core_request      (core_request),
    .core_write        (core_write),
    .core_window       (core_window),
    .core_address      (core_address),
    .core_command      (core_command),
    .core_ready        (core_ready),
    .core_answer_valid (core_answer_valid),
    .core_answer_error (core_answer_error),
    .core_answer_data  (core_answer_data)
  );

  lane_bus u_lane_bus (
    .clk            (axi_clock),
    .rst_n          (axi_reset_n),
    .access_valid   (access_lane),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (lane_done),
    .access_error   (lane_error),
    .access_rdata   (lane_rdata),
    .csr_sel        (csr_sel),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata),
    .csr_ack        (csr_ack),
    .csr_err        (csr_err)
  );

  // ==========================================================================
  // Histogram engine
  // ==========================================================================
  logic [2:0]       run_lane;
  logic             root_valid;
  logic [2:0]       root_tag;
  logic [79:0]      root_data;
  logic             bin_word;
  logic             read_valid;
  logic [9:0]       read_bin;
  logic             clear_write;
  logic [6:0]       clear_row;
  logic             clear_flags;
  logic [SLOTS-1:0] saturated;
  logic [SLOTS-1:0] read_done;
  logic [SLOTS*32-1:0] read_count;
  logic             sum_valid;
  logic [34:0]      sum;

  lane_select u_lane_select (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .lane       (run_lane),
    .lane_valid (smp_valid),
    .lane_data  (smp_data),
    .root_valid (root_valid),
    .root_tag   (root_tag),
    .root_data  (root_data)
  );

  hist_ctrl #(
    .SLOTS (SLOTS)
  ) u_hist_ctrl (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .access_request (core_request),
    .access_write   (core_write),
    .access_window  (core_window),
    .access_address (core_address),
    .access_command (core_command),
    .hist_lane      (hist_lane),
    .hist_words     (hist_words),
    .core_ready     (core_ready),
    .answer_valid   (core_answer_valid),
    .answer_error   (core_answer_error),
    .answer_data    (core_answer_data),
    .root_valid     (root_valid),
    .root_tag       (root_tag),
    .run_lane       (run_lane),
    .bin_word       (bin_word),
    .read_valid     (read_valid),
    .read_bin       (read_bin),
    .clear_write    (clear_write),
    .clear_row      (clear_row),
    .clear_flags    (clear_flags),
    .saturated      (saturated),
    .sum_valid      (sum_valid),
    .sum            (sum)
  );

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    hist_slot u_slot (
      .clk          (core_clock),
      .rst_n        (core_reset_n),
      .test_enable  (scan_en),
      .sample_valid (bin_word),
      .sample_bin   (root_data[10*i +: 10]),
      .read_valid   (read_valid),
      .read_bin     (read_bin),
      .read_done    (read_done[i]),
      .read_count   (read_count[32*i +: 32]),
      .clear_write  (clear_write),
      .clear_row    (clear_row),
      .clear_flags  (clear_flags),
      .saturated    (saturated[i])
    );
  end

  hist_readout #(
    .SLOTS (SLOTS)
  ) u_hist_readout (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .count_valid (&read_done),
    .counts      (read_count),
    .sum_valid   (sum_valid),
    .sum         (sum)
  );

endmodule
