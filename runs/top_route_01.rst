.. ============================================================================
.. top_route_01.rst : first top detailed route, SRAM pins off track
.. ============================================================================

================================================
Run top_route_01: SRAM pins reached from inside
================================================

1. Cause
========

With repair on the global routes split into setup, hold and setup again
(run top_grt_02), the top reached global route at -10.6 ps on core_clk at
SS, two endpoints on the increment path, hold met at both corners and no
gcell edge without a free track. Detailed routing then ended with 5,375
violations, 5,313 of them on M4 at the pin edges of the SRAMs:

::

  1,361  Metal Spacing  M4  signal wire to the SRAM's obstruction
  1,173  Metal Spacing  M4  signal wire to VDD or VSS bars of the SRAM
    760  EolKeepOut     M4  to the supply bars
    604  Short          M4  to the supply bars
  net _04664_ at (35.060, 184.752) - (35.125, 184.776), inside
  g_slot[0].u_slot.g_bank[2].u_ram.u_macro, whose pin edge is at 35.200

The SRAM's pins are 24 nm squares on M4 at its edge, and its supply bars end
24 nm inside. The macros stood where the floorplan's sizes put them: the
MY copies 24 nm and the R0 copies 32 nm off the M5 tracks, so no via could
land on a pin, and the router reached each pin from inside the macro. The
final extraction refused the layout (647 faults).

2. Fix
======

``flow/scripts/top_macros.tcl`` moves every SRAM and lane by under half a
pitch, so that its M4 pins lie on the M4 tracks and their centres on the M5
tracks (M5 pins for the lanes). The strips, pair gaps and lane gaps change
by under 48 nm, inside the floorplan check's 60 nm.

3. Figures
==========

The figures of the run are given in the following table.

==============================  ==============
Figure                          top_route_01
==============================  ==============
core_clk setup, global route    -10.6 ps
Worst hold, global route        +9.2 ps
Overflow, held-back capacity    98 tracks
Routing violations              5,375
==============================  ==============
