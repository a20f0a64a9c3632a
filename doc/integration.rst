.. ==========================================================================
.. integration.rst : notes for chip integration
.. ==========================================================================

=================================
Redshank-ED Integration Notes
=================================

1. Block
========

Redshank-ED is delivered as one hard block, ``redshank``, with the lane
partition ``redshank_lane`` hardened inside it eight times. The error
detector ASIC carries two copies, one per port. Each copy is independent and
shares no signal with the other.

2. Hand-off views
=================

The views are built by ``make signoff`` from the repository and are listed in
the following table. Figures that rest on the fakeregfile macro's typical-only
timing view are estimates.

=================== ===============================================================
View                Content
=================== ===============================================================
GDS                 top and lane merged, streamed with the platform's layer map
LEF                 the top's abstract, with the M7 routing blockages that keep a
                    third of M7 free, and the lane's abstract
Liberty             the lane's timing view per corner (SS, TT, FF), each written
                    in a session with one corner loaded and without port drivers
Netlist             the routed netlist of each level, with scan chains
SPEF                the extracted parasitics of each level and corner
SDC                 the constraints of each mode (func_106, func_53, shift) at both
                    levels, in ps and fF
=================== ===============================================================

3. Clocks and resets
====================

core_clk and axi_clk must come from one PLL at 2:1 with their rising edges
aligned. The block times paths between them as synchronous paths. The block's
trees meet 595 ps of insertion from the block port to every register,
including the lanes, so the chip's tree should balance the two ports to each
other.

Each lane's rxclk_f_k and rxclk_h_k come from the PHY and must keep running
while RATE changes. They are asynchronous to the core clocks and to every
other lane. The PHY budgets (input delay 35% of the lane period on
``phy_symbols`` and ``phy_samples``, output delay 35% on ``err_trigger``) refer
to the lane's clock pin, which is the block's ``rxclk_f_k`` or ``rxclk_h_k``
port, so the PHY may launch data at the same edge that it drives into the
block.

All resets are asserted asynchronously and released inside the block. Each
must be held for its minimum length with the clocks running: rx_rst_n_k 40 ns,
core_rst_n 24 ns and axi_rst_n 24 ns. At power-up, assert all three together.

4. Floorplan and routing
========================

The block is a wide rectangle. The PHY-side pins of lane k stand on the south
edge under lane k, in PHY lane order from the west. The AXI4-Lite port and the
core clocks and resets enter at the centre of the north edge, and scan on the
west edge. The top routes signals up to M7 and the lanes up to M6. One third
of the M7 tracks over the block is kept free for the chip's PHY control
routes, as vertical routing blockages of 3.6 um on a 10.8 um pitch from the
core's west edge. Supply pins are on M8.

5. Power
========

The block's static IR drop limit of 3% of the supply is shared out as 1.0% in
a lane and 2.0% at the top. Sign-off adds 3 mW to each of the 32 macros on top
of the macro view's own power. Each macro's read and write clocks are gated by
the bank's registered enable, so one bank in four per slot is clocked in each
cycle.

6. Test
=======

``test_mode`` = 1 selects scan_clk at every clock root and holds the reset
synchronizers inactive, and ``scan_en`` = 1 shifts. Eight scan chains run from
``scan_in[k]`` through the lanes from west to east, with a lockup latch behind
each lane, and through the top's own flops to ``scan_out[k]``. The chains
invert, because the kit's scan flops have only an inverted output. scan_clk
runs at 100 MHz. The glitch-free clock mux's enable flops and the reset
synchronizers are not on the chains.
