// ============================================================================
// rx_control.sv : receive-side controls, rate select and commands
// ============================================================================

module rx_control (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       enable_f,
  input  logic       enable_h,
  input  logic       load_request,
  input  logic [8:0] load_data,
  input  logic       command_request,
  input  logic [1:0] command_data,
  output logic       rate_applied,
  output logic       pattern,
  output logic       trigger_enable,
  output logic [5:0] trigger_level,
  output logic       restart,
  output logic       switch_busy,
  output logic       load_busy,
  output logic       command_busy,
  output logic       snapshot,
  output logic       clear,
  output logic       in_reset
);

  localparam logic [2:0] COMMAND_CYCLES = 3'd4;

  logic       enable_f_seen;
  logic       enable_h_seen;
  logic       load_seen;
  logic       command_seen;
  logic       rate_control;
  logic       settled;
  logic       rate_change;
  logic       rate_done;
  logic       load_start;
  logic       command_start;
  logic [7:0] reset_age;
  logic [2:0] command_count;

  // ------------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------------
  sync_bit u_enable_f_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (enable_f),
    .data_out (enable_f_seen)
  );

  sync_bit u_enable_h_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (enable_h),
    .data_out (enable_h_seen)
  );

  sync_bit u_load_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (load_request),
    .data_out (load_seen)
  );

  sync_bit u_command_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (command_request),
    .data_out (command_seen)
  );

  always_ff @(posedge clock) begin
    in_reset <= ~reset_n;
  end

  // ------------------------------------------------------------------------
  // Rate select
  // ------------------------------------------------------------------------
  // A switch is complete when the new enable is on and the old one off, both
  // seen here. The select moves only between switches.
  assign settled     = rate_applied ? (enable_h_seen & ~enable_f_seen) : (enable_f_seen & ~enable_h_seen);
  assign rate_change = settled && rate_applied != rate_control;
  assign rate_done   = settled && rate_applied == rate_control;

  // A switch gives this domain at most about five edges, so a reset that has
  // lasted eight has outlived any switch and may clear the select. The mux
  // itself is forced to rxclk_f from rxclk_f edges (lane_clock), because from
  // an unknown start this domain has no clock until the select is known.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reset_age <= {reset_age[6:0], 1'b1};
    end else begin
      reset_age <= '0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      if (reset_age[7]) begin
        rate_applied <= 1'b0;
      end
    end else if (rate_change) begin
      rate_applied <= rate_control;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      switch_busy <= 1'b1;
    end else begin
      switch_busy <= ~settled;
    end
  end

  // ------------------------------------------------------------------------
  // Control load
  // ------------------------------------------------------------------------
  assign load_start = load_seen & ~load_busy;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rate_control   <= 1'b0;
      pattern        <= 1'b0;
      trigger_enable <= 1'b0;
      trigger_level  <= '0;
      load_busy      <= 1'b0;
    end else if (load_start) begin
      rate_control   <= load_data[0];
      pattern        <= load_data[1];
      trigger_enable <= load_data[2];
      trigger_level  <= load_data[8:3];
      load_busy      <= 1'b1;
    end else if (!load_seen && rate_done) begin
      load_busy      <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      restart <= 1'b0;
    end else begin
      restart <= rate_change || (load_start && load_data[1] != pattern);
    end
  end

  // ------------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------------
  // The strobes bound the word in the counted stage. Busy stays up until the
  // deepest snapshot copy is taken and the request has gone.
  assign command_start = command_seen & ~command_busy;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      command_busy  <= 1'b0;
      command_count <= '0;
      snapshot      <= 1'b0;
      clear         <= 1'b0;
    end else begin
      snapshot <= command_start & command_data[0];
      clear    <= command_start & command_data[1];
      if (command_start) begin
        command_busy  <= 1'b1;
        command_count <= COMMAND_CYCLES;
      end else if (command_count != 3'd0) begin
        command_count <= command_count - 3'd1;
      end else if (!command_seen) begin
        command_busy  <= 1'b0;
      end
    end
  end

endmodule
