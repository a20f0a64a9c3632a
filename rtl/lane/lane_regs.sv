// ============================================================================
// lane_regs.sv : lane register file on the register bus
// ============================================================================

module lane_regs (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                rx_reset_n,
  input  logic                test_mode,
  input  logic                csr_sel,
  input  logic                csr_write,
  input  logic [7:0]          csr_addr,
  input  logic [31:0]         csr_wdata,
  output logic [31:0]         csr_rdata,
  output logic                csr_ack,
  output logic                csr_err,
  output logic                load_request,
  output logic [8:0]          load_data,
  output logic                command_request,
  output logic [1:0]          command_data,
  input  logic                rx_in_reset,
  input  logic                load_busy,
  input  logic                command_busy,
  input  logic                switch_busy,
  input  logic                locked,
  input  logic                rate_applied,
  input  logic [47:0]         words_snapshot,
  input  logic [47:0]         symbol_snapshot,
  input  logic [47:0]         eye0_snapshot,
  input  logic [47:0]         eye1_snapshot,
  input  logic [47:0]         eye2_snapshot,
  input  logic [47:0]         bit_snapshot,
  input  logic [31:0]         relocks_snapshot,
  input  logic [15:0][35:0]   count_snapshot,
  input  logic [15:0][41:0]   sum_snapshot,
  input  logic [15:0][47:0]   squares_snapshot
);

  localparam logic [31:0] LANE_ID = 32'h4C4E_0100;

  // ------------------------------------------------------------------------
  // Receive-side reset as seen here
  // ------------------------------------------------------------------------
  // RX_RESET holds from the pin reset until the receive side's own reset
  // flag has been seen to rise and fall, so a slow or paused word clock
  // never lets a request through early.
  logic rx_flag_seen_n;
  logic rx_waiting;
  logic rx_reset;
  logic rx_run_n;
  logic ctrl_reset_n;

  reset_sync u_rx_flag_sync (
    .clock       (clock),
    .test_mode   (test_mode),
    .reset_in_n  (~rx_in_reset),
    .reset_out_n (rx_flag_seen_n)
  );

  always_ff @(posedge clock) begin
    rx_waiting <= (rx_waiting | ~rx_reset_n) & rx_flag_seen_n;
  end

  assign rx_reset     = ~rx_reset_n | rx_waiting | ~rx_flag_seen_n;
  assign rx_run_n     = ~rx_reset;
  assign ctrl_reset_n = reset_n & ~rx_reset;

  // ------------------------------------------------------------------------
  // Receive-side status
  // ------------------------------------------------------------------------
  logic load_seen;
  logic command_seen;
  logic switch_seen;
  logic locked_seen;
  logic rate_seen;

  sync_bit u_load_sync (
    .clock    (clock),
    .reset_n  (rx_run_n),
    .data_in  (load_busy),
    .data_out (load_seen)
  );

  sync_bit u_command_sync (
    .clock    (clock),
    .reset_n  (rx_run_n),
    .data_in  (command_busy),
    .data_out (command_seen)
  );

  sync_bit u_switch_sync (
    .clock    (clock),
    .reset_n  (rx_run_n),
    .data_in  (switch_busy),
    .data_out (switch_seen)
  );

  sync_bit u_locked_sync (
    .clock    (clock),
    .reset_n  (rx_run_n),
    .data_in  (locked),
    .data_out (locked_seen)
  );

  sync_bit u_rate_sync (
    .clock    (clock),
    .reset_n  (rx_run_n),
    .data_in  (rate_applied),
    .data_out (rate_seen)
  );

  // ------------------------------------------------------------------------
  // Request stage
  // ------------------------------------------------------------------------
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid   <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      request_valid   <= csr_sel;
      request_write   <= csr_write;
      request_address <= csr_addr;
      request_data    <= csr_wdata;
    end
  end

  // ------------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------------
  logic        load_pending;
  logic        rate_busy;
  logic        cmd_busy;
  logic [8:0]  ctrl_value;
  logic [31:0] status_value;
  logic [47:0] symbols_checked;
  logic        is_snapshot;
  logic        is_ctrl;
  logic        is_cmd;
  logic        is_known;
  logic [31:0] register_value;
  logic [31:0] class_value;
  logic [3:0]  class_index;
  logic        read_refused;
  logic        write_refused;
  logic        refused;
  logic        ctrl_write;
  logic        cmd_write;

  assign rate_busy    = load_pending | load_request | load_seen | switch_seen;
  assign cmd_busy     = command_request | command_seen;
  assign status_value = {27'd0, cmd_busy, rx_reset, rate_seen, rate_busy, locked_seen};

  // SYMBOLS is always 48 times WORDS, so it is formed here
  assign symbols_checked = {words_snapshot[42:0], 5'd0} + {words_snapshot[43:0], 4'd0};

  assign class_index = {request_address[7], request_address[5:3]};
  assign is_ctrl     = request_address == 8'h01;
  assign is_cmd      = request_address == 8'h03;
  assign is_snapshot = (request_address >= 8'h08 && request_address <= 8'h16)
                    || ((request_address[7] ^ request_address[6]) && request_address[2:1] != 2'b11);

  always_comb begin
    case (request_address[2:0])
      3'd0:    class_value = count_snapshot[class_index][31:0];
      3'd1:    class_value = 32'(count_snapshot[class_index][35:32]);
      3'd2:    class_value = sum_snapshot[class_index][31:0];
      3'd3:    class_value = 32'(sum_snapshot[class_index][41:32]);
      3'd4:    class_value = squares_snapshot[class_index][31:0];
      3'd5:    class_value = 32'(squares_snapshot[class_index][47:32]);
      default: class_value = 32'd0;
    endcase
  end

  always_comb begin
    is_known       = 1'b1;
    register_value = 32'd0;
    case (request_address)
      8'h00:   register_value = LANE_ID;
      8'h01:   register_value = {18'd0, ctrl_value[8:3], 5'd0, ctrl_value[2:0]};
      8'h02:   register_value = status_value;
      8'h03:   register_value = 32'd0;
      8'h08:   register_value = words_snapshot[31:0];
      8'h09:   register_value = 32'(words_snapshot[47:32]);
      8'h0A:   register_value = symbols_checked[31:0];
      8'h0B:   register_value = 32'(symbols_checked[47:32]);
      8'h0C:   register_value = symbol_snapshot[31:0];
      8'h0D:   register_value = 32'(symbol_snapshot[47:32]);
      8'h0E:   register_value = eye0_snapshot[31:0];
      8'h0F:   register_value = 32'(eye0_snapshot[47:32]);
      8'h10:   register_value = eye1_snapshot[31:0];
      8'h11:   register_value = 32'(eye1_snapshot[47:32]);
      8'h12:   register_value = eye2_snapshot[31:0];
      8'h13:   register_value = 32'(eye2_snapshot[47:32]);
      8'h14:   register_value = bit_snapshot[31:0];
      8'h15:   register_value = 32'(bit_snapshot[47:32]);
      8'h16:   register_value = relocks_snapshot;
      default: begin
        register_value = class_value;
        is_known       = request_address[7] ^ request_address[6];
      end
    endcase
  end

  // Snapshot copies are only stable outside a command, so reads then are
  // refused. During a receive reset they read 0.
  assign read_refused  = !is_known || (is_snapshot && cmd_busy);
  assign write_refused = !(is_ctrl || is_cmd) || rx_reset || (is_cmd && cmd_busy);
  assign refused       = request_write ? write_refused : read_refused;
  assign ctrl_write    = request_valid && request_write && is_ctrl && !write_refused;
  assign cmd_write     = request_valid && request_write && is_cmd && !write_refused;

  // ------------------------------------------------------------------------
  // Answer stage
  // ------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      csr_ack   <= 1'b0;
      csr_err   <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack   <= request_valid;
      csr_err   <= request_valid && refused;
      if (request_valid && !request_write && !refused && !(is_snapshot && rx_reset)) begin
        csr_rdata <= register_value;
      end else begin
        csr_rdata <= 32'd0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Control load
  // ------------------------------------------------------------------------
  // The value in flight is cleared only by the receive reset, so a register
  // reset alone never changes what the receive side may still be loading.
  always_ff @(posedge clock) begin
    if (!ctrl_reset_n) begin
      ctrl_value <= '0;
    end else if (ctrl_write) begin
      ctrl_value <= {request_data[13:8], request_data[2:0]};
    end
  end

  always_ff @(posedge clock) begin
    if (!ctrl_reset_n) begin
      load_pending <= 1'b0;
      load_request <= 1'b0;
    end else begin
      if (ctrl_write) begin
        load_pending <= 1'b1;
      end else if (!load_request && !load_seen) begin
        load_pending <= 1'b0;
      end
      if (load_pending && !load_request && !load_seen) begin
        load_request <= 1'b1;
      end else if (load_seen) begin
        load_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (rx_reset) begin
      load_data <= '0;
    end else if (load_pending && !load_request && !load_seen) begin
      load_data <= ctrl_value;
    end
  end

  // ------------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (!ctrl_reset_n) begin
      command_request <= 1'b0;
    end else if (cmd_write && request_data[1:0] != 2'd0) begin
      command_request <= 1'b1;
    end else if (command_seen) begin
      command_request <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (rx_reset) begin
      command_data <= '0;
    end else if (cmd_write && request_data[1:0] != 2'd0) begin
      command_data <= request_data[1:0];
    end
  end

endmodule
