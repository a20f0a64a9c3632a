.. ============================================================================
.. lane_signoff_02.rst : whole sign-off of the lane at the frozen RTL
.. ============================================================================

=============================================
Run lane_signoff_02: lane sign-off run again
=============================================

1. Runs
=======

The lane was laid out again through the stages that now include the ECO
stage (flow of commit a06f470) and gave the same layout as run
lane_signoff_01: the DEF and the timing views match byte for byte. Its
first whole run (``build/signoff/lane_s4``, with ``--record``) failed only
the lock, because the locked limits had gained the die area goal. With the
limits copied, the second whole run (``build/signoff/lane_s7``) passed.

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 0 s
   SIGNOFF PASS redshank_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

2. Figures
==========

The main figures are given in the following table.

=========================== ====================== ===================
Figure                      Value                  Limit
=========================== ====================== ===================
setup slack, worst          +65.2 ps (func_106 SS) 0
hold slack, worst           +4.9 ps (func_53 FF)   0
die area                    8,472.4 um2            8,520 um2
static drop, VDD and VSS    0.48%, 0.46%           1.0%
clock slew                  35.5 ps                60 ps
port skew, rxclk_f          4.6 ps                 45.2 ps
power (TT, workload)        15.7 mW                n/a
coverage, lines, branches   99.3%, 99.4%           90%
mutants, general, control   93.3%, 75%             85%, 70%
=========================== ====================== ===================

The worst setup path runs from the word clock domain's reset synchronizer
to the capture registers' synchronous reset
(``u_rx_reset_word.stage[1]`` to ``u_capture.symbols[25]``), a net of high
fanout. The worst hold path is a PHY input at FF
(``phy_symbols[82]`` to ``u_capture.symbols[82]``), whose hold delay matches
the word clock's insertion. Both meet, and nothing was done to them.
