.. ============================================================================
.. top_route_03.rst : top routed clean, SRAM supply cut off
.. ============================================================================

==================================================
Run top_route_03: clean routes, SRAMs off the grid
==================================================

1. Cause
========

With the guides routed again for detailed routing, with 40% of M2 and M4
and 30% of M6 held back in the select band, and M5 blocked over the SRAM pin
edges (run top_route_02), the top routed without a violation after five
passes. Timing on the global routes had met every clock: +26.9 ps on
core_clk at SS, +13.1 ps of hold at FF.

The final report then stopped twice. First the drop analysis found 26 of
the 32 SRAMs cut off from VDD:

::

  Cut off from the main part of net VDD: 26 parts with 0 cells
  and 26 block pins, the first g_slot[0].u_slot.g_bank[1].u_ram.u_macro/VDD
  Check connectivity failed on VDD.

The macro grid joined each SRAM's M4 bars to M5 straps only. The core
grid's M6 and M7 straps stop at the macro's halo, and M5 runs parallel to
M7, so an SRAM reached the grid only where an M7 strap happened to lie on
one of its M5 straps (6 of 32). Once that was mended, the analysis stopped
on the M8 straps, which the platform gives no resistance.

2. Fix
======

The SRAM grid in ``flow/scripts/top_pdn.tcl`` adds M6 straps of its own,
on a 10.8 um pitch so that most of M6 over the macro row stays free for the
buses, joined to M5 below and to the M7 straps above with the cut pitch
that the rule deck asks for. ``flow/scripts/final_setup.tcl`` gives M8 and
M9 the extraction rules' resistance before the final report.

3. Figures
==========

The figures of the run on the global routes are given in the following
table. The final extraction did not run.

==============================  ================
Figure                          top_route_03
==============================  ================
core_clk setup, SS              +26.9 ps
axi_clk setup, SS               +30.6 ps
Worst hold, FF                  +9.9 ps
Overflow, held-back capacity    484 tracks
Routing violations              0
SRAMs on the VDD grid           6 of 32
==============================  ================
