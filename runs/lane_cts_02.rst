.. ============================================================================
.. lane_cts_02.rst : lane hold repair allowed to break setup
.. ============================================================================

=====================================================
Run lane_cts_02: hold delay behind the reset gate
=====================================================

1. Cause
========

With the SLVT tree, hold repair was allowed to break setup checks, so that
the cross-rate bound of the flow SDC could not stop it. The PHY inputs then
met hold, but repair had put the delay at the D pins of the capture flops,
behind the gate of their synchronous reset. The reset path took the whole
delay.

::

  Startpoint: u_rx_reset_word.stage[1] (rxclk_f_mux)
  Endpoint:   u_capture.samples[38] (rxclk_f_mux)
   911.9   _59323_/Y (AND2x2_R)        synchronous reset gate
  1425.9   after 17 hold buffers       u_capture.samples[38]/D
  -242.3   slack (VIOLATED), SS

The cross-rate paths themselves missed by up to 335.2 ps in the flow's own
path group.

2. Fix
======

The flow SDC's bound between the rates was meant for the rate mux's own
crossings, and the PHY sends at one rate at a time. Until the constraints
exclude the PHY inputs, ``flow/scripts/lane_rate_paths.tcl`` cuts the setup
check from rxclk_h through the PHY inputs to the rxclk_f clocks, for the flow
only. Hold repair runs without leave to break setup, so its delay goes ahead
of the reset gate, on the input side.

3. Figures
==========

The figures after the tree and repair are given in the following table. The
third column is the next run, with the cut, on a later state of the lane RTL
in the working tree (synthesis key e7dad60d against f7bac813).

=============================  ===============  ===============
Figure                         lane_cts_02      with the cut
=============================  ===============  ===============
rxclk_f_mux setup, SS          -242.3 ps        +34.8 ps
Worst setup, any group         -335.2 ps        met
Worst hold, FF                 +10.0 ps         +10.0 ps
Hold buffers                   4,015            3,295
Word clock insertion, max      343.6 ps         325.5 ps
=============================  ===============  ===============

The insertion is the latest register arrival at SS with the 5% late derate,
on global-route estimates. The mode SDCs were not run on this database.
