.. ============================================================================
.. top_route_08.rst : final top layout for sign-off
.. ============================================================================

========================================
Run top_route_08: final top for sign-off
========================================

1. Flow
=======

This run is the flow of run top_route_07, whose placement, tree and global
routes it repeats exactly, with the guides for detailed routing routed again
on the slacks of the global routes. The M7 reservation stands before the
grid, the select band is 9.954 um, and the routed layout check passes all
24 items and the floorplan check all 39. The lane is run lane_route_04,
rebuilt on the same RTL with the same figures.

Global routing ended with 3 tracks of overflow on its last incremental pass
after repair (none after the first route), the tightest gcell at 121% of
what detailed routing can fill near (238.3, 194.9) um. Detailed routing to
M7 ended with no violation and stayed clean after the repair on extracted
wires. The GDS holds the lane's GDS; the SRAMs stay empty cells, as the kit
ships them.

2. Figures
==========

The figures of the stages are given in the following table, from the
flow's own reports (both corners, 5% OCV, 10% on the SRAM view). Setup is at
SS and hold the worst of both corners.

==================  ==========  ==========  ==========  ==========
Stage               core_clk    axi_clk     rxclk_f     Hold (ps)
==================  ==========  ==========  ==========  ==========
Global route        +80.5       +112.1      n/a         +10.5
Final, extracted    +44.3       +117.2      +25.8       +10.9
==================  ==========  ==========  ==========  ==========

The clock trees at SS with the 5% derates reach the lanes' pins from
134.8 ps (core_clk) and 112.8 ps (axi_clk), early by the lanes' own latency
of run lane_route_04, and the top's registers by 285.8 ps (core_clk, an
SRAM read clock) and 309.8 ps (axi_clk) at the latest.

The top holds 30,788 standard cells in 3,915 um2 beside the 32 SRAMs and 8
lanes, 88% of the die's area by the flow's count, with 1,563 hold buffers
added on the global routes.

3. Sign-off and pictures
========================

``signoff run signoff/redshank.toml --only slack,electrical`` on the final
DEF, with the lane's views of run lane_route_04, passed every timing and
electrical item in all three modes and corners: worst setup +25.9 ps, worst
hold +10.4 ps. Its only failures are the pending rows of these two checks,
which now have nothing left to cover. Paths through the SRAMs rest on their
typical view and are estimates.

``runs/top_routed.png`` shows this layout and ``runs/top_congestion.png``
the congestion map of its placement, from the picture tool's own global
route with the flow's shares of the global route stage. The select band is
the only crowded region, and the macro row carries the rest of the east to
west traffic on M6. Blocks are grey, since the map counts their blocked
layers as full.

4. Open
=======

The flow-only cuts of the cross-rate bounds (``flow/scripts/lane_rate_paths.tcl``
and ``flow/scripts/top_rate_paths.tcl``) stand until the flow SDCs drop
them. Each slot's read data crosses a macro to reach its merge, which fills
the select band (run top_grt_01). The whole sign-off, with DRC, LVS, power
and drop, was not run on this layout.
