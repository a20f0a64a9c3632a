// ============================================================================
// level_stats.sv : per-class count, sum and sum of squares
// ============================================================================

module level_stats (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                test_enable,
  input  logic                word_valid,
  input  logic [79:0]         entries,
  input  logic                snapshot,
  input  logic                clear,
  output logic [15:0][35:0]   count_snapshot,
  output logic [15:0][41:0]   sum_snapshot,
  output logic [15:0][47:0]   squares_snapshot
);

  // ------------------------------------------------------------------------
  // Stage 1: one-hot classes, square codes
  // ------------------------------------------------------------------------
  logic [7:0][15:0] select_1;
  logic [7:0][5:0]  code_1;
  logic [7:0][11:0] square_1;
  logic [1:0]       snapshot_delay;
  logic [1:0]       clear_delay;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      select_1 <= '0;
      code_1   <= '0;
      square_1 <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        select_1[i] <= word_valid ? 16'd1 << entries[10*i+6 +: 4] : 16'd0;
        code_1[i]   <= entries[10*i +: 6];
        square_1[i] <= entries[10*i +: 6] * entries[10*i +: 6];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: per-class sums over each half word
  // ------------------------------------------------------------------------
  logic [15:0][1:0][2:0]  count_2;
  logic [15:0][1:0][7:0]  sum_2;
  logic [15:0][1:0][7:0]  squares_low_2;
  logic [15:0][1:0][7:0]  squares_high_2;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count_2   <= '0;
      sum_2     <= '0;
      squares_low_2  <= '0;
      squares_high_2 <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        for (int h = 0; h < 2; h++) begin
          count_2[c][h]   <= class_count(c, select_1[4*h +: 4]);
          sum_2[c][h]     <= class_sum(c, select_1[4*h +: 4], code_1[4*h +: 4]);
          squares_low_2[c][h]  <= class_squares(c, select_1[4*h +: 4], square_1[4*h +: 4], 1'b0);
          squares_high_2[c][h] <= class_squares(c, select_1[4*h +: 4], square_1[4*h +: 4], 1'b1);
        end
      end
    end
  end

  function automatic logic [2:0] class_count(input int c, input logic [3:0][15:0] selects);
    logic [2:0] total;
    total = '0;
    for (int i = 0; i < 4; i++) begin
      total = total + 3'(selects[i][c]);
    end
    return total;
  endfunction

  function automatic logic [7:0] class_sum(input int c, input logic [3:0][15:0] selects,
                                           input logic [3:0][5:0] codes);
    logic [7:0] total;
    total = '0;
    for (int i = 0; i < 4; i++) begin
      total = total + (selects[i][c] ? 8'(codes[i]) : 8'd0);
    end
    return total;
  endfunction

  // Squares are summed as two six-bit halves, which the accumulator adds at
  // their weights, to keep the carry chain of this stage short.
  function automatic logic [7:0] class_squares(input int c, input logic [3:0][15:0] selects,
                                               input logic [3:0][11:0] squares, input logic upper);
    logic [7:0] total;
    total = '0;
    for (int i = 0; i < 4; i++) begin
      total = total + (selects[i][c] ? 8'(upper ? squares[i][11:6] : squares[i][5:0]) : 8'd0);
    end
    return total;
  endfunction

  // ------------------------------------------------------------------------
  // Commands, delayed to meet the words they bound
  // ------------------------------------------------------------------------
  logic snapshot_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      snapshot_delay <= '0;
      clear_delay    <= '0;
    end else begin
      snapshot_delay <= {snapshot_delay[0], snapshot};
      clear_delay    <= {clear_delay[0], clear};
    end
  end

  clock_gate u_snapshot_gate (
    .clock       (clock),
    .enable      (snapshot_delay[1] | ~reset_n),
    .test_enable (test_enable),
    .gated_clock (snapshot_clock)
  );

  // ------------------------------------------------------------------------
  // Accumulators
  // ------------------------------------------------------------------------
  for (genvar c = 0; c < 16; c++) begin : g_class
    split_accumulator #(.WIDTH(36), .ROWS(2), .INCREMENT_WIDTH(3)) u_count (
      .clock          (clock),
      .reset_n        (reset_n),
      .snapshot_clock (snapshot_clock),
      .increments     (count_2[c]),
      .clear          (clear_delay[1]),
      .snapshot       (count_snapshot[c])
    );

    split_accumulator #(.WIDTH(42), .ROWS(2), .INCREMENT_WIDTH(8)) u_sum (
      .clock          (clock),
      .reset_n        (reset_n),
      .snapshot_clock (snapshot_clock),
      .increments     (sum_2[c]),
      .clear          (clear_delay[1]),
      .snapshot       (sum_snapshot[c])
    );

    split_accumulator #(.WIDTH(48), .ROWS(4), .INCREMENT_WIDTH(14)) u_squares (
      .clock          (clock),
      .reset_n        (reset_n),
      .snapshot_clock (snapshot_clock),
      .increments     ({{squares_high_2[c][1], 6'd0}, {squares_high_2[c][0], 6'd0},
                          14'(squares_low_2[c][1]), 14'(squares_low_2[c][0])}),
      .clear          (clear_delay[1]),
      .snapshot       (squares_snapshot[c])
    );
  end

endmodule
