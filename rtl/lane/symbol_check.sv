// ============================================================================
// symbol_check.sv : symbol compare, error counts and sample classes
// ============================================================================

module symbol_check (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [95:0]      symbols,
  input  logic [47:0]      samples,
  input  logic [95:0]      reference,
  input  logic [1:0]       previous_last,
  output logic [5:0]       symbol_errors,
  output logic [5:0]       eye0_errors,
  output logic [5:0]       eye1_errors,
  output logic [5:0]       eye2_errors,
  output logic [6:0]       bit_errors,
  output logic [79:0]      entries,
  output logic [7:0][11:0] squares
);

  // ------------------------------------------------------------------------
  // Per-symbol flags
  // ------------------------------------------------------------------------
  // Eye k is crossed when exactly one of the two levels lies above it. A
  // Gray low-bit flip is a crossing of exactly one of the outer eyes.
  logic [47:0] symbol_flag;
  logic [47:0] eye0_flag;
  logic [47:0] eye1_flag;
  logic [47:0] eye2_flag;
  logic [47:0] flip_flag;

  for (genvar j = 0; j < 48; j++) begin : g_flag
    logic [1:0] received;
    logic [1:0] expected;

    assign received       = symbols[2*j +: 2];
    assign expected       = reference[2*j +: 2];
    assign eye0_flag[j]   = (received != 2'd0) ^ (expected != 2'd0);
    assign eye1_flag[j]   = received[1] ^ expected[1];
    assign eye2_flag[j]   = (received == 2'd3) ^ (expected == 2'd3);
    assign symbol_flag[j] = received != expected;
    assign flip_flag[j]   = eye0_flag[j] ^ eye2_flag[j];
  end

  // ------------------------------------------------------------------------
  // Stage 2: counts per group of eight symbols
  // ------------------------------------------------------------------------
  logic [5:0][3:0] symbol_group;
  logic [5:0][3:0] eye0_group;
  logic [5:0][3:0] eye1_group;
  logic [5:0][3:0] eye2_group;
  logic [5:0][3:0] flip_group;
  logic [79:0]     entries_2;

  function automatic logic [3:0] count_eight(input logic [7:0] flags);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(flags[i]);
    end
    return total;
  endfunction

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      symbol_group <= '0;
      eye0_group   <= '0;
      eye1_group   <= '0;
      eye2_group   <= '0;
      flip_group   <= '0;
    end else begin
      for (int g = 0; g < 6; g++) begin
        symbol_group[g] <= count_eight(symbol_flag[8*g +: 8]);
        eye0_group[g]   <= count_eight(eye0_flag[8*g +: 8]);
        eye1_group[g]   <= count_eight(eye1_flag[8*g +: 8]);
        eye2_group[g]   <= count_eight(eye2_flag[8*g +: 8]);
        flip_group[g]   <= count_eight(flip_flag[8*g +: 8]);
      end
    end
  end

  // entry: previous level, current level, code
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entries_2 <= '0;
    end else begin
      entries_2[9:0] <= {previous_last, reference[1:0], samples[5:0]};
      for (int i = 1; i < 8; i++) begin
        entries_2[10*i +: 10] <= {reference[12*i-2 +: 2], reference[12*i +: 2], samples[6*i +: 6]};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: word totals
  // ------------------------------------------------------------------------
  function automatic logic [5:0] count_word(input logic [5:0][3:0] groups);
    logic [5:0] total;
    total = '0;
    for (int g = 0; g < 6; g++) begin
      total = total + 6'(groups[g]);
    end
    return total;
  endfunction

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      symbol_errors <= '0;
      eye0_errors   <= '0;
      eye1_errors   <= '0;
      eye2_errors   <= '0;
      bit_errors    <= '0;
      entries       <= '0;
      squares       <= '0;
    end else begin
      symbol_errors <= count_word(symbol_group);
      eye0_errors   <= count_word(eye0_group);
      eye1_errors   <= count_word(eye1_group);
      eye2_errors   <= count_word(eye2_group);
      // Gray bit errors: the middle eye flips the high bit, an outer eye the low
      bit_errors    <= 7'(count_word(eye1_group)) + 7'(count_word(flip_group));
      entries       <= entries_2;
      for (int i = 0; i < 8; i++) begin
        squares[i] <= entries_2[10*i +: 6] * entries_2[10*i +: 6];
      end
    end
  end

endmodule
