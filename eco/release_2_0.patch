diff -ru a/rtl/lane/error_counters.sv b/rtl/lane/error_counters.sv
--- a/rtl/lane/error_counters.sv
+++ b/rtl/lane/error_counters.sv
@@ -85,6 +85,7 @@
   split_accumulator #(.WIDTH(48), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(1)) u_words (
     .clock           (clock),
     .reset_n         (reset_n),
+    .test_enable     (test_enable),
     .snapshot_clocks (snapshot_clocks),
     .increments      (counting),
     .clear           (clear_step),
@@ -94,6 +95,7 @@
   split_accumulator #(.WIDTH(48), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(6)) u_symbol (
     .clock           (clock),
     .reset_n         (reset_n),
+    .test_enable     (test_enable),
     .snapshot_clocks (snapshot_clocks),
     .increments      (symbol_increment),
     .clear           (clear_step),
@@ -103,6 +105,7 @@
   split_accumulator #(.WIDTH(48), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(6)) u_eye0 (
     .clock           (clock),
     .reset_n         (reset_n),
+    .test_enable     (test_enable),
     .snapshot_clocks (snapshot_clocks),
     .increments      (eye0_increment),
     .clear           (clear_step),
@@ -112,6 +115,7 @@
   split_accumulator #(.WIDTH(48), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(6)) u_eye1 (
     .clock           (clock),
     .reset_n         (reset_n),
+    .test_enable     (test_enable),
     .snapshot_clocks (snapshot_clocks),
     .increments      (eye1_increment),
     .clear           (clear_step),
@@ -121,6 +125,7 @@
   split_accumulator #(.WIDTH(48), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(6)) u_eye2 (
     .clock           (clock),
     .reset_n         (reset_n),
+    .test_enable     (test_enable),
     .snapshot_clocks (snapshot_clocks),
     .increments      (eye2_increment),
     .clear           (clear_step),
@@ -130,6 +135,7 @@
   split_accumulator #(.WIDTH(48), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(7)) u_bits (
     .clock           (clock),
     .reset_n         (reset_n),
+    .test_enable     (test_enable),
     .snapshot_clocks (snapshot_clocks),
     .increments      (bit_increment),
     .clear           (clear_step),
@@ -139,6 +145,7 @@
   split_accumulator #(.WIDTH(32), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(1)) u_relocks (
     .clock           (clock),
     .reset_n         (reset_n),
+    .test_enable     (test_enable),
     .snapshot_clocks (snapshot_clocks),
     .increments      (relock_increment),
     .clear           (clear_step),
diff -ru a/rtl/lane/level_stats.sv b/rtl/lane/level_stats.sv
--- a/rtl/lane/level_stats.sv
+++ b/rtl/lane/level_stats.sv
@@ -198,6 +198,7 @@
     split_accumulator #(.WIDTH(36), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(4)) u_count (
       .clock           (clock),
       .reset_n         (reset_n),
+      .test_enable     (test_enable),
       .snapshot_clocks (snapshot_clocks),
       .increments      (count_2[c]),
       .clear           (clear_delay[SEGMENTS:1]),
@@ -207,6 +208,7 @@
     split_accumulator #(.WIDTH(42), .SEGMENTS(SEGMENTS), .INCREMENT_WIDTH(9)) u_sum (
       .clock           (clock),
       .reset_n         (reset_n),
+      .test_enable     (test_enable),
       .snapshot_clocks (snapshot_clocks),
       .increments      (sum_2[c]),
       .clear           (clear_delay[SEGMENTS:1]),
@@ -216,6 +218,7 @@
     split_accumulator #(.WIDTH(48), .SEGMENTS(SEGMENTS), .ROWS(2), .INCREMENT_WIDTH(15)) u_squares (
       .clock           (clock),
       .reset_n         (reset_n),
+      .test_enable     (test_enable),
       .snapshot_clocks (snapshot_clocks),
       .increments      ({{squares_high_2[c], 8'd0}, 15'(squares_low_2[c])}),
       .clear           (clear_delay[SEGMENTS:1]),
diff -ru a/rtl/lane/split_accumulator.sv b/rtl/lane/split_accumulator.sv
--- a/rtl/lane/split_accumulator.sv
+++ b/rtl/lane/split_accumulator.sv
@@ -10,6 +10,7 @@
 ) (
   input  logic                                  clock,
   input  logic                                  reset_n,
+  input  logic                                  test_enable,
   input  logic [SEGMENTS-1:0]                   snapshot_clocks,
   input  logic [ROWS-1:0][INCREMENT_WIDTH-1:0]  increments,
   input  logic [SEGMENTS-1:0]                   clear,
@@ -68,8 +69,30 @@
       assign next     = restart ? carry_in : {1'b0, total} + carry_in;
     end
 
-    always_ff @(posedge clock) begin
+    // A segment's total holds in every word that adds nothing to it, so its
+    // clock is gated off then. The carry stays on the free clock, so that it
+    // falls in the word after it was taken.
+    logic enable;
+    logic total_clock;
+
+    if (k == 0) begin : g_first_enable
+      assign enable = restart | (|increments);
+    end else begin : g_upper_enable
+      assign enable = restart | g_segment[k-1].carry;
+    end
+
+    clock_gate u_total_gate (
+      .clock       (clock),
+      .enable      (enable),
+      .test_enable (test_enable),
+      .gated_clock (total_clock)
+    );
+
+    always_ff @(posedge total_clock) begin
       total <= next[BITS-1:0];
+    end
+
+    always_ff @(posedge clock) begin
       carry <= reset_n & next[BITS];
     end
 
