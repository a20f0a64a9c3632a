// ============================================================================
// split_accumulator.sv : segmented accumulator with stepped snapshot and clear
// ============================================================================

module split_accumulator #(
  parameter int WIDTH           = 48,
  parameter int SEGMENTS        = 3,
  parameter int ROWS            = 1,
  parameter int INCREMENT_WIDTH = 8
) (
  input  logic                                  clock,
  input  logic                                  reset_n,
  input  logic [SEGMENTS-1:0]                   snapshot_clocks,
  input  logic [ROWS-1:0][INCREMENT_WIDTH-1:0]  increments,
  input  logic [SEGMENTS-1:0]                   clear,
  output logic [WIDTH-1:0]                      copy
);

  localparam int SIZE = (WIDTH + SEGMENTS - 1) / SEGMENTS;

  // The copy is stored inverted. The kit's flops have only an inverted
  // output, so it then needs an inverter at neither end.
  logic [WIDTH-1:0] snapshot;

  assign copy = ~snapshot;

  logic [SIZE:0] fresh_sum;

  always_comb begin
    fresh_sum = '0;
    for (int r = 0; r < ROWS; r++) begin
      fresh_sum = fresh_sum + (SIZE+1)'(increments[r]);
    end
  end

  // Segment k takes the carry of segment k-1 one word later, so it holds its
  // share of the total k words late. Snapshot and clear of segment k are
  // stepped by the same k words, so the copy still ends at one word boundary.
  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    localparam int LOW  = k * SIZE;
    localparam int BITS = (WIDTH - LOW < SIZE) ? WIDTH - LOW : SIZE;

    logic [BITS-1:0] total;
    logic [BITS:0]   carry_in;
    logic [BITS:0]   next;
    logic            restart;
    logic            carry;

    // Clear and reset restart the segment from its carry in. They select
    // late, off the adder, because their strobe drives every segment.
    assign restart = clear[k] | ~reset_n;

    if (k == 0) begin : g_first
      logic [BITS:0] grown;

      // rows and total in one sum; the restart value has its own
      always_comb begin
        grown = (BITS+1)'(total);
        for (int r = 0; r < ROWS; r++) begin
          grown = grown + (BITS+1)'(increments[r]);
        end
      end

      assign carry_in = (BITS+1)'(fresh_sum);
      assign next     = restart ? carry_in : grown;
    end else begin : g_upper
      assign carry_in = (BITS+1)'(g_segment[k-1].carry);
      assign next     = restart ? carry_in : {1'b0, total} + carry_in;
    end

    always_ff @(posedge clock) begin
      total <= next[BITS-1:0];
      carry <= reset_n & next[BITS];
    end

    always_ff @(posedge snapshot_clocks[k]) begin
      snapshot[LOW +: BITS] <= ~total;
    end
  end

endmodule
