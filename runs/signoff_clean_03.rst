.. ============================================================================
.. signoff_clean_03.rst : make signoff of release 1.1 from a clean checkout
.. ============================================================================

================================================================
Run signoff_clean_03: make signoff of release 1.1, clean checkout
================================================================

``make signoff`` ran in a fresh clone of commit d18b67f, with an empty
``build/`` and an empty home folder, on the default 8 threads. It built the
lane, release 1.0's top and release 1.1's change on it, ran the sign-off
command on the lane, on release 1.0's top and on release 1.1's top, and the
project's own checks on both tops. It took 98 minutes, with CI, the lane's
release run and the hand-off on the machine at the same time. Every
configuration passed and every step passed:

.. code-block:: text

   SIGNOFF PASS redshank_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS redshank: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS redshank_eco: 31 passed; not applicable: antenna, rebuilt, faults

   PASS  finish-top          PASS  flat-timing        PASS  eco-flat-timing
   PASS  eco-finish          PASS  lane-clocks        PASS  eco-layout-top
   PASS  signoff-lane        PASS  layout-lane        PASS  eco-netsim-scan
   PASS  signoff-top         PASS  layout-top         PASS  eco-netsim-reset
   PASS  signoff-eco         PASS  netsim             PASS  eco-netsim-rate-top
                             PASS  netsim-rate-top    PASS  eco-netsim-latency

The layouts of all three came out byte for byte as in the working build
(lane, release 1.0's top, and run eco_change_01). The checks of release
1.1's configuration that concern the change are given below.

.. code-block:: text

   frozen   ports, pins, pin_order, outline, placement: 0 changes; 0 except names that match no change
   goals    cells_added 31 (at most 40), cells_removed 14 (at most 20), cells_moved 0 (at most 0)
   equiv    3176 of 3176 registers' next states proved equal to the synthesised netlist
   rtl      3176 of 3176 registers' next states proved equal to the RTL
   mutants  all 26 of 30 caught (86.7%), control 18 of 20 (90%)
   coverage lines 99.8%, branches 99.2%
   record   18 figures within 2% of runs/signoff.csv

The figures of release 1.1's top against release 1.0's, from the same run,
are given in the following table.

================================== ================= =================
Figure                             Release 1.0       Release 1.1
================================== ================= =================
setup slack, sign-off (SS)         +19.8 ps          +19.8 ps
hold slack, sign-off (FF)          +11.3 ps          +11.3 ps
flat setup, func_106 SS            +15.1 ps          +15.1 ps
flat hold, func_53 FF              +0.8 ps           +0.8 ps
core_clk tree at SS                384.1 ps, 32.6    385.2 ps, 33.1
                                   ps skew           ps skew
axi_clk tree at SS                 305.7 ps, 17.5    306.9 ps, 18.6
                                   ps skew           ps skew
power, lanes counted (TT)          246.6 mW          246.6 mW
IR drop, VDD and VSS               1.43%, 1.65%      1.43%, 1.65%
SLVT share of the top              24.5%             24.4%
synthesis cells of the top         12,562            12,577
================================== ================= =================

The latest core_clk arrival of release 1.1 is the new register
``u_hist_ctrl.start_after_clear``, which stands 13.8 um from the tree's
leaf buffer that clocks its neighbours. Rate switches in all eight lanes of
release 1.1's top passed with 20 switches a lane, every lane's shortest
mux phase at its own clock's half period, and every trigger 4 word clocks
after its word. The scan chains of release 1.1's top shift as release
1.0's, with the new register on no chain.

In the same hour CI (``.ci/run``) passed from a clean clone of commit
3bf1427 with an empty home folder in 23 minutes 35 seconds, with release
1.1's function checks (lock, design, bench, coverage and mutants, 1,414 s
on 8 threads) the longest step. The machine ran this sign-off at the same
time. Alone on the machine, CI passed from a clean clone of commit 83704b9
in 13 minutes, with release 1.1's function checks taking 781 s.
