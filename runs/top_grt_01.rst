.. ============================================================================
.. top_grt_01.rst : top global route overflow in the select band
.. ============================================================================

==============================================
Run top_grt_01: select band over its tracks
==============================================

1. Cause
========

With the SRAM clock pins left on their gates (run top_cts_01), the top's
tree and repair closed: +1.3 ps of setup on core_clk at SS, hold met at both
corners with 1,266 hold buffers. Global routing then failed. After 30 rounds
2,553 tracks still overflowed, and 4,602 after the repair on the global
routes, when the router stopped on the congestion.

The overflow was east to west (2,714 of 2,967 tracks) and lay in the select
band, y = 174 to 184 um, over the far end of each slot:

::

  1% of the die asks for more than detailed routing can fill,
  up to 152% near (222.3, 175.6) um
  capacity:25 usage:36  (136.2, 183.5) srcs: g_slot[2] ... rdata_out
  net _04121_: g_slot[2].u_slot.g_bank[3].u_ram.u_macro/rdata_out[38] at x 146
               to _16098_/C1 at x 117

Each slot reads all four of its banks, and synthesis merges the read data
in one place. The placer put that logic in the strip of the slot's first
pair, so 128 read data bits of the second pair cross a macro, which blocks
M1 to M4, and drop into the band beside the lane buses. The band held 9,282
cells (35% of its area) and 493 hold buffers.

2. Fix
======

The platform holds back a quarter of every layer (a third of M2) in global
routing. The lane routed clean at 29% use without errors after five passes,
so far less is needed. On the same placement, the share held back was
varied once against a control:

==========================================  ==================
Held back                                   Tracks over, edges
==========================================  ==================
0.3 on M2, 0.25 elsewhere, 100 rounds       3,304 on 2,354
0.2 on M2, 0.1 to 0.15 elsewhere            147 on 120
0.15 on M2, 0.05 on M6, 0.1 elsewhere       90 on 86
==========================================  ==================

More rounds alone did not help. The flow takes the third line; its
remaining overflow lies only against the held-back capacity, and the router
reports free tracks on every crossed edge. The slot's read path is a
structure of the RTL: merging each pair's two banks before the pair's strip
would halve the crossing wires.

3. Open
=======

The worst setup of the run, -39.5 ps on 1,152 PHY inputs, is a cross-rate
bound of the flow SDC: an rxclk_h input delay of 632.5 ps against the lane's
rxclk_f setup arc of 289 ps, which holds the lane's hold delay, under a
903.5 ps bound. ``flow/scripts/top_rate_paths.tcl`` cuts it for the flow
only, with the trigger output of the same kind. The lane views came from
the working tree RTL of that time.
