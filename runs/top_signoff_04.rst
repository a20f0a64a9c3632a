.. ============================================================================
.. top_signoff_04.rst : whole sign-off of the top without a north strip
.. ============================================================================

=====================================================
Run top_signoff_04: top sign-off on the final layout
=====================================================

1. Runs
=======

The top without a north strip (run floorplan_01) went through three whole
sign-off runs. Each was made on a snapshot of the flow's folders, with the
lane of run lane_signoff_02, and with ``--record``.

================ =========== ================================================
Run              Layout      Outcome
================ =========== ================================================
top_signoff_02   top_route_10 lock (limits not yet copied) and IR drop failed,
                             stopped before DRC
top_signoff_03   top_route_13 every check that ran passed; stopped before DRC,
                 (no SLVT     since the layout check found 25.7% SLVT
                 swap)
top_signoff_04   top_route_13 every check passed but levels and record
================ =========== ================================================

2. Failures and fixes
=====================

The first run failed the static drop on both rails, near the north edge:

.. code-block:: text

   fail drop/VDD: 4.1863 % (at most 2), 29.3 mV at clkbuf_leaf_13__06137_ (14.202, 213.03)
   fail drop/VSS: 9.5641 % (at most 2), 66.9 mV at clkbuf_leaf_2__06137_ (139.698, 214.92)

The core grid's M6 straps stand 21.6 um apart, and without the north strip
the last one fell past the core's north edge. The cells at the top of the
macro strips were fed down 20 um of M5 from the strap below. One more M6
pair now runs along the two rows above the SRAMs. That change of the grid
moved placement and routing enough to bring 217 markers back over the
middle SRAMs (run top_route_12), so the guides now hold back 0.3 of M5 and
0.5 of M6 over the SRAM row, where the SRAMs' own grid takes more of those
layers than global routing counts (run top_route_13, no marker).

The project's layout check then found 8,483 SLVT cells in 33,051 (25.7%),
against the specification's 25%. The hold buffers after the tree are SLVT
only, and the port buffers are SLVT too. The ECO stage now swaps data
buffers with 30 ps of setup slack or more to LVT of the same footprint, in
batches that keep the margins, until the share is 24.5%: 400 buffers, with
no violation after the swap.

In top_signoff_04 the check of levels ran before the lane's own whole run
(run lane_signoff_02 had failed its lock) and so found no passing run of the
lane's GDS. It passed once the lane's run passed, in a partial run:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail redshank_lane: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  levels       1 of 1 items passed, 4 s

The record check failed only on the pending row of the record, which the
run itself made stale by writing the top's figures, so the row was removed.

3. Figures
==========

The top's power counted the lanes at 0, because the lane's whole run had not
passed when the power check ran. With the lanes counted at their own
15.67 mW it is 246.6 mW (run signoff_clean_01), which is the figure of
record.

The main figures of top_signoff_04 are given in the following table, with
those of the last whole run on the old floorplan.

============================== ======================== ========================
Figure                         top_signoff_01           top_signoff_04
============================== ======================== ========================
die                            412.776 x 239.760 um     412.776 x 219.240 um
setup slack, worst             +25.9 ps                 +19.8 ps (func_106, SS)
hold slack, worst              +10.4 ps                 +11.3 ps (FF)
static drop, VDD and VSS       7.95%, 7.83%             1.43%, 1.65%
clock skew, slew               n/a                      32.5 ps, 50.0 ps
DRC violations                 24                       0 (185 of 924 windows)
power (TT, workload)           121 mW                   121.2 mW, lanes at 0
mutants, general and control   83%, 80%                 86.7%, 85%
============================== ======================== ========================

The worst setup path runs from a read count of slot 0, at the west end of
the macro row, to the readout's row sum in the middle strips
(``g_slot[0].u_slot.read_count[18]`` to ``u_hist_readout.row_sum[19]``).
The worst hold path runs from the lane select's root register to a scan
input of slot 0. Both meet with the margins of the flow, and nothing further
was done to them.

4. Not checked here
===================

The DRC deck ran on 185 of the die's 924 windows. LVS traced metal to the
cells' pins, since the kit has no LVS deck, and the SRAMs are black boxes.
Arcs through the SRAMs rest on the kit's typical-only view and are
estimates.
