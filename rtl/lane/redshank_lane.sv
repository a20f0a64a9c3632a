// ============================================================================
// redshank_lane.sv : lane partition of the level analyzer
// ============================================================================

module redshank_lane (
  input  logic        rxclk_f,
  input  logic        rxclk_h,
  input  logic        rx_rst_n,
  input  logic [95:0] phy_symbols,
  input  logic [47:0] phy_samples,
  output logic        err_trigger,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  output logic [79:0] smp_data,
  output logic        smp_valid,
  input  logic        csr_sel,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,
  output logic        csr_ack,
  output logic        csr_err,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  logic word_clock;
  logic core_clock;
  logic axi_clock;
  logic rate_applied;
  logic enable_f;
  logic enable_h;

  lane_clock u_clock (
    .rxclk_f     (rxclk_f),
    .rxclk_h     (rxclk_h),
    .core_clk    (core_clk),
    .axi_clk     (axi_clk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .rx_rst_n    (rx_rst_n),
    .rate_select (rate_applied),
    .word_clock  (word_clock),
    .core_clock  (core_clock),
    .axi_clock   (axi_clock),
    .enable_f    (enable_f),
    .enable_h    (enable_h)
  );

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------
  logic rx_reset_word_n;
  logic core_reset_word_n;
  logic core_reset_core_n;
  logic rx_reset_core_n;
  logic axi_reset_n;
  logic rx_reset_axi_n;

  reset_sync u_rx_reset_word (
    .clock       (word_clock),
    .test_mode   (test_mode),
    .reset_in_n  (rx_rst_n),
    .reset_out_n (rx_reset_word_n)
  );

  reset_sync u_core_reset_word (
    .clock       (word_clock),
    .test_mode   (test_mode),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_word_n)
  );

  reset_sync u_core_reset_core (
    .clock       (core_clock),
    .test_mode   (test_mode),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_core_n)
  );

  reset_sync u_rx_reset_core (
    .clock       (core_clock),
    .test_mode   (test_mode),
    .reset_in_n  (rx_rst_n),
    .reset_out_n (rx_reset_core_n)
  );

  reset_sync u_axi_reset (
    .clock       (axi_clock),
    .test_mode   (test_mode),
    .reset_in_n  (axi_rst_n),
    .reset_out_n (axi_reset_n)
  );

  reset_sync u_rx_reset_axi (
    .clock       (axi_clock),
    .test_mode   (test_mode),
    .reset_in_n  (rx_rst_n),
    .reset_out_n (rx_reset_axi_n)
  );

  // ------------------------------------------------------------------------
  // Receive controls
  // ------------------------------------------------------------------------
  logic       load_request;
  logic [8:0] load_data;
  logic       command_request;
  logic [1:0] command_data;
  logic       pattern;
  logic       trigger_enable;
  logic [5:0] trigger_level;
  logic       restart;
  logic       switch_busy;
  logic       load_busy;
  logic       command_busy;
  logic       snapshot;
  logic       clear;
  logic       rx_in_reset;

  rx_control u_control (
    .clock           (word_clock),
    .reset_n         (rx_reset_word_n),
    .enable_f        (enable_f),
    .enable_h        (enable_h),
    .load_request    (load_request),
    .load_data       (load_data),
    .command_request (command_request),
    .command_data    (command_data),
    .rate_applied    (rate_applied),
    .pattern         (pattern),
    .trigger_enable  (trigger_enable),
    .trigger_level   (trigger_level),
    .restart         (restart),
    .switch_busy     (switch_busy),
    .load_busy       (load_busy),
    .command_busy    (command_busy),
    .snapshot        (snapshot),
    .clear           (clear),
    .in_reset        (rx_in_reset)
  );

  // ------------------------------------------------------------------------
  // Receive pipeline
  // ------------------------------------------------------------------------
  logic [95:0]      symbols;
  logic [47:0]      samples;
  logic [95:0]      reference;
  logic [1:0]       previous_last;
  logic [5:0]       symbol_errors;
  logic [5:0]       eye0_errors;
  logic [5:0]       eye1_errors;
  logic [5:0]       eye2_errors;
  logic [6:0]       bit_errors;
  logic [79:0]      entries;
  logic [7:0][11:0] squares;
  logic             locked;
  logic             relock;
  logic             locked_status;

  capture u_capture (
    .clock       (word_clock),
    .reset_n     (rx_reset_word_n),
    .phy_symbols (phy_symbols),
    .phy_samples (phy_samples),
    .symbols     (symbols),
    .samples     (samples)
  );

  prbs_ref u_reference (
    .clock         (word_clock),
    .reset_n       (rx_reset_word_n),
    .pattern       (pattern),
    .restart       (restart),
    .hold          (switch_busy),
    .symbols       (symbols),
    .symbol_errors (symbol_errors),
    .reference     (reference),
    .previous_last (previous_last),
    .locked        (locked),
    .relock        (relock),
    .locked_status (locked_status)
  );

  symbol_check u_check (
    .clock         (word_clock),
    .reset_n       (rx_reset_word_n),
    .symbols       (symbols),
    .samples       (samples),
    .reference     (reference),
    .previous_last (previous_last),
    .symbol_errors (symbol_errors),
    .eye0_errors   (eye0_errors),
    .eye1_errors   (eye1_errors),
    .eye2_errors   (eye2_errors),
    .bit_errors    (bit_errors),
    .entries       (entries),
    .squares       (squares)
  );

  trigger u_trigger (
    .clock         (word_clock),
    .reset_n       (rx_reset_word_n),
    .enable        (trigger_enable),
    .level         (trigger_level),
    .word_valid    (locked),
    .symbol_errors (symbol_errors),
    .err_trigger   (err_trigger)
  );

  // ------------------------------------------------------------------------
  // Counters and statistics
  // ------------------------------------------------------------------------
  logic [47:0]       words_snapshot;
  logic [47:0]       symbol_snapshot;
  logic [47:0]       eye0_snapshot;
  logic [47:0]       eye1_snapshot;
  logic [47:0]       eye2_snapshot;
  logic [47:0]       bit_snapshot;
  logic [31:0]       relocks_snapshot;
  logic [15:0][35:0] count_snapshot;
  logic [15:0][41:0] sum_snapshot;
  logic [15:0][47:0] squares_snapshot;

  error_counters u_counters (
    .clock            (word_clock),
    .reset_n          (rx_reset_word_n),
    .test_enable      (scan_en),
    .word_valid       (locked),
    .symbol_errors    (symbol_errors),
    .eye0_errors      (eye0_errors),
    .eye1_errors      (eye1_errors),
    .eye2_errors      (eye2_errors),
    .bit_errors       (bit_errors),
    .relock           (relock),
    .snapshot         (snapshot),
    .clear            (clear),
    .words_snapshot   (words_snapshot),
    .symbol_snapshot  (symbol_snapshot),
    .eye0_snapshot    (eye0_snapshot),
    .eye1_snapshot    (eye1_snapshot),
    .eye2_snapshot    (eye2_snapshot),
    .bit_snapshot     (bit_snapshot),
    .relocks_snapshot (relocks_snapshot)
  );

  level_stats u_stats (
    .clock            (word_clock),
    .reset_n          (rx_reset_word_n),
    .test_enable      (scan_en),
    .word_valid       (locked),
    .entries          (entries),
    .squares          (squares),
    .snapshot         (snapshot),
    .clear            (clear),
    .count_snapshot   (count_snapshot),
    .sum_snapshot     (sum_snapshot),
    .squares_snapshot (squares_snapshot)
  );

  // ------------------------------------------------------------------------
  // Sample FIFO
  // ------------------------------------------------------------------------
  sample_fifo u_fifo (
    .write_clock   (word_clock),
    .write_reset_n (rx_reset_word_n & core_reset_word_n),
    .write_valid   (locked),
    .write_data    (entries),
    .read_clock    (core_clock),
    .read_reset_n  (core_reset_core_n & rx_reset_core_n),
    .test_mode     (test_mode),
    .test_enable   (scan_en),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid)
  );

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------
  lane_regs u_regs (
    .clock            (axi_clock),
    .reset_n          (axi_reset_n),
    .rx_reset_n       (rx_reset_axi_n),
    .test_mode        (test_mode),
    .csr_sel          (csr_sel),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .csr_ack          (csr_ack),
    .csr_err          (csr_err),
    .load_request     (load_request),
    .load_data        (load_data),
    .command_request  (command_request),
    .command_data     (command_data),
    .rx_in_reset      (rx_in_reset),
    .load_busy        (load_busy),
    .command_busy     (command_busy),
    .switch_busy      (switch_busy),
    .locked           (locked_status),
    .rate_applied     (rate_applied),
    .words_snapshot   (words_snapshot),
    .symbol_snapshot  (symbol_snapshot),
    .eye0_snapshot    (eye0_snapshot),
    .eye1_snapshot    (eye1_snapshot),
    .eye2_snapshot    (eye2_snapshot),
    .bit_snapshot     (bit_snapshot),
    .relocks_snapshot (relocks_snapshot),
    .count_snapshot   (count_snapshot),
    .sum_snapshot     (sum_snapshot),
    .squares_snapshot (squares_snapshot)
  );

endmodule
