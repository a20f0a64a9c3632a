.. ============================================================================
.. top_route_02.rst : top detailed route with SRAM pins on track
.. ============================================================================

==================================================
Run top_route_02: vias on the SRAM pins, full band
==================================================

1. Cause
========

With the SRAMs and lanes on their tracks (run top_route_01), the top met
timing on the global routes: +26.9 ps on core_clk and +30.6 ps on axi_clk at
SS, hold +13.1 ps at FF. Detailed routing still ended with 12,797
violations, again on M4 at the SRAM pin edges. The router now dropped a via
straight onto each pin:

::

  NEW M4 ( 112332 184764 ) RECT ( 11 -12 61 12 )    via on rdata_out[0]
  Metal Spacing M4  net _04280_ to the SRAM at (112.244, 184.752)

The via's M4 metal reaches 44 nm into the macro, where the supply bars end
48 nm from the edge and the obstruction begins at 100 nm. Keeping vias
inside pins changed nothing, since no via fits in a 24 nm pin.

2. Fix
======

Trials of detailed routing on the same global route settled two changes:

==============================================  ============  ===============
Change                                          Violations    After mending
==============================================  ============  ===============
none (this run)                                 12,797        n/a
M5 blocked over each SRAM pin edge, 100 nm      330           200, then 183
and a larger share held back in the band        0             0
==============================================  ============  ===============

With M5 blocked over the pin edges during detailed routing
(``flow/scripts/macro_pin_access.tcl``) the pins are reached on M4 from
outside the macro. The 183 markers left all lay in the select band at
x = 135 to 137 um and 222 to 224 um, y = 177 to 181 um, the two spots that
global routing had named tightest. Holding back 40% of M2 and M4 and 30% of
M6 in the band, against 15%, 10% and 5% elsewhere, spreads the through
traffic onto the macro row, and detailed routing then ended clean. The
router's own mending of its markers runs after every detailed route.

3. Open
=======

In the band trial the global route went 15,799 tracks over the held-back
capacity, and every edge kept free tracks. The trials ran without the
repair on the global routes, which the flow run repeats.
