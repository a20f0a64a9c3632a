.. ============================================================================
.. lane_route_01.rst : lane routed to GDS
.. ============================================================================

===============================
Run lane_route_01: lane to GDS
===============================

1. Flow
=======

The lane ran from synthesis to GDS in the Makefile's stages, on 8 threads,
with the SLVT tree of run lane_cts_01 and the flow-only cut of run
lane_cts_02. Setup is repaired at SS after placement and after the tree, and
hold at SS and FF after the tree and again on the global routes. Global
routing ended without overflow (29% of the tracks used, the tightest gcell at
108% of what detailed routing can fill), and detailed routing to M6 ended
with no violation after five passes. ASAP7 has no antenna rules, so antenna
repair found nothing. Fill cells close every row.

2. Figures
==========

The figures of the stages are given in the following table, from the flow's
own reports (both corners, 5% OCV, extracted wires at the last stage). Hold
is the worst of SS and FF.

==================  ==========  ==========  ==========  ============
Stage               WNS (ps)    Hold (ps)   Overflow    Area (um2)
==================  ==========  ==========  ==========  ============
Repair, ideal       +71.5       +2.2        n/a         n/a
Clock tree          +34.8       +10.0       n/a         n/a
Global route        +26.6       +5.0        0           5,193
Final, extracted    +38.5       +7.1        0           5,193
==================  ==========  ==========  ==========  ============

The word clock reached the registers 241.1 to 310.1 ps after the lane pin at
SS with the 5% derates, a spread of 69.0 ps, against limits of 350 ps and
80 ps.

3. Sign-off
===========

``signoff run signoff/redshank_lane.toml --only slack,electrical`` on the
final DEF passed every setup check in all modes (worst 19.4 ps) and every
electrical check. It failed four checks in the shift mode:

::

  removal/shift/FF: -0.016343 ns, axi_rst_n to u_axi_reset.stage[1]/RESETN
  removal/shift/SS: -0.009103 ns, 2 of 18 endpoints
  hold/shift/FF:    -0.000506 ns, csr_sel to u_regs.request_valid/D

The flow SDC cuts hold and removal from the reset ports, so the flow pads
nothing there, while the shift mode times them against scan_clk. The
constraints must say which is meant.

4. Later layouts
================

The lane RTL moved on while the flow was brought up, and each change rebuilt
the lane from synthesis. The routed layouts are given in the following
table, with the synthesis key of the RTL each was built from. Run
lane_route_04 is the one whose views feed the top. It is lane_route_03's
netlist and tree, with the repair on the global routes split into setup,
hold and setup again (run top_grt_02) and the router's mending after
detailed routing.

=================  ==========  ==========  ==========  ==========  ==========
Run                RTL key     Setup (ps)  Hold (ps)   Insertion   Cells
=================  ==========  ==========  ==========  ==========  ==========
lane_route_01      e7dad60d    +38.5       +7.1        310.1 ps    n/a
lane_route_02      c96cd761    +48.7       +8.2        308.1 ps    30,778
lane_hold_01       20a7a7c8    +58.6       -42.1       n/a         n/a
lane_route_03      20a7a7c8    +66.4       +6.9        335.8 ps    32,347
lane_route_04      20a7a7c8    +83.4       +6.9        337.7 ps    32,485
=================  ==========  ==========  ==========  ==========  ==========

The clock trees of run lane_route_04 at SS, from the lane pin, with the 5%
derates, are given in the following table.

==============  ==============  ==========  ==============
Clock           Latency (ps)    Skew (ps)   Target (ps)
==============  ==============  ==========  ==============
rxclk_f_mux     271.8 to 337.7  65.9        350, skew 80
rxclk_h_mux     272.9 to 341.0  68.1        350, skew 80
core_clk        111.8 to 135.6  23.8        180 planned
axi_clk         142.1 to 168.1  26.0        180 planned
==============  ==============  ==========  ==============

Runs lane_route_03 and lane_route_04 used SLVT hold buffers (run
lane_hold_01), 4,264 of them after the tree, for 5,375 um2 of cells at 67%
of the core in run lane_route_04. The last incremental global route left one
track of overflow near the PHY pins (104% of what detailed routing can fill
at (27.4, 5.7) um), which detailed routing cleared with no violation.

``signoff run signoff/redshank_lane.toml --only slack,electrical`` passed
every timing and electrical item on run lane_route_04, in all three modes
and corners: worst setup +65.2 ps, worst hold +4.9 ps. Its only failures are
the pending rows for these two checks, which now have nothing left to
cover. Sign-off was not run on runs lane_route_02 and lane_route_03. The RTL keys 20a7a7c8 and c96cd761 include
a change of ``rtl/lane/sample_fifo.sv`` that was not yet committed.
