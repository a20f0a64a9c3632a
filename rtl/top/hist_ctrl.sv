// ============================================================================
// hist_ctrl.sv : histogram run, clear and window read control
// ============================================================================

module hist_ctrl #(
  parameter int SLOTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             access_request,
  input  logic             access_write,
  input  logic             access_window,
  input  logic [9:0]       access_address,
  input  logic [2:0]       access_command,
  input  logic [2:0]       hist_lane,
  input  logic [31:0]      hist_words,
  output logic             core_ready,
  output logic             answer_valid,
  output logic             answer_error,
  output logic [31:0]      answer_data,

  input  logic             root_valid,
  input  logic [2:0]       root_tag,
  output logic [2:0]       run_lane,
  output logic             bin_word,

  output logic             read_valid,
  output logic [9:0]       read_bin,
  output logic             clear_write,
  output logic [6:0]       clear_row,
  output logic             clear_flags,
  input  logic [SLOTS-1:0] saturated,

  input  logic             sum_valid,
  input  logic [34:0]      sum
);

  localparam logic [9:0] STATUS_WORD = 10'd2;
  localparam logic [9:0] COUNT_WORD  = 10'd5;
  localparam logic [9:0] HIGH_WORD   = 10'd6;

  // --------------------------------------------------------------------------
  // Request edge
  // --------------------------------------------------------------------------
  // The request is one register-clock cycle long, so it spans two core
  // cycles and is taken on its rising edge. The edge register has no reset,
  // to avoid a false edge when the core leaves reset under a live request.
  logic request_seen;
  logic request_edge;

  always_ff @(posedge clk) begin
    request_seen <= access_request;
  end

  assign request_edge = access_request && !request_seen;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  logic       running;
  logic       done;
  logic       clearing;
  logic [1:0] clear_tail;
  logic       clear_busy;
  logic       engine_busy;
  logic       command_single;
  logic       command_refused;
  logic       start_command;
  logic       stop_command;
  logic       clear_command;
  logic       window_read;
  logic       window_refused;

  assign clear_busy  = clearing || (|clear_tail);
  assign engine_busy = running || clear_busy;

  assign command_single  = (access_command == 3'b000) || (access_command == 3'b001) || (access_command == 3'b010) || (access_command == 3'b100);
  assign command_refused = !command_single || (engine_busy && (access_command[0] || access_command[2]));

  assign start_command = request_edge && access_write && !command_refused && access_command[0];
  assign stop_command  = request_edge && access_write && !command_refused && access_command[1];
  assign clear_command = request_edge && access_write && !command_refused && access_command[2];

  assign window_read    = request_edge && !access_write && access_window;
  assign window_refused = engine_busy;

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  logic [31:0] count;
  logic [31:0] remaining;
  logic        last_word;

  assign bin_word = running && root_valid && (root_tag == run_lane);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      done      <= 1'b0;
      run_lane  <= 3'd0;
      remaining <= 32'd0;
      last_word <= 1'b0;
      count     <= 32'd0;
    end else begin
      if (start_command) begin
        running   <= (hist_words != 32'd0);
        done      <= (hist_words == 32'd0);
        run_lane  <= hist_lane;
        remaining <= hist_words;
        last_word <= (hist_words == 32'd1);
        count     <= 32'd0;
      end else begin
        if (stop_command || (bin_word && last_word)) begin
          running <= 1'b0;
        end
        if ((stop_command && running) || (bin_word && last_word)) begin
          done <= 1'b1;
        end
        if (bin_word) begin
          remaining <= remaining - 32'd1;
          last_word <= (remaining == 32'd2);
          count     <= count + 32'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clear
  // --------------------------------------------------------------------------
  // CLEARING stays up two cycles past the last row, which is the time the
  // slots take to write it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b0;
      clear_row   <= 7'd0;
      clear_tail  <= 2'b00;
      clear_flags <= 1'b0;
    end else begin
      clear_flags <= clear_command;
      clear_tail  <= {clear_tail[0], clearing};
      if (clear_command) begin
        clearing  <= 1'b1;
        clear_row <= 7'd0;
      end else if (clearing) begin
        clear_row <= clear_row + 7'd1;
        if (clear_row == 7'd127) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  assign clear_write = clearing;

  // --------------------------------------------------------------------------
  // Window read
  // --------------------------------------------------------------------------
  logic [2:0] high;

  always_ff @(posedge clk) begin
    if (window_read) begin
      read_bin <= access_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      high       <= 3'd0;
    end else begin
      read_valid <= window_read && !window_refused;
      if (sum_valid) begin
        high <= sum[34:32];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Answers
  // --------------------------------------------------------------------------
  logic [7:0]  saturated_field;
  logic [31:0] status_word;
  logic [31:0] read_word;

  for (genvar i = 0; i < 8; i++) begin : g_saturated
    if (i < SLOTS) begin : g_slot
      assign saturated_field[i] = saturated[i];
    end else begin : g_none
      assign saturated_field[i] = 1'b0;
    end
  end

  assign status_word = {16'd0, saturated_field, 5'd0, done, clear_busy, running};

  always_comb begin
    case (access_address)
      STATUS_WORD: read_word = status_word;
      COUNT_WORD:  read_word = count;
      HIGH_WORD:   read_word = {29'd0, high};
      default:     read_word = 32'd0;
    endcase
  end

  // A new request clears the last answer in the same edge, before the
  // register clock side can sample it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready   <= 1'b0;
      answer_valid <= 1'b0;
      answer_error <= 1'b0;
      answer_data  <= 32'd0;
    end else begin
      core_ready <= 1'b1;
      if (request_edge) begin
        if (access_write) begin
          answer_valid <= 1'b1;
          answer_error <= command_refused;
          answer_data  <= 32'd0;
        end else if (access_window) begin
          answer_valid <= window_refused;
          answer_error <= window_refused;
          answer_data  <= 32'd0;
        end else begin
          answer_valid <= 1'b1;
          answer_error <= 1'b0;
          answer_data  <= read_word;
        end
      end else if (sum_valid) begin
        answer_valid <= 1'b1;
        answer_error <= 1'b0;
        answer_data  <= sum[31:0];
      end
    end
  end

endmodule
