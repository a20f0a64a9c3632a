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
  input  logic [5:0]  flip_errors,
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

  logic       snapshot_clock;
  logic [5:0] symbol_increment;
  logic [5:0] eye0_increment;
  logic [5:0] eye1_increment;
  logic [5:0] eye2_increment;
  logic [5:0] flip_increment;

  clock_gate u_snapshot_gate (
    .clock       (clock),
    .enable      (snapshot | ~reset_n),
    .test_enable (test_enable),
    .gated_clock (snapshot_clock)
  );

  // only locked words count
  assign symbol_increment = word_valid ? symbol_errors : 6'd0;
  assign eye0_increment   = word_valid ? eye0_errors : 6'd0;
  assign eye1_increment   = word_valid ? eye1_errors : 6'd0;
  assign eye2_increment   = word_valid ? eye2_errors : 6'd0;
  assign flip_increment   = word_valid ? flip_errors : 6'd0;

  split_accumulator #(.WIDTH(48), .INCREMENT_WIDTH(1)) u_words (
    .clock          (clock),
    .reset_n        (reset_n),
    .snapshot_clock (snapshot_clock),
    .increments     (word_valid),
    .clear          (clear),
    .snapshot       (words_snapshot)
  );

  split_accumulator #(.WIDTH(48), .INCREMENT_WIDTH(6)) u_symbol (
    .clock          (clock),
    .reset_n        (reset_n),
    .snapshot_clock (snapshot_clock),
    .increments     (symbol_increment),
    .clear          (clear),
    .snapshot       (symbol_snapshot)
  );

  split_accumulator #(.WIDTH(48), .INCREMENT_WIDTH(6)) u_eye0 (
    .clock          (clock),
    .reset_n        (reset_n),
    .snapshot_clock (snapshot_clock),
    .increments     (eye0_increment),
    .clear          (clear),
    .snapshot       (eye0_snapshot)
  );

  split_accumulator #(.WIDTH(48), .INCREMENT_WIDTH(6)) u_eye1 (
    .clock          (clock),
    .reset_n        (reset_n),
    .snapshot_clock (snapshot_clock),
    .increments     (eye1_increment),
    .clear          (clear),
    .snapshot       (eye1_snapshot)
  );

  split_accumulator #(.WIDTH(48), .INCREMENT_WIDTH(6)) u_eye2 (
    .clock          (clock),
    .reset_n        (reset_n),
    .snapshot_clock (snapshot_clock),
    .increments     (eye2_increment),
    .clear          (clear),
    .snapshot       (eye2_snapshot)
  );

  // Gray bit errors: the middle eye flips the high bit, an outer eye the low
  split_accumulator #(.WIDTH(48), .ROWS(2), .INCREMENT_WIDTH(6)) u_bits (
    .clock          (clock),
    .reset_n        (reset_n),
    .snapshot_clock (snapshot_clock),
    .increments     ({eye1_increment, flip_increment}),
    .clear          (clear),
    .snapshot       (bit_snapshot)
  );

  split_accumulator #(.WIDTH(32), .INCREMENT_WIDTH(1)) u_relocks (
    .clock          (clock),
    .reset_n        (reset_n),
    .snapshot_clock (snapshot_clock),
    .increments     (relock),
    .clear          (clear),
    .snapshot       (relocks_snapshot)
  );

endmodule
