// ============================================================================
// level_stats.sv : per-class count, sum and sum of squares
// ============================================================================

module level_stats (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                test_enable,
  input  logic                word_valid,
  input  logic [79:0]         entries,
  input  logic [7:0][11:0]    squares,
  input  logic                snapshot,
  input  logic                clear,
  output logic [15:0][35:0]   count_snapshot,
  output logic [15:0][41:0]   sum_snapshot,
  output logic [15:0][47:0]   squares_snapshot
);

  localparam int SEGMENTS = 3;

  // ------------------------------------------------------------------------
  // Stage 1: class matches per sample pair, codes, squares and pair sums
  // ------------------------------------------------------------------------
  // Samples are taken in pairs. For each class a pair holds the first
  // sample only, the second only, or both, so stage 2 picks one of three
  // values where it would else add two masked ones. The squares take their
  // own copy of the matches to halve the load on each.
  logic [15:0][3:0] first_1;
  logic [15:0][3:0] second_1;
  logic [15:0][3:0] both_1;
  logic [15:0][3:0] first_square_1;
  logic [15:0][3:0] second_square_1;
  logic [15:0][3:0] both_square_1;
  logic [7:0][5:0]  code_1;
  logic [7:0][11:0] square_1;
  logic [3:0][6:0]  code_pair_1;
  logic [3:0][12:0] square_pair_1;
  logic [7:0][15:0] match;

  for (genvar i = 0; i < 8; i++) begin : g_sample
    assign match[i] = word_valid ? 16'd1 << entries[10*i+6 +: 4] : 16'd0;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      first_1         <= '0;
      second_1        <= '0;
      both_1          <= '0;
      first_square_1  <= '0;
      second_square_1 <= '0;
      both_square_1   <= '0;
      code_1          <= '0;
      square_1        <= '0;
      code_pair_1     <= '0;
      square_pair_1   <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        for (int g = 0; g < 4; g++) begin
          first_1[c][g]         <= match[2*g][c] & ~match[2*g+1][c];
          second_1[c][g]        <= ~match[2*g][c] & match[2*g+1][c];
          both_1[c][g]          <= match[2*g][c] & match[2*g+1][c];
          first_square_1[c][g]  <= match[2*g][c] & ~match[2*g+1][c];
          second_square_1[c][g] <= ~match[2*g][c] & match[2*g+1][c];
          both_square_1[c][g]   <= match[2*g][c] & match[2*g+1][c];
        end
      end
      for (int i = 0; i < 8; i++) begin
        code_1[i]   <= entries[10*i +: 6];
        square_1[i] <= squares[i];
      end
      for (int g = 0; g < 4; g++) begin
        code_pair_1[g]   <= 7'(entries[20*g +: 6]) + 7'(entries[20*g+10 +: 6]);
        square_pair_1[g] <= 13'(squares[2*g]) + 13'(squares[2*g+1]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: per-class totals of the word
  // ------------------------------------------------------------------------
  logic [15:0][3:0]  count_2;
  logic [15:0][8:0]  sum_2;
  logic [15:0][9:0]  squares_low_2;
  logic [15:0][6:0]  squares_high_2;

  // Squares are summed as the low byte and the bits above it, which the
  // accumulator adds at their weights, to keep the carry chains of this
  // stage short.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count_2        <= '0;
      sum_2          <= '0;
      squares_low_2  <= '0;
      squares_high_2 <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        count_2[c]        <= class_count(first_1[c], second_1[c], both_1[c]);
        sum_2[c]          <= class_sum(first_1[c], second_1[c], both_1[c]);
        squares_low_2[c]  <= class_squares_low(first_square_1[c], second_square_1[c], both_square_1[c]);
        squares_high_2[c] <= class_squares_high(first_square_1[c], second_square_1[c], both_square_1[c]);
      end
    end
  end

  function automatic logic [3:0] class_count(input logic [3:0] first, input logic [3:0] second,
                                             input logic [3:0] both);
    logic [3:0] total;
    total = '0;
    for (int g = 0; g < 4; g++) begin
      total = total + {2'd0, both[g], first[g] | second[g]};
    end
    return total;
  endfunction

  // the three choices of a pair are exclusive, so they merge by OR
  function automatic logic [8:0] class_sum(input logic [3:0] first, input logic [3:0] second,
                                           input logic [3:0] both);
    logic [8:0] total;
    logic [6:0] pick;
    total = '0;
    for (int g = 0; g < 4; g++) begin
      pick  = ({7{first[g]}} & 7'(code_1[2*g]))
            | ({7{second[g]}} & 7'(code_1[2*g+1]))
            | ({7{both[g]}} & code_pair_1[g]);
      total = total + 9'(pick);
    end
    return total;
  endfunction

  function automatic logic [12:0] class_square_pick(input int g, input logic first,
                                                    input logic second, input logic both);
    return ({13{first}} & 13'(square_1[2*g]))
         | ({13{second}} & 13'(square_1[2*g+1]))
         | ({13{both}} & square_pair_1[g]);
  endfunction

  function automatic logic [9:0] class_squares_low(input logic [3:0] first, input logic [3:0] second,
                                                   input logic [3:0] both);
    logic [9:0]  total;
    logic [12:0] pick;
    total = '0;
    for (int g = 0; g < 4; g++) begin
      pick  = class_square_pick(g, first[g], second[g], both[g]);
      total = total + 10'(pick[7:0]);
    end
    return total;
  endfunction

  function automatic logic [6:0] class_squares_high(input logic [3:0] first, input logic [3:0] second,
                                                    input logic [3:0] both);
    logic [6:0]  total;
    logic [12:0] pick;
    total = '0;
    for (int g = 0; g < 4; g++) begin
      pick  = class_square_pick(g, first[g], second[g], both[g]);
      total = total + 7'(pick[12:8]);
    end
    return total;
  endfunction

  // ------------------------------------------------------------------------
  // Commands, delayed to meet the words they bound
  // ------------------------------------------------------------------------
  // Segment k acts k words after segment 0. The snapshot clocks stay enabled
  // for one word after reset, when every segment has been zero for a word.
  logic [SEGMENTS:0]   snapshot_delay;
  logic [SEGMENTS:0]   clear_delay;
  logic                reset_hold;
  logic [SEGMENTS-1:0] snapshot_clocks;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      snapshot_delay <= '0;
      clear_delay    <= '0;
    end else begin
      snapshot_delay <= {snapshot_delay[SEGMENTS-1:0], snapshot};
      clear_delay    <= {clear_delay[SEGMENTS-1:0], clear};
    end
  end

  always_ff @(posedge clock) begin
    reset_hold <= ~reset_n;
  end

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    clock_gate u_snapshot_gate (
      .clock       (clock),
      .enable      (snapshot_delay[k+1] | reset_hold),
      .test_enable (test_enable),
      .gated_clock (snapshot_clocks[k])
    );
  end

  // ------------------------------------------------------------------------
  // Accumulators
  // ------------------------------------------------------------------------
  for (genvar c = 0; c < 16; c++) begin : g_class
    split_accumulator #(.WIDTH(36), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(4)) u_count (
      .clock           (clock),
      .reset_n         (reset_n),
      .snapshot_clocks (snapshot_clocks),
      .increments      (count_2[c]),
      .clear           (clear_delay[SEGMENTS:1]),
      .copy            (count_snapshot[c])
    );

    split_accumulator #(.WIDTH(42), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(9)) u_sum (
      .clock           (clock),
      .reset_n         (reset_n),
      .snapshot_clocks (snapshot_clocks),
      .increments      (sum_2[c]),
      .clear           (clear_delay[SEGMENTS:1]),
      .copy            (sum_snapshot[c])
    );

    split_accumulator #(.WIDTH(48), .SEGMENTS(SEGMENTS), .ROWS(2), .INCREMENT_WIDTH(15)) u_squares (
      .clock           (clock),
      .reset_n         (reset_n),
      .snapshot_clocks (snapshot_clocks),
      .increments      ({{squares_high_2[c], 8'd0}, 15'(squares_low_2[c])}),
      .clear           (clear_delay[SEGMENTS:1]),
      .copy            (squares_snapshot[c])
    );
  end

endmodule
