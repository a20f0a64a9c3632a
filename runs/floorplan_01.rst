.. ============================================================================
.. floorplan_01.rst : starting utilization and the top without a north strip
.. ============================================================================

=============================================================
Run floorplan_01: starting utilization at the frozen RTL
=============================================================

1. Starting utilization
=======================

Both levels were taken through the floorplan stage again at the frozen RTL
(flow of commit 662359a). The figures of the specification's section
10 came from run top_gp_01, made on a lane of 185.22 um before the RTL
freeze. The floorplan logs give the following figures.

.. code-block:: text

   Lane outline: cell area 4633.5 um2 with scan flops, core 47.412 x 168.750 um, die 49.572 x 170.910 um
   Top outline: cells 2142.6 um2 with scan flops, 32 SRAMs 8988.7 um2, lanes 49.572 x 170.910 um
   Top outline: core 410.616 x 217.080 um, 0.23 um over the regions, utilization 52.1% of the core less the lanes

The lane starts at 57.9% of its core (58% asked), in a die of 8,472.35 um2.
With the old north strip of at least 5 um, the top started at 46.6% in a die
of 412.776 x 225.450 um (93,060 um2).

2. The top band without a north strip
=====================================

The height above the lane row was the port strip, the select band, the
macro row with its halo, and a north strip of at least 5 um for the AXI
slave, the top registers and the readout tree. The north strip held 1,241 of
the top's 21,000 placed cells, so its logic was moved into the select band,
the macro strips and the rows under the north edge. Each attempt was judged
at global route and, where that was clean, after detailed routing. The
attempts are given in the following table.

=============== ========================================== ========= =====================================
Run             Change                                     Start     Result
=============== ========================================== ========= =====================================
top_grt_03      no north strip, port strip 1.35 um         52.1%     global route failed: 152,780 edges
                                                                     over, M7 at 94.8%
top_route_09    no north strip, rows 0.54 um from lane and 52.1%     0 overflow at global route, 169
                SRAM edges above and below, port strip               markers left after detailed routing
                2.24 um, select band 9.08 um                         over the middle SRAMs
top_route_11    north strip 1.62 um, port strip 2.16 um,   50.5%     330 markers left over the SRAMs'
                select band 9.18 um                                  lower edge, on M5 and M6
top_route_10    no north strip, port strip 2.16 um, select 52.1%     0 markers, 3 setup endpoints mended
                band 9.18 um, SRAM grid halo 0.54 um above           by the ECO stage
                and below, less capacity held back in the
                select band
=============== ========================================== ========= =====================================

In top_grt_03 the port strip lost all its rows to the 1 um row halo under
the lanes, so the PHY port buffers went into the select band and 2,531 nets
crossed the lane row on M7. The rows now stop 0.54 um from a lane or SRAM
edge above and below, where no pin needs the room, and 1 um to the east and
west, where the SRAM pins are.

In top_route_09 and top_route_11 the markers (shorts, end-of-line and cut
spacing on M5, M6 and V5) lay between y = 180 and 200 um over the SRAMs of
the middle pairs, with or without a north strip. Global routing held back
0.4, 0.4 and 0.3 of M2, M4 and M6 in the select band, which sent the through
traffic onto M5 and M6 over the macros, where the SRAM grids leave few
tracks. Shares of 0.25, 0.25 and 0.15 keep it in the band. The SRAM grid's
halo above the macro was also cut to that of the rows, since with 1 um it
overlapped the two rows under the north edge.

3. Result
=========

The result of top_route_10 is given in the following table, against the
layout of run top_pdn_01.

=============================== =============== ===============
Figure                          top_pdn_01      top_route_10
=============================== =============== ===============
die                             412.776 x       412.776 x
                                225.450 um      219.240 um
die area                        93,060 um2      90,497 um2
starting utilization            46.6%           52.1%
global route overflow           5 tracks        10 edges
markers after detailed routing  0               0
setup slack at SS, after ECO    +33.0 ps        +28.1 ps
hold slack at FF, after ECO     +13.2 ps        +12.2 ps
=============================== =============== ===============

The die meets the specification's goal of 92,600 um2. The sign-off figures of
this layout are in the record of its whole sign-off run.
