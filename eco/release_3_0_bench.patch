--- a/tb/lane_tb.sv
+++ b/tb/lane_tb.sv
@@ -80,7 +80,7 @@
   // Core and register clocks
   // ------------------------------------------------------------------------
 
-  real    core_period = 0.8889;
+  real    core_period = 0.8333;
   longint core_edges = 0;
   longint axi_edges = 0;
   real    axi_rise[256];
@@ -94,7 +94,7 @@
     real origin;
     core_clk = 0;
     axi_clk = 0;
-    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8889;
+    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8333;
     origin = $realtime;
     forever begin
       if (!clocks_held) begin
@@ -577,31 +577,31 @@
     for (int n = 0; n < 4; n++) begin
       bit rate = n / 2;
       string what = $sformatf("first lock after rx_rst_n at rate %0d, released %.2f ns after an rxclk_f edge",
-                              rate, 0.2 + 0.2 * n);
+                              rate, 0.19 + 0.19 * n);
       if (rate) begin
         agent.set_ctrl(1, 1, 1, 0);
         agent.relock("rate 1 before rx_rst_n", 1);
       end
       agent.traffic(30);
-      rx_reset_first_lock(0.2 + 0.2 * n, what);
+      rx_reset_first_lock(0.19 + 0.19 * n, what);
     end
 
     // Reset start swept over the cycles of a rate switch
     for (int step = 0; step < 36; step++) begin
       agent.set_ctrl(1, 0, 1, 0);
-      #(step * 0.9035);
+      #(step * 0.8533);
       rx_reset_pulse(40, 0.2 + 0.2 * (step % 7), step % 3, step / 3 % 2);
       agent.traffic(20);
-      agent.snapshot(0, T_COUNT, $sformatf("rx_rst_n %.1f ns into a switch", step * 0.9035));
+      agent.snapshot(0, T_COUNT, $sformatf("rx_rst_n %.1f ns into a switch", step * 0.8533));
     end
 
     // Reset start swept over the cycles of a FIFO transfer
     for (int step = 0; step < 12; step++) begin
       agent.words(1);
-      #(step * 0.45);
+      #(step * 0.425);
       rx_reset_pulse(40, 0, step % 3, step / 3 % 2);
       agent.traffic(20);
-      agent.snapshot(0, T_COUNT, $sformatf("rx_rst_n %.2f ns after a word", step * 0.45));
+      agent.snapshot(0, T_COUNT, $sformatf("rx_rst_n %.2f ns after a word", step * 0.425));
     end
     figures();
   endtask
@@ -763,7 +763,7 @@
       bit [31:0] status;
       bit old_rate = lane.phy_rate;
       agent.set_ctrl(!old_rate, 0, 1, 0);
-      #(step * 0.9035);
+      #(step * 0.8533);
       axi_rst_n = 0;
       csr_watch = 0;
       #24;
@@ -778,9 +778,9 @@
         lane.fifo_restart(1);
       end
       agent.write(CTRL, {29'd0, 1'b1, 1'b0, lane.phy_rate});
-      agent.relock($sformatf("axi_rst_n %.1f ns into a switch", step * 0.9035), lane.phy_rate);
+      agent.relock($sformatf("axi_rst_n %.1f ns into a switch", step * 0.8533), lane.phy_rate);
       agent.traffic(20);
-      agent.snapshot(0, T_COUNT, $sformatf("axi_rst_n %.1f ns into a switch", step * 0.9035));
+      agent.snapshot(0, T_COUNT, $sformatf("axi_rst_n %.1f ns into a switch", step * 0.8533));
     end
     figures();
   endtask
--- a/tb/phy_lane.sv
+++ b/tb/phy_lane.sv
@@ -27,8 +27,8 @@
   // Each lane gets its own phase and a small frequency offset, so that
   // the crossings see every alignment with the core clock.
   initial begin
-    phase_f = $urandom_range(900) / 1000.0;
-    phase_h = $urandom_range(1800) / 1000.0;
+    phase_f = $urandom_range(850) / 1000.0;
+    phase_h = $urandom_range(1700) / 1000.0;
     period_f = RXCLK_F_NS * (1.0 + (INDEX - 3.5) * 20.0e-6);
     period_h = RXCLK_H_NS * (1.0 - (INDEX - 3.5) * 15.0e-6);
     rise_time = 0;
--- a/tb/redshank_tb_pkg.sv
+++ b/tb/redshank_tb_pkg.sv
@@ -8,8 +8,8 @@
   import lane_model_pkg::*;
   import hist_model_pkg::*;
 
-  localparam real RXCLK_F_NS = 0.9035;
-  localparam real RXCLK_H_NS = 1.8070;
+  localparam real RXCLK_F_NS = 0.8533;
+  localparam real RXCLK_H_NS = 1.7066;
 
   // Response codes; NONE stands for a missing answer
   localparam int OKAY   = 0;
--- a/tb/top_tb.sv
+++ b/tb/top_tb.sv
@@ -123,7 +123,7 @@
   // Core and register clocks
   // ------------------------------------------------------------------------
 
-  real    core_period = 0.8889;
+  real    core_period = 0.8333;
   longint core_edges = 0;
   longint axi_edges = 0;
 
@@ -133,7 +133,7 @@
     real origin;
     core_clk = 0;
     axi_clk = 0;
-    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8889;
+    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8333;
     origin = $realtime;
     forever begin
       core_clk = 1;
@@ -555,7 +555,7 @@
           wait (ar_edge >= 0);
           @(posedge axi_clk);
           address_time = $realtime;
-          #(3.1 + step * 0.5);
+          #(2.906 + step * 0.4687);
           reset_time = $realtime;
           core_rst_n = 0;
           #24;
@@ -565,8 +565,8 @@
       expect_true(reset_time < address_time + 6 * 2 * core_period,
                   $sformatf("core_rst_n of step %0d comes before the answer is due", step));
       expect_equal(resp, SLVERR, $sformatf("window read with core_rst_n %.2f ns after its address, %.2f ns before RVALID",
-                                           3.1 + step * 0.5, rvalid_time - reset_time));
-      expect_equal(value, 0, $sformatf("window read data with core_rst_n %.2f ns after its address", 3.1 + step * 0.5));
+                                           2.906 + step * 0.4687, rvalid_time - reset_time));
+      expect_equal(value, 0, $sformatf("window read data with core_rst_n %.2f ns after its address", 2.906 + step * 0.4687));
       hist.wait_idle("after core_rst_n behind a read");
     end
     quiet(8'b0000_0100);
@@ -737,7 +737,7 @@
 
     // An access presented in each of the first five cycles after axi_rst_n
     for (int lead = 1; lead <= 5; lead++)
-      for (int kind = 0; kind < 4; kind++) release_access(kind, lead, (lead + kind) % 2 ? 1.6 : 0.4);
+      for (int kind = 0; kind < 4; kind++) release_access(kind, lead, (lead + kind) % 2 ? 1.5 : 0.4);
     quiet(8'hFF);
     agents[6].snapshot(0, TOTALS, "lane 6");
     lane_figures(6);
@@ -1283,7 +1283,7 @@
           @(posedge core_clk);
           #0.05;
         end while (core_edges < edge_zero + m);
-        #(0.15 + 0.5 * (m % 2));
+        #(0.15 + 0.46 * (m % 2));
         wake();
         core_rst_n = 0;
         #24;
--- a/tests/netsim/lane_rate_tb.sv
+++ b/tests/netsim/lane_rate_tb.sv
@@ -11,9 +11,9 @@
   import redshank_tb_pkg::*;
 
   // The PHY model stretches lane 4's rxclk_f period by 10 ppm, so the
-  // source's own high phase (451.7545 ps) is not under the limit below.
+  // source's own high phase (426.6543 ps) is not under the limit below.
   localparam int  LANE        = 4;
-  localparam real MIN_PHASE   = 0.45175;
+  localparam real MIN_PHASE   = 0.42665;
   localparam int  SWITCHES    = 20;
   localparam int  TRIES       = 40;
   localparam int  LATENCY_MAX = 5;
@@ -84,7 +84,7 @@
   // Core and register clocks
   // ------------------------------------------------------------------------
 
-  real    core_period = 0.8889;
+  real    core_period = 0.8333;
   longint core_edges = 0;
   longint axi_edges = 0;
 
--- a/tests/netsim/lane_reset_tb.sv
+++ b/tests/netsim/lane_reset_tb.sv
@@ -6,9 +6,9 @@
 
 module lane_reset_tb;
 
-  localparam real CORE_NS    = 0.8889;
-  localparam real RXCLK_F_NS = 0.9035;
-  localparam real RXCLK_H_NS = 1.8070;
+  localparam real CORE_NS    = 0.8333;
+  localparam real RXCLK_F_NS = 0.8533;
+  localparam real RXCLK_H_NS = 1.7066;
   localparam real RX_RESET_NS   = 40.0;
   localparam real CORE_RESET_NS = 24.0;
   localparam real AXI_RESET_NS  = 24.0;
--- a/tests/netsim/top_rate_tb.sv
+++ b/tests/netsim/top_rate_tb.sv
@@ -12,7 +12,7 @@
 
   // A low phase longer than this is a stopped gap of a switch. Both
   // sources run far shorter phases.
-  localparam real GAP_NS = 1.2;
+  localparam real GAP_NS = 1.133;
 
   // ------------------------------------------------------------------------
   // Ports
@@ -105,7 +105,7 @@
   // Core and register clocks
   // ------------------------------------------------------------------------
 
-  real    core_period = 0.8889;
+  real    core_period = 0.8333;
   longint core_edges = 0;
   longint axi_edges = 0;
 
@@ -201,7 +201,7 @@
 
   // The limit is half of the lane's own rxclk_f period as the PHY model
   // drives it. Lanes 0 to 3 run fast by 10 to 70 ppm, so their clean
-  // phases are up to 32 fs under 451.75 ps. Edges land on a 1 fs grid,
+  // phases are up to 30 fs under 426.65 ps. Edges land on a 1 fs grid,
   // hence the rounding allowance.
   for (genvar k = 0; k < 8; k++) begin : g_watch
     initial begin
--- a/tests/netsim/top_reset_tb.sv
+++ b/tests/netsim/top_reset_tb.sv
@@ -6,9 +6,9 @@
 
 module top_reset_tb;
 
-  localparam real CORE_NS    = 0.8889;
-  localparam real RXCLK_F_NS = 0.9035;
-  localparam real RXCLK_H_NS = 1.8070;
+  localparam real CORE_NS    = 0.8333;
+  localparam real RXCLK_F_NS = 0.8533;
+  localparam real RXCLK_H_NS = 1.7066;
   localparam real RX_RESET_NS   = 40.0;
   localparam real CORE_RESET_NS = 24.0;
   localparam real AXI_RESET_NS  = 24.0;
