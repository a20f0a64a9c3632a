--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -65,6 +65,22 @@
   assign rx_run_n     = ~rx_reset;
   assign ctrl_reset_n = reset_n & ~rx_reset;
 
+  // rx_reset is asserted at no edge of this clock, and clears only the
+  // registers of the control load and the status synchronizers. The
+  // responses, their read data and RX_RESET take it through two
+  // synchronizing flops, which no reset clears, so that they follow it
+  // through a register reset too.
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
   // ------------------------------------------------------------------------
   // Receive-side status
   // ------------------------------------------------------------------------
@@ -155,7 +171,7 @@
 
   assign rate_busy    = load_pending | load_request | load_seen | switch_seen;
   assign cmd_busy     = command_request | command_seen;
-  assign status_value = {27'd0, cmd_busy, rx_reset, rate_seen, rate_busy, locked_seen};
+  assign status_value = {27'd0, cmd_busy, rx_reset_seen, rate_seen, rate_busy, locked_seen};
 
   // SYMBOLS is always 48 times WORDS, so it is formed here
   assign symbols_checked = {words_snapshot[42:0], 5'd0} + {words_snapshot[43:0], 4'd0};
@@ -209,9 +225,10 @@
   end
 
   // Snapshot copies are only stable outside a command, so reads then are
-  // refused. During a receive reset they read 0.
+  // refused. During a receive reset, as seen through the synchronizer, they
+  // read 0 and control writes are refused.
   assign read_refused  = !is_known || (is_snapshot && cmd_busy);
-  assign write_refused = !(is_ctrl || is_cmd) || rx_reset || (is_cmd && cmd_busy);
+  assign write_refused = !(is_ctrl || is_cmd) || rx_reset_seen || (is_cmd && cmd_busy);
   assign refused       = request_write ? write_refused : read_refused;
   assign ctrl_write    = request_valid && request_write && is_ctrl && !write_refused;
   assign cmd_write     = request_valid && request_write && is_cmd && !write_refused;
@@ -227,7 +244,7 @@
     end else begin
       csr_ack   <= request_valid;
       csr_err   <= request_valid && refused;
-      if (request_valid && !request_write && !refused && !(is_snapshot && rx_reset)) begin
+      if (request_valid && !request_write && !refused && !(is_snapshot && rx_reset_seen)) begin
         csr_rdata <= register_value;
       end else begin
         csr_rdata <= 32'd0;
--- a/rtl/lane/sample_fifo.sv
+++ b/rtl/lane/sample_fifo.sv
@@ -144,10 +144,9 @@
     end
   end
 
-  // The valid register clears only at the first core edge after a reset is
-  // asserted, so for part of a cycle it would still show a word from before
-  // the flush. It is gated by the read side's synchronized reset, which is
-  // asserted at once, to keep smp_valid low from the start of either reset.
-  assign smp_valid = word_valid & read_reset_n;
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
