.. ============================================================================
.. top_route_05.rst : top routed to GDS with the lane of lane_route_04
.. ============================================================================

===================================
Run top_route_05: top routed to GDS
===================================

1. Flow
=======

The top ran from synthesis to the merged GDS in the Makefile's stages on 8
threads, with the routed lane of run lane_route_04 (its LEF, SS and FF
views and GDS), and with every fix of runs top_cts_01 to top_route_04: the
SRAM clock pins on their gates, SLVT hold buffers, the freed global route
capacity, repair on the global routes in three steps, SRAMs and lanes on
their tracks, the SRAM grid's own M6 straps, the guides routed again with
room in the select band, M5 blocked over the SRAM pin edges and repair on
the extracted routes.

Global routing ended with no overflow, the tightest gcell at 120% of what
detailed routing can fill near (238.3, 194.9) um. Detailed routing to M7,
with the M7 reservation and the M8 grid, ended with no violation, also
after the repair on extracted wires. The GDS holds the lane's GDS; the
SRAMs stay empty cells, as the kit ships them.

2. Figures
==========

The figures of the stages are given in the following table, from the
flow's own reports (both corners, 5% OCV, 10% on the SRAM view, extracted
wires at the last stage). Setup is at SS and hold the worst of both.

==================  ==========  ==========  ==========  ==========
Stage               core_clk    axi_clk     Hold (ps)   Overflow
==================  ==========  ==========  ==========  ==========
Global route        +79.7       +91.8       +10.4       0
Final, extracted    +21.6       +12.1       -12.9       n/a
==================  ==========  ==========  ==========  ==========

The worst word clock setup at the top is +41.5 ps (rxclk_f_3), on the
lanes' trigger outputs. The one hold miss is a shift path at FF, from
``u_lane_1/smp_data[30]`` to ``u_lane_select.leaf_data[1][30]``: in shift,
scan_clk reaches the lanes' pins at 166 ps and the top's core test clock
mux at 396 ps, and the repair on extracted wires stopped short of it.

The clock trees at SS with the 5% derates are given in the following table.
Lane pins are reached early by the lane's own latency (111.8 to 135.6 ps
for core_clk and 142.1 to 168.1 ps for axi_clk, run lane_route_04).

==============  ===========================  ===========================
Clock           Lane pins (ps)               Top registers, latest (ps)
==============  ===========================  ===========================
core_clk        from 140.9                   288.0 (SRAM rclk)
axi_clk         from 105.8                   325.8
==============  ===========================  ===========================

The top holds 30,529 standard cells in 3,856 um2 beside 32 SRAMs and 8
lanes, 88% of the die's area by the flow's count, with 1,138 hold buffers
on the global routes.

3. Sign-off and pictures
========================

``signoff run signoff/redshank.toml --only slack,electrical`` on the final
DEF, with the lane's views of run lane_route_04, passed every electrical
item and every setup check in all modes and corners (worst +27.4 ps). It
failed hold in the shift mode only:

::

  output_hold/shift/FF: -0.029839 ns, u_lane_2/err_trigger to err_trigger[2]; 4 of 57 endpoints
  hold/shift/FF:        -0.01804 ns, u_lane_1/smp_data[30] to u_lane_select.leaf_data[1][30]; 24 of 10266

The routed picture and the congestion map of this layout were replaced by
those of run top_route_06.

4. Open
=======

The scan_clk tree is not balanced between the lanes' pins and the top's
test clock muxes, which leaves the shift hold misses above: the lanes see
scan_clk about 230 ps before the top's registers at FF. The flow-only cuts
of the cross-rate bounds (``flow/scripts/lane_rate_paths.tcl`` and
``flow/scripts/top_rate_paths.tcl``) stand until the flow SDCs drop them.
The increment path crosses a macro in every slot (run top_grt_01), which
costs the routing room in the select band and most of core_clk's margin.
