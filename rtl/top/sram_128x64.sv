// ============================================================================
// sram_128x64.sv : register-file bank with gated read and write clocks
// ============================================================================

module sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Clock gates
  logic read_clock;
  logic write_clock;

  clock_gate u_read_gate (
    .clock       (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  clock_gate u_write_gate (
    .clock       (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  // Macro
  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
