// ============================================================================
// lane_select.sv : registered 8:1 sample bus tree with lane tags
// ============================================================================

module lane_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   lane,
  input  logic [7:0]   lane_valid,
  input  logic [639:0] lane_data,
  output logic         root_valid,
  output logic [2:0]   root_tag,
  output logic [79:0]  root_data
);

  // --------------------------------------------------------------------------
  // Leaves, one above each lane
  // --------------------------------------------------------------------------
  logic [7:0]  leaf_valid;
  logic [79:0] leaf_data [0:7];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      leaf_data[k] <= lane_data[80*k +: 80];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= 8'd0;
    end else begin
      leaf_valid <= lane_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Pairs (0,1), (2,3), (4,5), (6,7)
  // --------------------------------------------------------------------------
  // The leaf tag is the lane number, so a pair adds only the bit that chose
  // between its two leaves.
  logic [3:0]  pair_valid;
  logic [3:0]  pair_tag;
  logic [79:0] pair_data [0:3];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_data[p] <= lane[0] ? leaf_data[2*p+1] : leaf_data[2*p];
      pair_tag[p]  <= lane[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        pair_valid[p] <= lane[0] ? leaf_valid[2*p+1] : leaf_valid[2*p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Halves (0-3), (4-7)
  // --------------------------------------------------------------------------
  logic [1:0]  half_valid;
  logic [1:0]  half_tag [0:1];
  logic [79:0] half_data [0:1];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_data[h] <= lane[1] ? pair_data[2*h+1] : pair_data[2*h];
      half_tag[h]  <= lane[1] ? {1'b1, pair_tag[2*h+1]} : {1'b0, pair_tag[2*h]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 2'd0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        half_valid[h] <= lane[1] ? pair_valid[2*h+1] : pair_valid[2*h];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Root
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    root_data <= lane[2] ? half_data[1] : half_data[0];
    root_tag  <= lane[2] ? {1'b1, half_tag[1]} : {1'b0, half_tag[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= lane[2] ? half_valid[1] : half_valid[0];
    end
  end

endmodule
