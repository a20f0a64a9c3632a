.. ============================================================================
.. top_route_04.rst : top hold lost between global and detailed routes
.. ============================================================================

==============================================
Run top_route_04: shift hold lost in routing
==============================================

1. Cause
========

With the SRAM grid mended (run top_route_03), the top routed clean and the
final report extracted it. Setup met every clock at SS, but hold at FF,
which had +10.4 ps on scan_clk at global route, ended at -72.6 ps on the
extracted wires, over 1,900 endpoints in the shift paths:

::

  Startpoint: s_axi_awaddr[15] (scan_clk, at the mean register arrival)
  Endpoint:   u_axi_slave.write_address[15] (scan_clk)
  110.9   clkbuf_4_0_0_scan_clk/Y   (BUFx8_SL)    long routed branch
   71.1   clkbuf_11_3__f_scan_clk/Y (BUFx4_SL)
  562.4   u_test_axi.u_mux/Y
  -72.6   slack (VIOLATED), FF

The guides routed again with the band held back sent clock and scan nets
round the band, and the scan_clk branch to the AXI test clock mux came out
far later than its estimate. Nothing in the flow repaired timing after
detailed routing.

2. Fix
======

After detailed routing, ``flow/scripts/route_finish.tcl`` repairs setup
and hold on extracted wires and routes the changes, with SLVT hold buffers
and a hold margin of 5 ps, before the pin blockages go.

3. Figures
==========

The figures of the run are given in the following table, at SS for setup
and FF for hold, 5% OCV, extracted wires.

==============================  ===============  ===============
Figure                          Global route     Final
==============================  ===============  ===============
core_clk setup                  +79.7 ps         +17.2 ps
axi_clk setup                   +91.8 ps         +93.9 ps
rxclk_f setup, worst lane       n/a              +41.5 ps
Worst hold                      +10.4 ps         -72.6 ps
Routing violations              n/a              0
Cell area, without SRAMs        n/a              3,817 um2
==============================  ===============  ===============
