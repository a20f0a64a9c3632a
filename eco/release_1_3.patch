diff -ru a/rtl/lane/lane_regs.sv b/rtl/lane/lane_regs.sv
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -36,7 +36,7 @@
   input  logic [15:0][47:0]   squares_snapshot
 );
 
-  localparam logic [31:0] LANE_ID = 32'h4C4E_0100;
+  localparam logic [31:0] LANE_ID = 32'h4C4E_0101;
 
   // ------------------------------------------------------------------------
   // Receive-side reset as seen here
diff -ru a/rtl/lane/redshank_lane.sv b/rtl/lane/redshank_lane.sv
--- a/rtl/lane/redshank_lane.sv
+++ b/rtl/lane/redshank_lane.sv
@@ -215,6 +215,7 @@
     .level         (trigger_level),
     .word_valid    (locked),
     .symbol_errors (symbol_errors),
+    .relock        (relock),
     .err_trigger   (err_trigger)
   );
 
diff -ru a/rtl/lane/trigger.sv b/rtl/lane/trigger.sv
--- a/rtl/lane/trigger.sv
+++ b/rtl/lane/trigger.sv
@@ -9,12 +9,13 @@
   input  logic [5:0] level,
   input  logic       word_valid,
   input  logic [5:0] symbol_errors,
+  input  logic       relock,
   output logic       err_trigger
 );
 
   logic [5:0] threshold;
 
-  // levels 0 and 1 both fire on any error
+  // level 0 fires on a loss of lock; as a threshold it counts as 1
   always_ff @(posedge clock) begin
     if (!reset_n) begin
       threshold <= 6'd1;
@@ -27,7 +28,7 @@
     if (!reset_n) begin
       err_trigger <= 1'b0;
     end else begin
-      err_trigger <= enable && word_valid && symbol_errors >= threshold;
+      err_trigger <= enable && ((level == 6'd0) ? relock : (word_valid && symbol_errors >= threshold));
     end
   end
 
diff -ru a/rtl/top/top_regs.sv b/rtl/top/top_regs.sv
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -31,7 +31,7 @@
   input  logic [31:0] core_answer_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5253_0102;
 
   localparam logic [2:0] ID_WORD     = 3'd0;
   localparam logic [2:0] CTRL_WORD   = 3'd1;
