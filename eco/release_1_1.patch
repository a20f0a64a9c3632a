diff -ru a/rtl/top/hist_ctrl.sv b/rtl/top/hist_ctrl.sv
--- a/rtl/top/hist_ctrl.sv
+++ b/rtl/top/hist_ctrl.sv
@@ -63,19 +63,23 @@
   logic       clearing;
   logic [1:0] clear_tail;
   logic       clear_busy;
+  logic       clear_end;
   logic       engine_busy;
   logic       command_single;
   logic       command_refused;
   logic       start_command;
   logic       stop_command;
   logic       clear_command;
+  logic       start_after_clear;
   logic       window_read;
   logic       window_refused;
 
   assign clear_busy  = clearing || (|clear_tail);
+  assign clear_end   = clear_tail[1] && !clear_tail[0];
   assign engine_busy = running || clear_busy;
 
-  assign command_single  = (access_command == 3'b000) || (access_command == 3'b001) || (access_command == 3'b010) || (access_command == 3'b100);
+  // START with CLEAR is the one combination that is accepted.
+  assign command_single  = (access_command == 3'b000) || (access_command == 3'b001) || (access_command == 3'b010) || (access_command == 3'b100) || (access_command == 3'b101);
   assign command_refused = !command_single || (engine_busy && (access_command[0] || access_command[2]));
 
   assign start_command = request_edge && access_write && !command_refused && access_command[0];
@@ -94,23 +98,35 @@
 
   assign bin_word = running && root_valid && (root_tag == run_lane);
 
+  // START with CLEAR loads the run at the write and holds it until the
+  // clear ends, so values written to HIST_LANE or HIST_WORDS during the
+  // clear never reach this run. STOP before the clear ends cancels it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      running   <= 1'b0;
-      done      <= 1'b0;
-      run_lane  <= 3'd0;
-      remaining <= 32'd0;
-      last_word <= 1'b0;
-      count     <= 32'd0;
+      running           <= 1'b0;
+      done              <= 1'b0;
+      start_after_clear <= 1'b0;
+      run_lane          <= 3'd0;
+      remaining         <= 32'd0;
+      last_word         <= 1'b0;
+      count             <= 32'd0;
     end else begin
       if (start_command) begin
-        running   <= (hist_words != 32'd0);
-        done      <= (hist_words == 32'd0);
-        run_lane  <= hist_lane;
-        remaining <= hist_words;
-        last_word <= (hist_words == 32'd1);
-        count     <= 32'd0;
+        running           <= !clear_command && (hist_words != 32'd0);
+        done              <= !clear_command && (hist_words == 32'd0);
+        start_after_clear <= clear_command;
+        run_lane          <= hist_lane;
+        remaining         <= hist_words;
+        last_word         <= (hist_words == 32'd1);
+        count             <= 32'd0;
+      end else if (start_after_clear && clear_end && !stop_command) begin
+        running           <= (remaining != 32'd0);
+        done              <= (remaining == 32'd0);
+        start_after_clear <= 1'b0;
       end else begin
+        if (stop_command) begin
+          start_after_clear <= 1'b0;
+        end
         if (stop_command || (bin_word && last_word)) begin
           running <= 1'b0;
         end
diff -ru a/rtl/top/top_regs.sv b/rtl/top/top_regs.sv
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -31,7 +31,7 @@
   input  logic [31:0] core_answer_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5253_0101;
 
   localparam logic [2:0] ID_WORD     = 3'd0;
   localparam logic [2:0] CTRL_WORD   = 3'd1;
diff -ru a/tests/netsim/top_reset_tb.sv b/tests/netsim/top_reset_tb.sv
--- a/tests/netsim/top_reset_tb.sv
+++ b/tests/netsim/top_reset_tb.sv
@@ -287,7 +287,7 @@
       if (rvalid === 1) break;
     end
     checks++;
-    if (rvalid !== 1 || rresp !== 2'b00 || rdata !== 32'h52530100) begin
+    if (rvalid !== 1 || rresp !== 2'b00 || rdata !== 32'h52530101) begin
       errors++;
       $display("MISMATCH %.3f ns: ID read after reset gives valid %b resp %b data %h", $realtime, rvalid, rresp, rdata);
     end
diff -ru a/tb/top_tb.sv b/tb/top_tb.sv
--- a/tb/top_tb.sv
+++ b/tb/top_tb.sv
@@ -262,7 +262,7 @@
     bit [31:0] value;
     power_up();
     hist.read(ID, value);
-    expect_equal(value, 32'h52530100, "ID");
+    expect_equal(value, 32'h52530101, "ID");
     hist.read(HIST_SLOTS, value);
     expect_equal(value, 8, "HIST_SLOTS");
     start_lanes(8'b1100_0000, 6);
@@ -584,7 +584,7 @@
     case (kind)
       0: begin
         addr = ID;
-        wanted = 32'h52530100;
+        wanted = 32'h52530101;
         latency = 2;
       end
       1: begin
