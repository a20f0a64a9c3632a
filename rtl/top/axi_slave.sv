// ============================================================================
// axi_slave.sv : AXI4-Lite port, one transfer at a time
// ============================================================================

module axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        access_top,
  output logic        access_lane,
  output logic        access_write,
  output logic [12:2] access_address,
  output logic [31:0] access_wdata,
  input  logic        top_done,
  input  logic        top_error,
  input  logic [31:0] top_rdata,
  input  logic        lane_done,
  input  logic        lane_error,
  input  logic [31:0] lane_rdata,
  input  logic        core_access,
  input  logic        core_reset_n
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // --------------------------------------------------------------------------
  // Channel capture
  // --------------------------------------------------------------------------
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [15:0] read_address;
  logic        write_address_take;
  logic        write_data_take;
  logic        read_address_take;
  logic        start_write;
  logic        start_read;

  assign write_address_take = s_axi_awvalid && s_axi_awready;
  assign write_data_take    = s_axi_wvalid && s_axi_wready;
  assign read_address_take  = s_axi_arvalid && s_axi_arready;

  always_ff @(posedge clk) begin
    if (write_address_take) begin
      write_address <= s_axi_awaddr;
    end
    if (write_data_take) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (read_address_take) begin
      read_address <= s_axi_araddr;
    end
  end

  logic write_address_held_next;
  logic write_data_held_next;
  logic read_address_held_next;

  assign write_address_held_next = (write_address_held && !start_write) || write_address_take;
  assign write_data_held_next    = (write_data_held && !start_write) || write_data_take;
  assign read_address_held_next  = (read_address_held && !start_read) || read_address_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      read_address_held  <= 1'b0;
      s_axi_awready      <= 1'b0;
      s_axi_wready       <= 1'b0;
      s_axi_arready      <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held    <= write_data_held_next;
      read_address_held  <= read_address_held_next;
      s_axi_awready      <= !write_address_held_next;
      s_axi_wready       <= !write_data_held_next;
      s_axi_arready      <= !read_address_held_next;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer start and decode
  // --------------------------------------------------------------------------
  // A complete write goes ahead of a pending read, so a read of the register
  // just written returns the new value.
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   transfer_write;

  assign start_write = (state == IDLE) && write_address_held && write_data_held;
  assign start_read  = (state == IDLE) && read_address_held && !(write_address_held && write_data_held);

  logic [15:0] address;
  logic        in_top;
  logic        in_lane;
  logic        decode_error;
  logic        strobe_error;

  assign address      = start_write ? write_address : read_address;
  assign in_top       = (address[15:5] == 11'd0) || (address[15:12] == 4'h1);
  assign in_lane      = (address[15:13] == 3'b010);
  assign decode_error = (address[1:0] != 2'b00) || !(in_top || in_lane);
  assign strobe_error = start_write && (write_strobe != 4'b1111);

  assign access_top     = (start_write || start_read) && in_top && !decode_error && !strobe_error;
  assign access_lane    = (start_write || start_read) && in_lane && !decode_error && !strobe_error;
  assign access_write   = start_write;
  assign access_address = address[12:2];
  assign access_wdata   = write_data;

  // --------------------------------------------------------------------------
  // Core resets behind an accepted access
  // --------------------------------------------------------------------------
  // A core reset asserted after the top registers have taken the core's
  // answer, or before the access has started, would otherwise not reach the
  // response. Every assertion seen from the address handshake (for a write,
  // the later of address and data) to the response edge is kept, and turns
  // the response of a core access into SLVERR with data 0. Only an assertion
  // counts, so an access that starts in reset is still answered locally.
  logic core_reset_before;
  logic core_reset_rise;
  logic read_core_reset;
  logic write_core_reset;
  logic transfer_core;
  logic transfer_core_reset;

  assign core_reset_rise = !core_reset_n && !core_reset_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_before <= 1'b1;
      read_core_reset   <= 1'b0;
      write_core_reset  <= 1'b0;
    end else begin
      core_reset_before <= !core_reset_n;
      if (read_address_take) begin
        read_core_reset <= 1'b0;
      end else if (core_reset_rise) begin
        read_core_reset <= 1'b1;
      end
      if (write_address_take || write_data_take) begin
        write_core_reset <= 1'b0;
      end else if (core_reset_rise) begin
        write_core_reset <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  logic        target_done;
  logic        target_error;
  logic [31:0] target_rdata;
  logic        target_refused;

  assign target_done    = top_done || lane_done;
  assign target_refused = transfer_core && (transfer_core_reset || core_reset_rise);
  assign target_error   = top_done ? (top_error || target_refused) : lane_error;
  assign target_rdata   = top_done ? top_rdata : lane_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state               <= IDLE;
      transfer_write      <= 1'b0;
      transfer_core       <= 1'b0;
      transfer_core_reset <= 1'b0;
      s_axi_bvalid        <= 1'b0;
      s_axi_bresp         <= OKAY;
      s_axi_rvalid        <= 1'b0;
      s_axi_rresp         <= OKAY;
      s_axi_rdata         <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start_write || start_read) begin
            transfer_write      <= start_write;
            transfer_core       <= access_top && core_access;
            transfer_core_reset <= (start_write ? write_core_reset : read_core_reset) || core_reset_rise;
            if (decode_error || strobe_error) begin
              if (start_write) begin
                state        <= WRITE_RESPONSE;
                s_axi_bvalid <= 1'b1;
                s_axi_bresp  <= decode_error ? DECERR : SLVERR;
              end else begin
                state        <= READ_RESPONSE;
                s_axi_rvalid <= 1'b1;
                s_axi_rresp  <= DECERR;
                s_axi_rdata  <= 32'd0;
              end
            end else begin
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (core_reset_rise) begin
            transfer_core_reset <= 1'b1;
          end
          if (target_done) begin
            if (transfer_write) begin
              state        <= WRITE_RESPONSE;
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= target_error ? SLVERR : OKAY;
            end else begin
              state        <= READ_RESPONSE;
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= target_error ? SLVERR : OKAY;
              s_axi_rdata  <= target_error ? 32'd0 : target_rdata;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state        <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end
        default: begin
          if (s_axi_rready) begin
            state        <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
