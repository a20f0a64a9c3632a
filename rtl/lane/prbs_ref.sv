// ============================================================================
// prbs_ref.sv : self-seeded PRBS reference and lock control
// ============================================================================

module prbs_ref (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        pattern,
  input  logic        restart,
  input  logic        hold,
  input  logic [95:0] symbols,
  input  logic [5:0]  symbol_errors,
  output logic [95:0] reference,
  output logic [1:0]  previous_last,
  output logic        locked,
  output logic        relock,
  output logic        locked_status
);

  // ------------------------------------------------------------------------
  // Stream masks
  // ------------------------------------------------------------------------
  // Position p of the table is stream bit t-31+p, where t is the first bit
  // of the next word. Each entry marks the history bits whose XOR gives that
  // bit; history[i] holds bit t-1-i.
  function automatic logic [126:0][30:0] stream_masks(input logic long_pattern);
    logic [126:0][30:0] masks;
    for (int p = 0; p < 127; p++) begin
      if (p < 31) begin
        masks[p] = 31'(1) << (30 - p);
      end else if (long_pattern) begin
        masks[p] = masks[p-28] ^ masks[p-31];
      end else begin
        masks[p] = masks[p-1] ^ masks[p-2] ^ masks[p-12] ^ masks[p-13];
      end
    end
    return masks;
  endfunction

  localparam logic [126:0][30:0] MASKS_13 = stream_masks(1'b0);
  localparam logic [126:0][30:0] MASKS_31 = stream_masks(1'b1);

  // ------------------------------------------------------------------------
  // Next word from the history
  // ------------------------------------------------------------------------
  logic [30:0] history;
  logic [30:0] seed_history;
  logic [30:0] source;
  logic [95:0] next_13;
  logic [95:0] next_31;
  logic [30:0] history_13;
  logic [30:0] history_31;
  logic        seed_request;
  logic        take_seed;

  // seed: received levels back to stream bits
  for (genvar i = 0; i < 31; i++) begin : g_seed
    if (i % 2 == 0) begin : g_lsb
      assign seed_history[i] = symbols[95-i] ^ symbols[94-i];
    end else begin : g_msb
      assign seed_history[i] = symbols[96-i];
    end
  end

  assign take_seed = seed_request & ~hold;
  assign source    = take_seed ? seed_history : history;

  // Levels come out in plain binary: the high bit is the first stream bit
  // of the pair, the low bit the XOR of both.
  for (genvar j = 0; j < 48; j++) begin : g_symbol
    assign next_13[2*j+1] = ^(source & MASKS_13[31+2*j]);
    assign next_13[2*j]   = ^(source & (MASKS_13[31+2*j] ^ MASKS_13[32+2*j]));
    assign next_31[2*j+1] = ^(source & MASKS_31[31+2*j]);
    assign next_31[2*j]   = ^(source & (MASKS_31[31+2*j] ^ MASKS_31[32+2*j]));
  end

  for (genvar i = 0; i < 31; i++) begin : g_history
    assign history_13[i] = ^(source & MASKS_13[126-i]);
    assign history_31[i] = ^(source & MASKS_31[126-i]);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      history       <= '0;
      reference     <= '0;
      previous_last <= '0;
    end else begin
      history       <= pattern ? history_31 : history_13;
      reference     <= pattern ? next_31 : next_13;
      previous_last <= reference[95:94];
    end
  end

  // ------------------------------------------------------------------------
  // Lock state, judged on the counted stage
  // ------------------------------------------------------------------------
  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    VERIFY = 2'd1,
    LOCKED = 2'd2
  } lock_state_t;

  lock_state_t state;
  logic [1:0]  word_count;
  logic [1:0]  seed_tag;
  logic        clean_word;
  logic        bad_word;
  logic        lose_lock;
  logic        fail_verify;

  assign clean_word  = symbol_errors == 6'd0;
  assign bad_word    = symbol_errors >= 6'd8;
  assign locked      = state == LOCKED;
  assign fail_verify = state == VERIFY && !clean_word;
  assign lose_lock   = locked && bad_word && word_count == 2'd3;
  assign relock      = lose_lock && !restart;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      seed_tag     <= '0;
      seed_request <= 1'b1;
    end else begin
      seed_tag     <= restart ? 2'b00 : {seed_tag[0], take_seed};
      seed_request <= restart || fail_verify || lose_lock || (seed_request && !take_seed);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state      <= SEARCH;
      word_count <= '0;
    end else if (restart) begin
      state      <= SEARCH;
      word_count <= '0;
    end else begin
      case (state)
        SEARCH: begin
          if (seed_tag[1]) begin
            state      <= VERIFY;
            word_count <= '0;
          end
        end
        VERIFY: begin
          if (!clean_word) begin
            state <= SEARCH;
          end else if (word_count == 2'd3) begin
            state      <= LOCKED;
            word_count <= '0;
          end else begin
            word_count <= word_count + 2'd1;
          end
        end
        LOCKED: begin
          if (!bad_word) begin
            word_count <= '0;
          end else if (word_count == 2'd3) begin
            state      <= SEARCH;
            word_count <= '0;
          end else begin
            word_count <= word_count + 2'd1;
          end
        end
        default: begin
          state      <= SEARCH;
          word_count <= '0;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      locked_status <= 1'b0;
    end else begin
      locked_status <= locked;
    end
  end

endmodule
