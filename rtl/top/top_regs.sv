// ============================================================================
// top_regs.sv : top registers and register-clock side of core access
// ============================================================================

module top_regs #(
  parameter int SLOTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [12:2] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_core,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  output logic [2:0]  hist_lane,
  output logic [31:0] hist_words,

  output logic        core_request,
  output logic        core_write,
  output logic        core_window,
  output logic [9:0]  core_address,
  output logic [2:0]  core_command,
  input  logic        core_ready,
  input  logic        core_answer_valid,
  input  logic        core_answer_error,
  input  logic [31:0] core_answer_data
);

  localparam logic [31:0] ID_VALUE = 32'h5253_0100;

  localparam logic [2:0] ID_WORD     = 3'd0;
  localparam logic [2:0] CTRL_WORD   = 3'd1;
  localparam logic [2:0] STATUS_WORD = 3'd2;
  localparam logic [2:0] LANE_WORD   = 3'd3;
  localparam logic [2:0] WORDS_WORD  = 3'd4;
  localparam logic [2:0] COUNT_WORD  = 3'd5;
  localparam logic [2:0] HIGH_WORD   = 3'd6;
  localparam logic [2:0] SLOTS_WORD  = 3'd7;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic        window;
  logic [2:0]  word;
  logic        to_core;
  logic        local_error;
  logic [31:0] local_data;

  assign window = access_address[12];
  assign word   = access_address[4:2];

  // Accesses served by the core domain
  always_comb begin
    if (window) begin
      to_core = !access_write;
    end else begin
      case (word)
        CTRL_WORD:   to_core = access_write;
        STATUS_WORD: to_core = !access_write;
        COUNT_WORD:  to_core = !access_write;
        HIGH_WORD:   to_core = !access_write;
        default:     to_core = 1'b0;
      endcase
    end
  end

  assign access_core = to_core;

  // Accesses answered here, and core accesses while the core is in reset
  always_comb begin
    local_error = 1'b0;
    local_data  = 32'd0;
    if (window) begin
      local_error = 1'b1;
    end else begin
      case (word)
        ID_WORD: begin
          local_error = access_write;
          local_data  = ID_VALUE;
        end
        CTRL_WORD: begin
          local_error = !core_ready;
        end
        STATUS_WORD: begin
          local_error = access_write;
          local_data  = access_write ? 32'd0 : 32'h0000_0008;
        end
        LANE_WORD: begin
          local_data = {29'd0, hist_lane};
        end
        WORDS_WORD: begin
          local_data = hist_words;
        end
        SLOTS_WORD: begin
          local_error = access_write;
          local_data  = SLOTS;
        end
        default: begin
          local_error = 1'b1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic local_write;

  assign local_write = access_valid && access_write && !window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_lane  <= 3'd0;
      hist_words <= 32'd0;
    end else begin
      if (local_write && (word == LANE_WORD)) begin
        hist_lane <= access_wdata[2:0];
      end
      if (local_write && (word == WORDS_WORD)) begin
        hist_words <= access_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core access
  // --------------------------------------------------------------------------
  // The request is held for one cycle. An answer is taken only while the
  // core side is out of reset, so a reset of the core alone ends the access
  // with an error and a late answer is never used.
  logic core_pending;

  always_ff @(posedge clk) begin
    if (access_valid && to_core && core_ready) begin
      core_write   <= access_write;
      core_window  <= window;
      core_address <= window ? access_address[11:2] : {7'd0, word};
      core_command <= access_wdata[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_request <= 1'b0;
      core_pending <= 1'b0;
      access_done  <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= 32'd0;
    end else begin
      core_request <= 1'b0;
      access_done  <= 1'b0;
      if (access_valid) begin
        if (to_core && core_ready) begin
          core_request <= 1'b1;
          core_pending <= 1'b1;
        end else begin
          access_done  <= 1'b1;
          access_error <= local_error;
          access_rdata <= local_error ? 32'd0 : local_data;
        end
      end else if (core_pending) begin
        if (!core_ready) begin
          core_pending <= 1'b0;
          access_done  <= 1'b1;
          access_error <= 1'b1;
          access_rdata <= 32'd0;
        end else if (core_answer_valid) begin
          core_pending <= 1'b0;
          access_done  <= 1'b1;
          access_error <= core_answer_error;
          access_rdata <= core_answer_error ? 32'd0 : core_answer_data;
        end
      end
    end
  end

endmodule
