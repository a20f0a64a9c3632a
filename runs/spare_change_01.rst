.. ============================================================================
.. spare_change_01.rst : release 1.2 spares and scan swap on both levels
.. ============================================================================

=====================================================================
Run spare_change_01: spares and scan swap laid into the routed levels
=====================================================================

1. Stage
========

Release 1.2 lays spare groups into release 1.0's final lane and release
1.1's final top, and swaps release 1.1's run register for a scan flop on a
chain (*Redshank-ED Design Specification*, section 11, *Redshank-ED
Sign-off Checks*, section 9). ``make spare-finish`` ran the stage, the
finish, the GDS merge and the lane's views on the working build with the
stage inputs of commit ade1be8, unchanged through a44ffb7, on 8 threads.
The stage took 9 s in the lane and 8 s at the top.

The first top run planned its groups from the register centres alone. The
nearest free sites of the group planned at the north end of the middle
strip (191.1, 215.3 um) were 21.6 um away, and one AXI register ended 31.35
um from its nearest complete group, over the 30 um bar, so the stage
failed. Each group now goes to the nearest window round its planned centre
whose free runs of 12 sites or more hold the group and a quarter more, and
a register left out of reach gets a group of its own. A group's cells then
stand within 4.43 um of its anchor at the top and 3.29 um in the lane.

2. Spares
=========

The spares added by kind are given in the following table, read from the
inventories (``runs/spares_lane.txt``, ``runs/spares_top.txt``).

=========== ====== ====== ==========================================
Kind        Lane   Top    Cells
=========== ====== ====== ==========================================
nand2       44     35     NAND2x1, LVT
nor2        44     35     NOR2x1, LVT
aoi211      22     0      AOI211x1, LVT
oai22       0      35     OAI22x1, LVT
inverters   44     70     INVx1 and INVx3, LVT
buffers     44     70     BUFx2 and BUFx4f, LVT
hold        22     35     HB1xp67, RVT
xor2        22     35     XOR2x1, LVT
sdff        22     35     SDFHx1, LVT
ties        44     70     TIELOx1 and TIEHIx1, RVT
all         308    420    22 and 35 groups
=========== ====== ====== ==========================================

The stage took out 302 fill cells in the lane and 461 at the top under the
new cells and closed the gaps with smaller fill. The spare check passed at
both levels:

.. code-block:: text

   PASS  264 unused spares, 252 needed as 1% of 25161 cells
   PASS  registers within 30 um of a complete group (7505 registers, worst 26.78 um to group 13: u_stats.g_class[0].u_squares.snapshot[6]$_DFF_P_ at (22.28, 92.20))
   PASS  inputs of unused spares tied (506 inputs)
   PASS  350 unused spares, 126 needed as 1% of 12577 cells
   PASS  registers within 30 um of a complete group (3240 registers, worst 27.27 um to group 28: u_axi_slave.write_address[14]$_DFFE_PP_ at (194.21, 213.16))
   PASS  inputs of unused spares tied (665 inputs)

3. Scan swap
============

The stage swapped ``u_hist_ctrl.start_after_clear`` from DFFHQNx1 to
SDFHx1, RVT, under its own name and at its own origin, since the fill
beside it left room for the wider cell. The nearest scan flop on core_clk
whose chain neighbour is also on core_clk was ``u_hist_ctrl.running``, so
the register now stands between ``u_hist_ctrl.done`` and
``u_hist_ctrl.running`` on chain 3, which grows from 7,836 to 7,837 flops
and now leaves inverted. The scan shift simulation passed through all
eight chains of the top with the eight lanes, and through the lane's own.
The chain trace found the 22 spare flops of the lane and the 35 of the top
on no chain.

4. Timing
=========

The stage timed the flow constraints before and after. No end missed, so
no repair was made.

=========== ================= ================= ================= =================
Level       slow setup        fast setup        slow hold         fast hold
=========== ================= ================= ================= =================
lane before +4.3 ps           +188.1 ps         +28.6 ps          +3.2 ps
lane after  +4.3 ps           +188.1 ps         +28.8 ps          +3.3 ps
top before  +13.1 ps          +232.7 ps         +38.9 ps          +10.9 ps
top after   +13.0 ps          +232.7 ps         +38.9 ps          +10.9 ps
=========== ================= ================= ================= =================

The sign-off command's worst slack by mode and corner is given in the
following table, before (lane of run lane_whole_02, top of run
eco_whole_02) and after (the whole runs of release 1.2's configurations on
this build). Only the lane's shift hold at SS and the top's shift setup at
TT moved.

====== ====== ========= ============ ============ ============ ============
Level  Corner Mode      Setup before Setup after  Hold before  Hold after
====== ====== ========= ============ ============ ============ ============
lane   SS     func_106  +65.2 ps     +65.2 ps     +31.3 ps     +31.3 ps
lane   FF     func_106  +315.1 ps    +315.1 ps    +6.2 ps      +6.2 ps
lane   SS     func_53   +160.5 ps    +160.5 ps    +31.3 ps     +31.3 ps
lane   FF     func_53   +353.4 ps    +353.4 ps    +4.9 ps      +4.9 ps
lane   SS     shift     +4,387.7 ps  +4,387.7 ps  +28.6 ps     +28.0 ps
lane   FF     shift     +4,571.9 ps  +4,571.9 ps  +6.7 ps      +6.7 ps
top    SS     func_106  +19.8 ps     +19.8 ps     +39.5 ps     +39.5 ps
top    FF     func_106  +252.1 ps    +252.1 ps    +11.3 ps     +11.3 ps
top    SS     func_53   +19.8 ps     +19.8 ps     +39.5 ps     +39.5 ps
top    FF     func_53   +252.1 ps    +252.1 ps    +11.3 ps     +11.3 ps
top    SS     shift     +4,155.2 ps  +4,155.2 ps  +39.5 ps     +39.5 ps
top    TT     shift     +4,325.1 ps  +4,325.0 ps  +22.9 ps     +22.9 ps
top    FF     shift     +4,414.8 ps  +4,414.8 ps  +11.3 ps     +11.3 ps
====== ====== ========= ============ ============ ============ ============

Flat timing with the eight lanes is unchanged (setup +15.1 ps, hold +0.8
ps). The core_clk tree's latest arrival is now the swapped register's, at
386.4 ps against 385.2 ps, with skew 34.2 ps against 33.1 ps, after the
register's clock pin changed cell and its leaf net was routed again.

5. Routing and frozen check
===========================

Only the tie nets and the swapped register's nets were routed again: 22
nets in the lane and 40 at the top. The router's first pass left 44 and 259
markers, and its later passes cleared them. The sign-off command counts 43
nets rerouted in the lane and 229 at the top, because the router also moved
neighbouring wires. The frozen checks of release 1.2's configurations read:

.. code-block:: text

   lane: PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 22 changes
   lane: cells_added=286 cells_removed=0 cells_resized=0 cells_moved=0
   top:  FAIL  frozen       5 of 6 items passed
         fail listed: 1 frozen.except names that match no change: u_hist_ctrl.start_after_clear$_DFFE_PP_
   top:  PASS  frozen       5 of 5 items passed        (except entry taken out)
   top:  cells_added=385 cells_removed=0 cells_resized=1 cells_moved=0

The lane's except entry covers its 22 spare flops, which the check counts
as changes of the clock tree although their clocks are tied. The top's
first whole run named the swapped register under except. The check takes
that register as resized, not moved or removed, and refused an entry that
matches no change, so the entry was taken out and every other check of
that run passed. The frozen check counts 13 cells of a lane group and 11 of
a top group, since it leaves out the TIEHI, whose output is open.

6. Views and pictures
=====================

The lane's abstract is release 1.0's byte for byte, and its timing views
are within 0.19 ps on every arc and 0.053 fF on every pin (``make
spare-views``). The pictures ``runs/spare_lane.png`` and
``runs/spare_top.png`` show the groups highlighted, the top's over the band
north of the lanes where all its registers stand.

7. Not checked
==============

No spare was used by a change in this run. The whole top run of release
1.2's configuration with the except entry taken out is the clean run's
(run signoff_clean_04).
