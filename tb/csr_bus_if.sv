// ==========================================================================
// csr_bus_if.sv : lane register bus as seen by the lane bench
// ==========================================================================

interface csr_bus_if (input bit axi_clk);
  logic        csr_sel;
  logic        csr_write;
  logic [7:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic        csr_ack;
  logic        csr_err;
  longint      edges;
  longint      answer_edge;
endinterface
