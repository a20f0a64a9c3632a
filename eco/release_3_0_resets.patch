--- a/rtl/lane/error_counters.sv
+++ b/rtl/lane/error_counters.sv
@@ -37,13 +37,13 @@
   // ------------------------------------------------------------------------
   // Commands, stepped one word per segment
   // ------------------------------------------------------------------------
-  // The snapshot clocks stay enabled for one word after reset, when every
-  // segment has been zero for a word.
+  // The snapshot clocks run only in a SNAPSHOT, so a reset leaves the copies
+  // as they were, and the register file reads them as 0 until the next
+  // SNAPSHOT.
   logic [SEGMENTS-1:0] snapshot_step;
   logic [SEGMENTS-1:0] clear_step;
   logic [SEGMENTS-2:0] snapshot_later;
   logic [SEGMENTS-2:0] clear_later;
-  logic                reset_hold;
   logic [SEGMENTS-1:0] snapshot_clocks;
 
   always_ff @(posedge clock) begin
@@ -56,17 +56,13 @@
     end
   end
 
-  always_ff @(posedge clock) begin
-    reset_hold <= ~reset_n;
-  end
-
   assign snapshot_step = {snapshot_later, snapshot};
   assign clear_step    = {clear_later, clear};
 
   for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
     clock_gate u_snapshot_gate (
       .clock       (clock),
-      .enable      (snapshot_step[k] | reset_hold),
+      .enable      (snapshot_step[k]),
       .test_enable (test_enable),
       .gated_clock (snapshot_clocks[k])
     );
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -62,8 +62,26 @@
   end
 
   assign rx_reset     = ~rx_reset_n | rx_waiting | ~rx_flag_seen_n;
-  assign rx_run_n     = ~rx_reset;
-  assign ctrl_reset_n = reset_n & ~rx_reset;
+
+  // rx_reset is asserted at no edge of this clock, so no register here reads
+  // it but the first of two synchronizing flops, which no reset clears, so
+  // that they follow it through a register reset too. Their output clears
+  // the control load, the commands and the status synchronizers at one
+  // edge, and refuses or masks the responses, so that a read meets each
+  // register whole, before the receive reset or after it.
+  logic rx_reset_seen;
+
+  sync_bit #(
+    .RESET_VALUE (1'b1)
+  ) u_rx_reset_sync (
+    .clock    (clock),
+    .reset_n  (1'b1),
+    .data_in  (rx_reset),
+    .data_out (rx_reset_seen)
+  );
+
+  assign rx_run_n     = ~rx_reset_seen;
+  assign ctrl_reset_n = reset_n & ~rx_reset_seen;
 
   // ------------------------------------------------------------------------
   // Receive-side status
@@ -155,7 +173,7 @@
 
   assign rate_busy    = load_pending | load_request | load_seen | switch_seen;
   assign cmd_busy     = command_request | command_seen;
-  assign status_value = {27'd0, cmd_busy, rx_reset, rate_seen, rate_busy, locked_seen};
+  assign status_value = {27'd0, cmd_busy, rx_reset_seen, rate_seen, rate_busy, locked_seen};
 
   // SYMBOLS is always 48 times WORDS, so it is formed here
   assign symbols_checked = {words_snapshot[42:0], 5'd0} + {words_snapshot[43:0], 4'd0};
@@ -209,9 +227,24 @@
   end
 
   // Snapshot copies are only stable outside a command, so reads then are
-  // refused. During a receive reset they read 0.
+  // refused. A receive reset stops their clocks, so that they keep their
+  // values, and they read 0 from the synchronizer's output until the
+  // receive side has taken a SNAPSHOT, as its busy flag shows. A command
+  // that a register reset removes before the receive side takes it leaves
+  // them at 0. During a receive reset, as seen through the synchronizer,
+  // control writes are refused.
+  logic snapshot_void;
+
+  always_ff @(posedge clock) begin
+    if (rx_reset_seen) begin
+      snapshot_void <= 1'b1;
+    end else if (command_seen && command_data[0]) begin
+      snapshot_void <= 1'b0;
+    end
+  end
+
   assign read_refused  = !is_known || (is_snapshot && cmd_busy);
-  assign write_refused = !(is_ctrl || is_cmd) || rx_reset || (is_cmd && cmd_busy);
+  assign write_refused = !(is_ctrl || is_cmd) || rx_reset_seen || (is_cmd && cmd_busy);
   assign refused       = request_write ? write_refused : read_refused;
   assign ctrl_write    = request_valid && request_write && is_ctrl && !write_refused;
   assign cmd_write     = request_valid && request_write && is_cmd && !write_refused;
@@ -227,7 +260,7 @@
     end else begin
       csr_ack   <= request_valid;
       csr_err   <= request_valid && refused;
-      if (request_valid && !request_write && !refused && !(is_snapshot && rx_reset)) begin
+      if (request_valid && !request_write && !refused && !(is_snapshot && (rx_reset_seen || snapshot_void))) begin
         csr_rdata <= register_value;
       end else begin
         csr_rdata <= 32'd0;
@@ -240,6 +273,8 @@
   // ------------------------------------------------------------------------
   // The value in flight is cleared only by the receive reset, so a register
   // reset alone never changes what the receive side may still be loading.
+  // It and the command clear once the receive reset has been synchronized,
+  // when the receive side is already in reset and takes neither.
   always_ff @(posedge clock) begin
     if (!ctrl_reset_n) begin
       ctrl_value <= '0;
@@ -267,7 +302,7 @@
   end
 
   always_ff @(posedge clock) begin
-    if (rx_reset) begin
+    if (rx_reset_seen) begin
       load_data <= '0;
     end else if (load_pending && !load_request && !load_seen) begin
       load_data <= ctrl_value;
@@ -288,7 +323,7 @@
   end
 
   always_ff @(posedge clock) begin
-    if (rx_reset) begin
+    if (rx_reset_seen) begin
       command_data <= '0;
     end else if (cmd_write && request_data[1:0] != 2'd0) begin
       command_data <= request_data[1:0];
--- a/rtl/lane/level_stats.sv
+++ b/rtl/lane/level_stats.sv
@@ -161,11 +161,11 @@
   // ------------------------------------------------------------------------
   // Commands, delayed to meet the words they bound
   // ------------------------------------------------------------------------
-  // Segment k acts k words after segment 0. The snapshot clocks stay enabled
-  // for one word after reset, when every segment has been zero for a word.
+  // Segment k acts k words after segment 0. The snapshot clocks run only in
+  // a SNAPSHOT, so a reset leaves the copies as they were, and the register
+  // file reads them as 0 until the next SNAPSHOT.
   logic [SEGMENTS:0]   snapshot_delay;
   logic [SEGMENTS:0]   clear_delay;
-  logic                reset_hold;
   logic [SEGMENTS-1:0] snapshot_clocks;
 
   always_ff @(posedge clock) begin
@@ -178,14 +178,10 @@
     end
   end
 
-  always_ff @(posedge clock) begin
-    reset_hold <= ~reset_n;
-  end
-
   for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
     clock_gate u_snapshot_gate (
       .clock       (clock),
-      .enable      (snapshot_delay[k+1] | reset_hold),
+      .enable      (snapshot_delay[k+1]),
       .test_enable (test_enable),
       .gated_clock (snapshot_clocks[k])
     );
--- a/rtl/lane/sample_fifo.sv
+++ b/rtl/lane/sample_fifo.sv
@@ -87,10 +87,13 @@
 
   // The read side pops in every core cycle and the core clock is the faster
   // one, so occupancy stays at a few words and the write needs no full flag.
+  // A reset leaves the entries as they were: the read side, which takes a
+  // word whole at a core edge, reads only entries that the write pointer
+  // has passed, and a reset changes none of them.
   for (genvar e = 0; e < 8; e++) begin : g_entry
     clock_gate u_entry_gate (
       .clock       (write_clock),
-      .enable      (~write_run | (write_valid && write_pointer[2:0] == 3'(e))),
+      .enable      (write_valid && write_pointer[2:0] == 3'(e)),
       .test_enable (test_enable),
       .gated_clock (entry_clock[e])
     );
@@ -98,11 +101,7 @@
     logic [79:0] entry_word;
 
     always_ff @(posedge entry_clock[e]) begin
-      if (!write_run) begin
-        entry_word <= '0;
-      end else begin
-        entry_word <= write_data;
-      end
+      entry_word <= write_data;
     end
 
     assign storage[e] = entry_word;
@@ -132,22 +131,28 @@
     if (!read_run) begin
       read_pointer <= '0;
       read_gray    <= '0;
-      smp_data     <= '0;
       word_valid   <= 1'b0;
     end else begin
       word_valid <= ~empty;
       if (!empty) begin
         read_pointer <= read_pointer + 4'd1;
         read_gray    <= (read_pointer + 4'd1) ^ ((read_pointer + 4'd1) >> 1);
-        smp_data     <= storage[read_pointer[2:0]];
       end
     end
   end
 
-  // The valid register clears only at the first core edge after a reset is
-  // asserted, so for part of a cycle it would still show a word from before
-  // the flush. It is gated by the read side's synchronized reset, which is
-  // asserted at once, to keep smp_valid low from the start of either reset.
-  assign smp_valid = word_valid & read_reset_n;
+  // The sample bus takes no reset, which would reach its flops at no core
+  // edge and could clear some bits of a word that smp_valid still shows. It
+  // loads only while the FIFO holds a word, which it never does in reset.
+  always_ff @(posedge read_clock) begin
+    if (!empty) begin
+      smp_data <= storage[read_pointer[2:0]];
+    end
+  end
+
+  // smp_valid is the valid register itself, which either reset clears at
+  // the first core edge after its assertion, so the top samples no logic
+  // of a reset that is asserted at no core edge.
+  assign smp_valid = word_valid;
 
 endmodule
--- a/rtl/top/axi_slave.sv
+++ b/rtl/top/axi_slave.sv
@@ -147,6 +147,10 @@
   // the later of address and data) to the response edge is kept, and turns
   // the response of a core access into SLVERR with data 0. Only an assertion
   // counts, so an access that starts in reset is still answered locally.
+  // The core's reset is asserted at no axi_clk edge, so it is taken through
+  // two synchronizing flops before any logic here reads it. No reset clears
+  // them, so that they follow the core's reset through axi_rst_n too.
+  logic core_reset_seen;
   logic core_reset_before;
   logic core_reset_rise;
   logic read_core_reset;
@@ -154,7 +158,16 @@
   logic transfer_core;
   logic transfer_core_reset;
 
-  assign core_reset_rise = !core_reset_n && !core_reset_before;
+  sync_bit #(
+    .RESET_VALUE (1'b1)
+  ) u_core_reset_sync (
+    .clock    (clk),
+    .reset_n  (1'b1),
+    .data_in  (!core_reset_n),
+    .data_out (core_reset_seen)
+  );
+
+  assign core_reset_rise = core_reset_seen && !core_reset_before;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -162,7 +175,7 @@
       read_core_reset   <= 1'b0;
       write_core_reset  <= 1'b0;
     end else begin
-      core_reset_before <= !core_reset_n;
+      core_reset_before <= core_reset_seen;
       if (read_address_take) begin
         read_core_reset <= 1'b0;
       end else if (core_reset_rise) begin
--- a/rtl/top/hist_ctrl.sv
+++ b/rtl/top/hist_ctrl.sv
@@ -220,34 +220,40 @@
   end
 
   // A new request clears the last answer in the same edge, before the
-  // register clock side can sample it.
+  // register clock side can sample it. The reset clears only the two flags
+  // that the register clock side reads before it takes an answer. The
+  // answer itself takes no reset, which would reach its flops at no core_clk
+  // edge and could change it under flags that still show it, so it is
+  // whole wherever they show it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       core_ready   <= 1'b0;
       answer_valid <= 1'b0;
-      answer_error <= 1'b0;
-      answer_data  <= 32'd0;
     end else begin
       core_ready <= 1'b1;
       if (request_edge) begin
-        if (access_write) begin
-          answer_valid <= 1'b1;
-          answer_error <= command_refused;
-          answer_data  <= 32'd0;
-        end else if (access_window) begin
-          answer_valid <= window_refused;
-          answer_error <= window_refused;
-          answer_data  <= 32'd0;
-        end else begin
-          answer_valid <= 1'b1;
-          answer_error <= 1'b0;
-          answer_data  <= read_word;
-        end
+        answer_valid <= access_write || !access_window || window_refused;
       end else if (sum_valid) begin
         answer_valid <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (request_edge) begin
+      if (access_write) begin
+        answer_error <= command_refused;
+        answer_data  <= 32'd0;
+      end else if (access_window) begin
+        answer_error <= window_refused;
+        answer_data  <= 32'd0;
+      end else begin
         answer_error <= 1'b0;
-        answer_data  <= sum[31:0];
+        answer_data  <= read_word;
       end
+    end else if (sum_valid) begin
+      answer_error <= 1'b0;
+      answer_data  <= sum[31:0];
     end
   end
 
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -110,12 +110,28 @@
   // --------------------------------------------------------------------------
   // Registers
   // --------------------------------------------------------------------------
+  // The core side copies HIST_LANE and HIST_WORDS at the edge after the one
+  // that raises a START's request. The reset reaches core_request at no
+  // axi_clk edge, so these registers clear only once it has passed two
+  // synchronizing flops, and a request that it let through carries the
+  // values written. The first write after the release acts at the third
+  // edge after it, when the synchronizer's output has fallen.
   logic local_write;
+  logic reset_seen;
+
+  sync_bit #(
+    .RESET_VALUE (1'b1)
+  ) u_reset_sync (
+    .clock    (clk),
+    .reset_n  (1'b1),
+    .data_in  (!rst_n),
+    .data_out (reset_seen)
+  );
 
   assign local_write = access_valid && access_write && !window;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (reset_seen) begin
       hist_lane  <= 3'd0;
       hist_words <= 32'd0;
     end else begin
