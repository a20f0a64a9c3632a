.. ============================================================================
.. top_route_06.rst : final top layout for sign-off
.. ============================================================================

========================================
Run top_route_06: final top for sign-off
========================================

1. Flow
=======

This run is the flow of run top_route_05 with two changes: the hook that
mends routing markers and repairs timing on the extracted routes moved
under the tools, and the SRAM row now snaps down onto its tracks (and the
lanes up), because the 14 nm upward snap had left a select band of
10.002 um, over the 10 um limit. The row stands 48 nm lower, the band is
9.954 um, and the floorplan check passes all 39 items. The lane is run
lane_route_04, rebuilt on the same RTL with the same figures.

Global routing ended with 3 tracks of overflow on the last incremental pass
after repair (none after the first route), the tightest gcell at 119% of
what detailed routing can fill near (172.1, 200.6) um. Detailed routing,
with the guides routed again with room in the select band, ended with no
violation, and stayed clean after the repair on extracted wires.

2. Figures
==========

The figures of the stages are given in the following table, from the
flow's own reports (both corners, 5% OCV, 10% on the SRAM view). Setup is at
SS and hold the worst of both corners.

==================  ==========  ==========  ==========  ==========
Stage               core_clk    axi_clk     rxclk_f     Hold (ps)
==================  ==========  ==========  ==========  ==========
Global route        +71.7       +48.3       n/a         +10.4
Final, extracted    +13.2       +30.2       +41.6       +5.7
==================  ==========  ==========  ==========  ==========

The clock trees at SS with the 5% derates reach the lanes' pins from
121.9 ps (core_clk) and 129.8 ps (axi_clk), early by the lanes' own latency
of run lane_route_04, and the top's registers by 280.5 ps (core_clk, an
SRAM read clock) and 321.0 ps (axi_clk) at the latest.

The top holds 30,886 standard cells in 3,904 um2 beside the 32 SRAMs and 8
lanes, 88% of the die's area by the flow's count, with 1,671 hold buffers
added on the global routes.

3. Sign-off
===========

``signoff run signoff/redshank.toml --only slack,electrical`` on the final
DEF, with the lane's views of run lane_route_04, passed every timing and
electrical item in all three modes and corners: worst setup +21.5 ps, worst
hold +7.2 ps. Its only failures are the pending rows of these two checks,
which now have nothing left to cover. Paths through the SRAMs rest on their
typical view and are estimates.

The routed picture and the congestion map of this layout were replaced by
those of run top_route_08.

4. Open
=======

The routed layout check then found 12 M7 supply straps inside the M7
reservation, over the macro row. The grid builder had added them to join
SRAM grids that no M7 strap crossed, since the reservation was created only
after the grid. Run top_route_07 creates it first.

The flow-only cuts of the cross-rate bounds (``flow/scripts/lane_rate_paths.tcl``
and ``flow/scripts/top_rate_paths.tcl``) stand until the flow SDCs drop
them. Each slot's read data crosses a macro to reach its merge, which fills
the select band and takes most of core_clk's margin (run top_grt_01). The
whole sign-off, with DRC, LVS, power and drop, was not run.
