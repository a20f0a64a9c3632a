// ============================================================================
// hist_slot.sv : one histogram copy, read-increment-write per core cycle
// ============================================================================

module hist_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        sample_valid,
  input  logic [9:0]  sample_bin,

  input  logic        read_valid,
  input  logic [9:0]  read_bin,
  output logic        read_done,
  output logic [31:0] read_count,

  input  logic        clear_write,
  input  logic [6:0]  clear_row,
  input  logic        clear_flags,
  output logic        saturated
);

  // --------------------------------------------------------------------------
  // E1: bin and bank read enable
  // --------------------------------------------------------------------------
  logic [9:0] bin_e1;
  logic [3:0] read_enable_e1;
  logic       write_e1;
  logic       read_e1;
  logic [9:0] bin_next;

  assign bin_next = read_valid ? read_bin : sample_bin;

  always_ff @(posedge clk) begin
    bin_e1 <= bin_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_e1 <= 4'b0000;
      write_e1       <= 1'b0;
      read_e1        <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        read_enable_e1[b] <= (sample_valid || read_valid) && (bin_next[9:8] == b[1:0]);
      end
      write_e1 <= sample_valid && !read_valid;
      read_e1  <= read_valid;
    end
  end

  // --------------------------------------------------------------------------
  // E2: read, write address and data selects
  // --------------------------------------------------------------------------
  logic [6:0] row_e2;
  logic [1:0] bank_e2;
  logic [3:0] write_enable_e2;
  logic       bin_write_e2;
  logic       read_e2;

  // Row forwarding
  // The access now in E2 writes its row at the edge where the access in E1
  // reads it, and that read returns undefined data. The rows are compared
  // here, a cycle early, and the E1 access takes the written image instead.
  logic forward;

  assign forward = (|read_enable_e1) && bin_write_e2 && (bin_e1[9:1] == {bank_e2, row_e2});

  always_ff @(posedge clk) begin
    row_e2  <= clear_write ? clear_row : bin_e1[7:1];
    bank_e2 <= bin_e1[9:8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_e2 <= 4'b0000;
      bin_write_e2    <= 1'b0;
      read_e2         <= 1'b0;
    end else begin
      write_enable_e2 <= clear_write ? 4'b1111 : (write_e1 ? read_enable_e1 : 4'b0000);
      bin_write_e2    <= write_e1 && !clear_write;
      read_e2         <= read_e1;
    end
  end

  // One-hot selects of the counted and the kept half
  // The counted half is on the critical path, so its selects are registered
  // twice, each copy driving sixteen bits, with no buffer tree behind them.
  logic [3:0] take_low_e2 [0:1];
  logic [3:0] take_high_e2 [0:1];
  logic [1:0] image_take_low_e2;
  logic [1:0] image_take_high_e2;
  logic [3:0] keep_low_e2;
  logic [3:0] keep_high_e2;
  logic       image_keep_low_e2;
  logic       image_keep_high_e2;
  logic       place_low_e2;
  logic       place_high_e2;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < 4; b++) begin
        take_low_e2[c][b]  <= read_enable_e1[b] && !forward && !bin_e1[0];
        take_high_e2[c][b] <= read_enable_e1[b] && !forward && bin_e1[0];
      end
      image_take_low_e2[c]  <= forward && !bin_e1[0];
      image_take_high_e2[c] <= forward && bin_e1[0];
    end
    for (int b = 0; b < 4; b++) begin
      keep_low_e2[b]  <= read_enable_e1[b] && !forward && bin_e1[0];
      keep_high_e2[b] <= read_enable_e1[b] && !forward && !bin_e1[0];
    end
    image_keep_low_e2  <= forward && bin_e1[0];
    image_keep_high_e2 <= forward && !bin_e1[0];
    place_low_e2       <= !clear_write && !bin_e1[0];
    place_high_e2      <= !clear_write && bin_e1[0];
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [63:0] read_data [0:3];
  logic [63:0] write_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_128x64 u_ram (
      .clk           (clk),
      .test_enable   (test_enable),
      .read_enable   (read_enable_e1[b]),
      .read_address  (bin_e1[7:1]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable_e2[b]),
      .write_address (row_e2),
      .write_data    (write_data)
    );
  end

  // --------------------------------------------------------------------------
  // E2 to E3: select, forward, increment
  // --------------------------------------------------------------------------
  logic [63:0] image_e3;
  logic [31:0] count;
  logic [31:0] kept;
  logic [31:0] incremented;
  logic        full;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      count[16*c +: 16] = ({16{image_take_low_e2[c]}} & image_e3[16*c +: 16]) | ({16{image_take_high_e2[c]}} & image_e3[32+16*c +: 16]);
      for (int b = 0; b < 4; b++) begin
        count[16*c +: 16] = count[16*c +: 16] | ({16{take_low_e2[c][b]}} & read_data[b][16*c +: 16]) | ({16{take_high_e2[c][b]}} & read_data[b][32+16*c +: 16]);
      end
    end
  end

  // Nibble flags of every source, selected like the count
  logic [7:0] nibble_ones;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      nibble_ones[k] = (image_take_low_e2[k/4] && (&image_e3[4*k +: 4])) || (image_take_high_e2[k/4] && (&image_e3[32+4*k +: 4]));
      for (int b = 0; b < 4; b++) begin
        nibble_ones[k] = nibble_ones[k] || (take_low_e2[k/4][b] && (&read_data[b][4*k +: 4])) || (take_high_e2[k/4][b] && (&read_data[b][32+4*k +: 4]));
      end
    end
  end

  always_comb begin
    kept = ({32{image_keep_low_e2}} & image_e3[31:0]) | ({32{image_keep_high_e2}} & image_e3[63:32]);
    for (int b = 0; b < 4; b++) begin
      kept = kept | ({32{keep_low_e2[b]}} & read_data[b][31:0]) | ({32{keep_high_e2[b]}} & read_data[b][63:32]);
    end
  end

  hist_increment u_increment (
    .value       (count),
    .nibble_ones (nibble_ones),
    .result      (incremented),
    .saturated   (full)
  );

  // Row image, zero while clearing
  assign write_data[63:32] = ({32{place_high_e2}} & incremented) | ({32{place_low_e2}} & kept);
  assign write_data[31:0]  = ({32{place_low_e2}} & incremented) | ({32{place_high_e2}} & kept);

  // --------------------------------------------------------------------------
  // E3: image, readout and saturation
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    image_e3 <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_e2) begin
      read_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      saturated <= 1'b0;
    end else begin
      read_done <= read_e2;
      if (clear_flags) begin
        saturated <= 1'b0;
      end else if (bin_write_e2 && full) begin
        saturated <= 1'b1;
      end
    end
  end

endmodule
