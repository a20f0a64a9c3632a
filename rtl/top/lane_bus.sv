// ============================================================================
// lane_bus.sv : shared register bus to the eight lanes
// ============================================================================

module lane_bus (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [12:2]  access_address,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic         access_error,
  output logic [31:0]  access_rdata,

  output logic [7:0]   csr_sel,
  output logic         csr_write,
  output logic [7:0]   csr_addr,
  output logic [31:0]  csr_wdata,
  input  logic [255:0] csr_rdata,
  input  logic [7:0]   csr_ack,
  input  logic [7:0]   csr_err
);

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------
  logic [2:0] lane;

  assign lane = access_address[12:10];

  always_ff @(posedge clk) begin
    if (access_valid) begin
      csr_write <= access_write;
      csr_addr  <= access_address[9:2];
    end
    if (access_valid && access_write) begin
      csr_wdata <= access_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Answer two cycles after the select
  // --------------------------------------------------------------------------
  logic [7:0] answer_lane;
  logic [2:0] expect_answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_sel       <= 8'd0;
      answer_lane   <= 8'd0;
      expect_answer <= 3'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        csr_sel[k] <= access_valid && (lane == k[2:0]);
      end
      if (access_valid) begin
        for (int k = 0; k < 8; k++) begin
          answer_lane[k] <= (lane == k[2:0]);
        end
      end else if (expect_answer[2]) begin
        answer_lane <= 8'd0;
      end
      expect_answer <= {expect_answer[1:0], access_valid};
    end
  end

  // Answer chain along the lane row, west to east
  // Each lane's answer is masked by its own select, so a lane that answers
  // out of turn, or after a reset of the register side, adds nothing.
  logic [33:0] chain [0:8];

  assign chain[0] = 34'd0;

  for (genvar k = 0; k < 8; k++) begin : g_chain
    assign chain[k+1] = chain[k] | ({csr_ack[k], csr_err[k], csr_rdata[32*k +: 32]} & {34{answer_lane[k]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done  <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= 32'd0;
    end else begin
      access_done <= expect_answer[2];
      if (expect_answer[2]) begin
        access_error <= !chain[8][33] || chain[8][32];
        access_rdata <= (chain[8][33] && !chain[8][32]) ? chain[8][31:0] : 32'd0;
      end
    end
  end

endmodule
