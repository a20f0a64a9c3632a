.. ============================================================================
.. lane_hold_01.rst : lane hold delay that did not track the tree
.. ============================================================================

==================================================
Run lane_hold_01: RVT hold delay against SLVT tree
==================================================

1. Cause
========

The constraints now time every data input against scan_clk as well, and the
first run on them read the port delays twice after the tree: once from the
ideal edge, as read before the tree, and once from the mean arrival. Hold
repair then padded the PHY inputs to the whole scan_clk latency. Once the
delays were read only once, the PHY inputs still needed about 220 ps of hold
delay at FF, which repair built from RVT buffers: 14 of them on
``phy_symbols[52]``.

::

  BUFx4_ASAP7_75t_R   16 ps at FF    41 ps at SS
  word clock tree     217 ps at FF   310 ps at SS (SLVT)

RVT buffers slow down 2.5 times from FF to SS, the SLVT tree 1.4 times, so
the same chain took 560 ps at SS. It broke setup twice: on the flow SDC's
cross-rate bound (-27.0 ps) and on the lane's own reset path, whose gate
sits ahead of some chains (-11.9 ps on rxclk_f_mux). The repair on the
global routes won that setup back by taking hold delay out, and the lane
ended 42.1 ps short of hold at FF.

2. Fix
======

Hold repair after the tree may only use SLVT buffers
(``HOLD_DONT_USE`` in ``flow/common.mk``), so that the hold delay tracks the
tree across the corners. The chains grow longer at FF, but stay within the
setup window at SS. The SLVT share of the lane stays far under its 25%.

3. Figures
==========

The figures of this run are given in the following table (synthesis key
20a7a7c8, the committed lane RTL with a FIFO change in the working tree).

==============================  ==============  ==============
Figure                          Tree stage      Final
==============================  ==============  ==============
Worst setup, SS                 -27.0 ps        +58.6 ps
rxclk_f_mux setup, SS           -11.9 ps        +58.6 ps
Worst hold, FF                  0.0 ps          -42.1 ps
Hold buffers                    3,460           n/a
==============================  ==============  ==============

The final database of this run was not used: its views were not handed to
the top.
