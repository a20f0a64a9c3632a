// ============================================================================
// sample_fifo.sv : eight-word sample FIFO, word clock to core clock
// ============================================================================

module sample_fifo (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        write_valid,
  input  logic [79:0] write_data,
  input  logic        read_clock,
  input  logic        read_reset_n,
  input  logic        test_mode,
  input  logic        test_enable,
  output logic [79:0] smp_data,
  output logic        smp_valid
);

  // ------------------------------------------------------------------------
  // Reset exchange
  // ------------------------------------------------------------------------
  // Each side registers its own domain reset as a flag, and the other side
  // stays in reset from its own reset until it has seen that flag rise and
  // fall again, so neither side runs on the other's stale pointer. Both
  // resets reach both sides at once, and at the 24 ns minimum each flag
  // rises inside the reset at either rate, because the word clock stops for
  // at most 8.13 ns in a rate switch. The exchange therefore only orders the
  // two releases.
  logic write_flag;
  logic read_flag;
  logic write_flag_seen_n;
  logic read_flag_seen_n;
  logic write_waiting;
  logic read_waiting;
  logic write_run;
  logic read_run;

  always_ff @(posedge write_clock) begin
    write_flag <= ~write_reset_n;
  end

  always_ff @(posedge read_clock) begin
    read_flag <= ~read_reset_n;
  end

  reset_sync u_read_flag_sync (
    .clock       (write_clock),
    .test_mode   (test_mode),
    .reset_in_n  (~read_flag),
    .reset_out_n (read_flag_seen_n)
  );

  reset_sync u_write_flag_sync (
    .clock       (read_clock),
    .test_mode   (test_mode),
    .reset_in_n  (~write_flag),
    .reset_out_n (write_flag_seen_n)
  );

  always_ff @(posedge write_clock) begin
    write_waiting <= (write_waiting | ~write_reset_n) & read_flag_seen_n;
  end

  always_ff @(posedge read_clock) begin
    read_waiting <= (read_waiting | ~read_reset_n) & write_flag_seen_n;
  end

  assign write_run = write_reset_n & read_flag_seen_n & ~write_waiting;
  assign read_run  = read_reset_n & write_flag_seen_n & ~read_waiting;

  // ------------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------------
  logic [3:0]       write_pointer;
  logic [3:0]       write_gray;
  logic [7:0][79:0] storage;
  logic [7:0]       entry_clock;

  always_ff @(posedge write_clock) begin
    if (!write_run) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray    <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
    end
  end

  // The read side pops in every core cycle and the core clock is the faster
  // one, so occupancy stays at a few words and the write needs no full flag.
  for (genvar e = 0; e < 8; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clock       (write_clock),
      .enable      (~write_run | (write_valid && write_pointer[2:0] == 3'(e))),
      .test_enable (test_enable),
      .gated_clock (entry_clock[e])
    );

    logic [79:0] entry_word;

    always_ff @(posedge entry_clock[e]) begin
      if (!write_run) begin
        entry_word <= '0;
      end else begin
        entry_word <= write_data;
      end
    end

    assign storage[e] = entry_word;
  end

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] write_gray_seen;
  logic       empty;
  logic       word_valid;

  for (genvar b = 0; b < 4; b++) begin : g_pointer_sync
    sync_bit u_sync (
      .clock    (read_clock),
      .reset_n  (read_run),
      .data_in  (write_gray[b]),
      .data_out (write_gray_seen[b])
    );
  end

  assign empty = read_gray == write_gray_seen;

  always_ff @(posedge read_clock) begin
    if (!read_run) begin
      read_pointer <= '0;
      read_gray    <= '0;
      smp_data     <= '0;
      word_valid   <= 1'b0;
    end else begin
      word_valid <= ~empty;
      if (!empty) begin
        read_pointer <= read_pointer + 4'd1;
        read_gray    <= (read_pointer + 4'd1) ^ ((read_pointer + 4'd1) >> 1);
        smp_data     <= storage[read_pointer[2:0]];
      end
    end
  end

  // The valid register clears only at the first core edge after a reset is
  // asserted, so for part of a cycle it would still show a word from before
  // the flush. It is gated by the read side's synchronized reset, which is
  // asserted at once, to keep smp_valid low from the start of either reset.
  assign smp_valid = word_valid & read_reset_n;

endmodule
