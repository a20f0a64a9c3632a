.. ============================================================================
.. signoff_clean_01.rst : make signoff from a clean checkout
.. ============================================================================

======================================================
Run signoff_clean_01: make signoff from a clean checkout
======================================================

1. Run
======

``make signoff`` ran in a fresh clone of commit d8ad560 with an empty
``build/``, on the default 8 threads, in 47 minutes. Both levels were laid
out from their RTL, and the routed DEFs of the lane and the top came out
byte for byte as those of runs lane_signoff_02 and top_signoff_04. The
summary of the run was:

.. code-block:: text

   PASS  finish-top
   PASS  signoff-lane
   FAIL  signoff-top
   PASS  flat-timing
   PASS  lane-clocks
   PASS  layout-lane
   PASS  layout-top
   PASS  netsim
   PASS  netsim-rate-top

   SIGNOFF PASS redshank_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL redshank (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
           fail power_mw: 246.63, recorded as 121.23 (within 2.42)

2. Cause and fix
================

The top's power counts each lane with the power of the lane's own whole
run. In run top_signoff_04 the lane's run had not passed yet, so the lanes
counted 0 and 121.23 mW was recorded. Here the lane's run came first, and
the top's power was 246.63 mW, 121.2 mW of the top and 8 x 15.67 mW of the
lanes. The top's power and drop were recorded again with the lane's run in
place (``--only power,ir --record``, commit 2a91947). The drop analysis
places each lane's 15.67 mW on its instance (u_lane_0 to u_lane_7), and the
drop stays at 1.43% on VDD and 1.65% on VSS, because its worst point is a
clock buffer near the north edge, far from the lanes. An earlier version of
this record said that the lanes' views carry no current, which was wrong.

Every other check of both levels passed, and so did every check of the
project's own. Their figures are given in the following table.

=============================== ========================================
Check                           Figure
=============================== ========================================
flat timing, setup at SS        +15.1 ps (func_106, func_53)
flat timing, hold at FF         +0.8 ps (func_53), +2.3 ps (func_106)
core_clk tree, SS               384.1 ps, skew 32.6 ps
axi_clk tree, SS                305.7 ps, skew 17.5 ps
lane word clock, SS             337.4 ps (rxclk_f), 340.7 ps (rxclk_h),
                                skew 15.0 ps
routed layouts                  lane 10 of 10, top 24 of 24 items
rate switches, top netlist      20 in each of 8 lanes, no short pulse,
                                every snapshot matched
=============================== ========================================

3. Worst paths
==============

The worst hold path of flat timing is a PHY input of lane 4 at FF in
func_53 (``phy_symbols[466]`` to ``u_lane_4/u_capture.symbols[82]``), with
+0.8 ps. The lane pads it with hold buffers to its word clock's insertion,
and met it with +4.9 ps alone (run lane_signoff_02). In the top the word
clock passes the top's clock port buffers, 18.5 ps to the lane pin, while
the data passes one port buffer of 8.5 ps, so the margin shrinks by about
the difference. It still meets, and nothing was done.

The worst setup path of the lane (+65.2 ps) runs from the word clock
domain's reset synchronizer to the synchronous reset of the capture
registers, a net of high fanout. That of the top (+19.8 ps) runs from a
read count of slot 0, at the west end of the macro row, to the readout's
row sum in the middle strips. Both meet with margin, and nothing was done.
