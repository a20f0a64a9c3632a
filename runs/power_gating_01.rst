.. ============================================================================
.. power_gating_01.rst : release 2.0, accumulator clock gating, first attempt
.. ============================================================================

===================================================================
Run power_gating_01: accumulator clock gating, release 2.0's lane
===================================================================

The first attempt of release 2.0 took the lever that run power_01 points
to: the running totals of the level statistics and the error counters,
whose registers drew 1.39 uW each on the free word clock although most of
them hold their value in most words. Each segment of each total got its own
clock gate, enabled by a non-zero increment or a carry in, and by a clear or
reset (*Redshank-ED Design Specification*, section 12.2). The patch is
``eco/release_2_0.patch``. Both levels were laid out from it by ``make
power-finish`` on the working build, and signed off there; the clean build
of run signoff_clean_06 gave the same sign-off figures at both levels.

A trial of the same patch with release 1.3's flow settings made the lane
one row taller (173.07 um), since the die height follows the cell area.
``flow/scripts/lane_outline.tcl`` now holds release 1.3's height, and the
lane starts at 58.7% utilization. The first top laid out against the lane
with its spares failed detailed routing with 509 markers over lane 3 in the
select band; laid out against the lane before its spares it routed clean
(*Redshank-ED Release Notes 2.0*, section 5).

The lane's power by unit before and after is given in the following table,
in mW, from the sign-off runs' instance tables.

================== ======= ======= ===== ===== ==========================================
Unit               1.3     2.0     Seq.  Seq.  Note
                                   1.3   2.0
================== ======= ======= ===== ===== ==========================================
level statistics   6.347   4.173   4.961 2.788 1,344 upper-segment and 672 lowest-segment
                                               registers gated
clock tree         2.969   2.900   0.010 0.140 165 gates join the tree
capture            2.576   1.913   0.350 0.346 fewer PHY input delay and hold cells
sample FIFO        1.251   1.273   0.542 0.544
symbol check       1.120   1.093   0.812 0.812
reference          0.712   0.706   0.330 0.329
error counters     0.476   0.076   0.460 0.065 213 upper-segment and 107 lowest-segment
                                               registers gated
register file      0.094   0.102   0.066 0.065
other              0.121   0.122
sum                15.666  12.358  7.632 5.191
================== ======= ======= ===== ===== ==========================================

Sign-off's own figures of the lane fell from 15.666 to 12.358 mW: internal
10.964 to 8.029, sequential 7.622 to 5.051, combinational 5.056 to 4.387,
clock 2.988 to 2.920, leakage 0.099 to 0.087. The top's figure fell from
246.618 to 220.101 mW, 26.5 mW of it the eight lanes. Its power outside the
macro figure is 14.650 mW against 14.657; by unit, the units other than the
lanes and SRAMs draw 13.19 mW against 13.11, the difference lying in the
buffers that the unit split gives to the macros' pins.

Timing by mode and corner is given in the following table, in ps.

========= ====== ============= ============= ============= =============
Mode      Corner Lane setup    Lane hold     Top setup     Top hold
                 1.3 / 2.0     1.3 / 2.0     1.3 / 2.0     1.3 / 2.0
========= ====== ============= ============= ============= =============
func_106  SS     65.2 / 29.5   31.3 / 26.3   19.8 / 16.7   39.5 / 35.3
func_106  TT     179.0 / 169.2 18.3 / 18.4   165.7 / 183.9 22.9 / 22.6
func_106  FF     210.3 / 203.6 6.2 / 8.3     232.6 / 251.9 11.3 / 10.3
func_53   SS     116.2 / 104.7 31.3 / 26.3   19.8 / 16.7   39.5 / 35.3
func_53   TT     179.0 / 169.2 18.3 / 18.4   175.5 / 183.9 22.9 / 22.6
func_53   FF     210.3 / 203.6 4.9 / 8.3     252.1 / 264.0 11.3 / 10.3
shift     SS     4251 / 4340   28.1 / 25.8   4155 / 4252   39.5 / 18.8
shift     TT     4392 / 4452   13.0 / 12.0   4325 / 4373   22.9 / 12.2
shift     FF     4466 / 4511   6.7 / 5.7     4415 / 4444   11.3 / 7.3
========= ====== ============= ============= ============= =============

The word clock's tree in the lane has 313.7 ps of insertion and 17.5 ps of
skew at SS (release 1.3: 337.4 and 15.0), with the gated branches balanced
with the free ones. Flat timing of the eight lanes under the top gives
+13.7 ps of setup and +8.7 ps of hold (release 1.3: +15.1 and +0.8), and
the core clock trees 401.2 ps with 13.9 ps of skew (core_clk) and 280.5 ps
with 22.6 ps (axi_clk) at SS.

The cost is 165 ICGx1 cells and their enable logic: the lane's synthesis
has 836 cells more (25,562), its final cell area is 5,400.7 against
5,362.5 um2 (+0.7%), and the worst setup slack in func_106 at SS fell from
+65.2 to +29.5 ps. The SLVT share fell from 20.35% to 15.89% in the lane
and from 24.13% to 23.26% at the top, since the new layout needed fewer
fast buffers. The clock gates stand 1.27 um on average from the middle of
their registers, 10.98 um at most (``runs/power_gates.png``).

The goal of 14.10 mW is met with 1.74 mW to spare, so no second attempt was
made. The clock tree (2.90 mW) and the hold buffers on scan paths stay the
next levers.

.. code-block:: text

   lane: PASS  power        6 of 6 items passed
         figures: power_mw=12.358 setup_slack_ns=0.029477 hold_slack_ns=0.00565
   top:  figures: power_mw=220.1 setup_slack_ns=0.016657 hold_slack_ns=0.007307
