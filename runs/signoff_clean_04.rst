.. ============================================================================
.. signoff_clean_04.rst : make signoff of release 1.2 from a clean checkout
.. ============================================================================

=================================================================
Run signoff_clean_04: make signoff of release 1.2, clean checkout
=================================================================

``make signoff`` ran in a fresh clone of commit a465075, with an empty
``build/`` and an empty home folder, on the default 8 threads. It built the
lane, release 1.0's top, release 1.1's change on it and release 1.2's spares
and scan swap on both levels, ran the sign-off command on release 1.2's lane
and top, and the project's own checks on release 1.2's layouts. It took 61
minutes, with the release runs of release 1.2 beside it for its last 42. Both
configurations passed and every step passed:

.. code-block:: text

   SIGNOFF PASS redshank_lane_1_2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS redshank_1_2: 31 passed; not applicable: antenna, rebuilt, faults

   PASS  spare-views-lane     PASS  spare-check          PASS  spare-layout-lane
   PASS  finish-top           PASS  spare-check-cases    PASS  spare-layout-top
   PASS  eco-finish           PASS  spare-views          PASS  spare-scan-case
   PASS  spare-finish-top     PASS  spare-views-cases    PASS  spare-netsim-scan
   PASS  signoff-lane-1-2     PASS  spare-flat-timing    PASS  spare-netsim-reset
   PASS  signoff-top-1-2      PASS  spare-lane-clocks    PASS  spare-netsim-rate-top
                                                         PASS  spare-netsim-latency

The final DEFs of release 1.0's lane, release 1.1's top and release 1.2's
lane and top came out byte for byte as in the working build of run
spare_change_01. The configurations of releases 1.0 and 1.1 were not signed
off in this run; ``make signoff-earlier`` does that, and their last clean
run is signoff_clean_03. The checks of release 1.2's configurations that
concern the change are given below.

.. code-block:: text

   lane frozen   ports, pins, pin_order, outline, placement, clock_tree: 0 changes (22 spare flops under except)
   lane goals    cells_added 286 (286 to 300), cells_removed 0, cells_resized 0, cells_moved 0
   lane equiv    7491 of 7491 registers' next states proved equal to the synthesised netlist
   top  frozen   ports, pins, pin_order, outline, placement: 0 changes
   top  goals    cells_added 385 (385 to 399), cells_removed 0, cells_resized 1 (at most 1), cells_moved 0
   top  equiv    3176 of 3176 registers' next states proved equal to the synthesised netlist
   top  rtl      3176 of 3176 registers' next states proved equal to the RTL
   top  levels   build/signoff/redshank_lane_1_2/report.json says PASS
   both record   16 figures each within 2% of runs/signoff.csv

The project's own checks on release 1.2's layouts gave the figures in the
following table.

=========================== ================================================
Check                       Result
=========================== ================================================
spare check, lane           22 complete groups, 264 spare gates of 252
                            needed, 7,505 registers within 26.78 um, 506
                            inputs tied
spare check, top            35 complete groups, 350 spare gates of 126
                            needed, 3,240 registers within 27.27 um, 665
                            inputs tied
lane views                  abstract the same as release 1.0's, arcs within
                            0.19 ps, pins within 0.053 fF
flat timing                 setup +15.1 ps, hold +0.8 ps (func_53 FF)
core_clk, axi_clk at SS     386.4 ps, skew 34.2 ps; 307.0 ps, skew 18.7 ps
lane word clocks at SS      337.4 ps (rxclk_f), 340.7 ps (rxclk_h)
layout                      SLVT 20.4% in the lane and 24.1% at the top,
                            channels 9.14 um, M7 reservation kept
scan shift                  8 chains of 7,836 to 7,845 flops through the
                            top and its lanes, chain 3 at 7,837; 8 chains of
                            931 or 932 in the lane; spare flops on no chain
reset, rate, latency        pass, 20 rate switches in each of 8 lanes,
                            trigger at 4 word clocks
bad inputs                  the spare check, the view comparison and the
                            chain trace each failed on their cases
=========================== ================================================

After the release runs, ``make signoff-earlier`` ran on the same build and
signed off releases 1.0 and 1.1 again in 93 minutes, with CI beside it for
its first 18. Every configuration and every step passed:

.. code-block:: text

   SIGNOFF PASS redshank_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS redshank: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS redshank_eco: 31 passed; not applicable: antenna, rebuilt, faults

   PASS  finish-top     PASS  flat-timing      PASS  eco-flat-timing
   PASS  eco-finish     PASS  lane-clocks      PASS  eco-layout-top
   PASS  signoff-lane   PASS  layout-lane      PASS  eco-netsim-scan
   PASS  signoff-top    PASS  layout-top       PASS  eco-netsim-reset
   PASS  signoff-eco    PASS  netsim           PASS  eco-netsim-rate-top
                        PASS  netsim-rate-top  PASS  eco-netsim-latency
