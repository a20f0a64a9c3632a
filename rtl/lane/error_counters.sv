// ============================================================================
// error_counters.sv : word, error and relock counters with snapshot
// ============================================================================

module error_counters (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        word_valid,
  input  logic [5:0]  symbol_errors,
  input  logic [5:0]  eye0_errors,
  input  logic [5:0]  eye1_errors,
  input  logic [5:0]  eye2_errors,
  input  logic [6:0]  bit_errors,
  input  logic        relock,
  input  logic        snapshot,
  input  logic        clear,
  output logic [47:0] words_snapshot,
  output logic [47:0] symbol_snapshot,
  output logic [47:0] eye0_snapshot,
  output logic [47:0] eye1_snapshot,
  output logic [47:0] eye2_snapshot,
  output logic [47:0] bit_snapshot,
  output logic [31:0] relocks_snapshot
);

  localparam int SEGMENTS = 3;

  logic       counting;
  logic       relock_increment;
  logic [5:0] symbol_increment;
  logic [5:0] eye0_increment;
  logic [5:0] eye1_increment;
  logic [5:0] eye2_increment;
  logic [6:0] bit_increment;

  // ------------------------------------------------------------------------
  // Commands, stepped one word per segment
  // ------------------------------------------------------------------------
  // The snapshot clocks stay enabled for one word after reset, when every
  // segment has been zero for a word.
  logic [SEGMENTS-1:0] snapshot_step;
  logic [SEGMENTS-1:0] clear_step;
  logic [SEGMENTS-2:0] snapshot_later;
  logic [SEGMENTS-2:0] clear_later;
  logic                reset_hold;
  logic [SEGMENTS-1:0] snapshot_clocks;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      snapshot_later <= '0;
      clear_later    <= '0;
    end else begin
      snapshot_later <= snapshot_step[SEGMENTS-2:0];
      clear_later    <= clear_step[SEGMENTS-2:0];
    end
  end

  always_ff @(posedge clock) begin
    reset_hold <= ~reset_n;
  end

  assign snapshot_step = {snapshot_later, snapshot};
  assign clear_step    = {clear_later, clear};

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    clock_gate u_snapshot_gate (
      .clock       (clock),
      .enable      (snapshot_step[k] | reset_hold),
      .test_enable (test_enable),
      .gated_clock (snapshot_clocks[k])
    );
  end

  // Only locked words count. Nothing counts in reset either, so that every
  // segment is zero after its second edge in reset.
  assign counting         = word_valid & reset_n;
  assign relock_increment = relock & reset_n;
  assign symbol_increment = counting ? symbol_errors : 6'd0;
  assign eye0_increment   = counting ? eye0_errors : 6'd0;
  assign eye1_increment   = counting ? eye1_errors : 6'd0;
  assign eye2_increment   = counting ? eye2_errors : 6'd0;
  assign bit_increment    = counting ? bit_errors : 7'd0;

  split_accumulator #(.WIDTH(48), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(1)) u_words (
    .clock           (clock),
    .reset_n         (reset_n),
    .snapshot_clocks (snapshot_clocks),
    .increments      (counting),
    .clear           (clear_step),
    .copy            (words_snapshot)
  );

  split_accumulator #(.WIDTH(48), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(6)) u_symbol (
    .clock           (clock),
    .reset_n         (reset_n),
    .snapshot_clocks (snapshot_clocks),
    .increments      (symbol_increment),
    .clear           (clear_step),
    .copy            (symbol_snapshot)
  );

  split_accumulator #(.WIDTH(48), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(6)) u_eye0 (
    .clock           (clock),
    .reset_n         (reset_n),
    .snapshot_clocks (snapshot_clocks),
    .increments      (eye0_increment),
    .clear           (clear_step),
    .copy            (eye0_snapshot)
  );

  split_accumulator #(.WIDTH(48), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(6)) u_eye1 (
    .clock           (clock),
    .reset_n         (reset_n),
    .snapshot_clocks (snapshot_clocks),
    .increments      (eye1_increment),
    .clear           (clear_step),
    .copy            (eye1_snapshot)
  );

  split_accumulator #(.WIDTH(48), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(6)) u_eye2 (
    .clock           (clock),
    .reset_n         (reset_n),
    .snapshot_clocks (snapshot_clocks),
    .increments      (eye2_increment),
    .clear           (clear_step),
    .copy            (eye2_snapshot)
  );

  split_accumulator #(.WIDTH(48), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(7)) u_bits (
    .clock           (clock),
    .reset_n         (reset_n),
    .snapshot_clocks (snapshot_clocks),
    .increments      (bit_increment),
    .clear           (clear_step),
    .copy            (bit_snapshot)
  );

  split_accumulator #(.WIDTH(32), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(1)) u_relocks (
    .clock           (clock),
    .reset_n         (reset_n),
    .snapshot_clocks (snapshot_clocks),
    .increments      (relock_increment),
    .clear           (clear_step),
    .copy            (relocks_snapshot)
  );

endmodule
