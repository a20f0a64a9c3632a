.. ============================================================================
.. release_01.rst : release runs of both levels
.. ============================================================================

=====================================
Run release_01: release 1.0 sign-off
=====================================

1. Run
======

``signoff run --release`` ran on each level, on the build of run
signoff_clean_01 (a clean checkout of commit d8ad560, whose layouts match
those of commit 2a91947 byte for byte), with the configuration and record
of commit 2a91947. The lane ran on six cores and the top on eight, side by
side, in 36 and 51 minutes. Both passed:

.. code-block:: text

   SIGNOFF PASS redshank_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS redshank: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2. Excerpts
===========

.. code-block:: text

   redshank    slack   setup/func_106/SS  0.019845 ns, g_slot[0].u_slot.read_count[18] to u_hist_readout.row_sum[19]
   redshank    slack   hold/func_106/FF   0.011294 ns, u_lane_select.root_data[8] to g_slot[0].u_slot.row_e2[6]/SI
   redshank    ir      drop/VSS           1.654 % (at most 2), 11.6 mV at clkbuf_leaf_72__06137_ (324, 211.14)
   redshank    clocks  slew/func_106/TT   50.042 ps (at most 60)
   redshank    drc     the deck ran on 185 of the die's 924 windows
   redshank    mutants 86.7% of the general draw, 85% of the control draw
   redshank    levels  1 of 1 items passed
   redshank    record  18 of 18 items passed
   lane        slack   hold/func_53/FF    0.004921 ns, phy_symbols[82] to u_capture.symbols[82]
   lane        ir      drop/VDD           0.48129 % (at most 1)
   lane        drc     the deck ran on 36 of the die's 90 windows

3. Not checked here
===================

The DRC deck ran on a sample of windows at each level. The kit has no LVS
deck, so LVS traced metal to the cells' pins, and the SRAMs are black boxes.
The SRAM's timing and power rest on its typical view. The antenna check does
not apply, since the kit has no antenna rules.

4. Hand-off views
=================

``make handoff`` then built every view of both levels on the same build in
8 minutes (exit 0), with the check of each written SDC against its mode SDC
passing in every mode and corner.
