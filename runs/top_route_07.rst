.. ============================================================================
.. top_route_07.rst : top with the M7 reservation kept, lane select late
.. ============================================================================

=================================================
Run top_route_07: M7 kept, a detour on core_clk
=================================================

1. Cause
========

With the M7 reservation created before the grid (run top_route_06), the
grid joined every SRAM to M7 outside it, and the routed layout check passed
all 24 items, the floorplan check all 39. The layout routed clean and met
hold, but the extracted timing missed core_clk by 110.1 ps at SS, where the
global routes had shown +80.5 ps:

::

  Startpoint: u_hist_ctrl.run_lane[1]$_DFFE_PP_ (core_clk)
  Endpoint:   u_lane_select.half_data[1][24]$_DFF_P_ (core_clk)
   503.7   load_slew16716/Y (BUFx3_L)    from the north strip over the SRAMs
   932.8   load_slew17095/Y (BUFx3_R)    slews of 80 to 100 ps
  1162.8   load_slew17142/Y (BUFx3_R)
  -110.1   slack (VIOLATED), SS

The lane select's control net runs from the north strip down through the
macro row into the band. The guides routed again for detailed routing,
with the band held back, had no slacks to go by and sent it round; the
repair on the extracted routes did not win the time back.

2. Fix
======

``flow/scripts/route_setup.tcl`` estimates the parasitics of the global
routes before it routes the guides again, so that the router keeps late
nets on short ways.

3. Figures
==========

The figures of the run are given in the following table.

==============================  ===============  ===============
Figure                          Global route     Final
==============================  ===============  ===============
core_clk setup, SS              +80.5 ps         -110.1 ps
axi_clk setup, SS               +112.1 ps        +118.4 ps
rxclk_f setup, worst lane       n/a              +25.8 ps
Worst hold                      +10.5 ps         +11.0 ps
Overflow                        3 tracks         n/a
Routing violations              n/a              0
M7 supply straps in reserve     n/a              0
==============================  ===============  ===============
