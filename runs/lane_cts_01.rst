.. ============================================================================
.. lane_cts_01.rst : first lane clock tree, RVT buffers
.. ============================================================================

==================================
Run lane_cts_01: lane tree in RVT
==================================

1. Cause
========

The first lane tree was built from the platform's RVT buffers with a skew
bound of 40 ps. Its word clock reached the capture flops 441 ps after the
lane pin at SS, over the 350 ps limit. The path to ``u_capture.samples[9]``
shows where the time went.

::

    5.8   rxclk_f (in)
   31.7   clkbuf_0_rxclk_f (BUFx12f_R)        port wire to the lane centre
   42.0   u_clock.u_test_f.u_mux (AO22x1_SL)
   18.9   u_clock.u_switch.u_gate_f (AND2x2_SL)
   17.9   u_clock.u_switch.u_merge (OR2x2_SL)
   24.2   u_clock.u_test_word.u_mux (AO22x2_SL)
  300.9   seven tree levels, BUFx24 to BUFx10, RVT
  441.3   u_capture.samples[9]/CLK

The insertion also cost the trigger. ``err_trigger`` arrived 603.3 ps after
the pin edge against 560.2 ps required, a miss of 43.1 ps at SS.

Hold repair added 3,572 buffers and still left the 144 PHY inputs short by up
to 228.9 ps at SS. It stopped because the hold delay broke a setup check: in
the flow SDC both rates reach the capture flops, and the crossing bound of
903.5 ps then times an input with its rxclk_h delay (632.5 ps) against
rxclk_f, which leaves about 250 ps for a path that needs about 380 ps.

2. Fix
======

The tree is built from SLVT buffers (BUFx4 to BUFx24) with a skew bound of
60 ps. A trial tree on the same placement had 310 to 330 ps of latency by the
tree builder and 347.6 ps at most with the 5% late derate. The cross-rate
bound of the flow SDC is the constraints' fault, and run lane_cts_02 deals
with it.

3. Figures
==========

The figures at SS after the tree and repair are given in the following
table, with the trial tree beside them.

=============================  ===============  ===============
Figure                         lane_cts_01      SLVT trial
=============================  ===============  ===============
Word clock insertion, max      441.3 ps         347.6 ps
err_trigger slack              -43.1 ps         +21.4 ps
Worst hold, PHY inputs         -228.9 ps        not repaired
Clock buffers                  441              345
=============================  ===============  ===============

The run used the synthesis key 61e03617 of the lane RTL then in the working
tree. Area and routing were not reached.
