.. ============================================================================
.. release_05.rst : hand-off of release 1.3 with the SDC writer mended
.. ============================================================================

====================================================================
Run release_05: hand-off of release 1.3 with the SDC writer mended
====================================================================

Run release_04 left release 1.3's hand-off open, because the stand-alone
lane SDC for shift gave 1.97 ps less hold at FF than the mode SDC, against
the check's 1.0 ps. The cause is the reference pin of a port budget. The
mode SDC counts each port budget from the register nearest the mean clock
arrival (``at_mean_arrival scan_clk``), which a session at FF chooses
afresh. The writer loaded the slow corner alone, so the written SDC carried
the register chosen at SS into both corners:

.. code-block:: text

   mode SDC    reference u_stats.g_class[0].u_squares.g_segment[1].total[2]/CLK  207.293 ps at FF
   written     reference u_stats.squares_low_2[133]/CLK                          205.322 ps at FF
   csr_sel -> u_regs.request_valid, hold at FF:  10.005 ps under the mode SDC, 8.034 ps written

An SDC keeps one reference pin for a port's -min and -max delays alike, so
taking the minimum delays from a fast session and the maximum ones from a
slow session gave the same 8.03 ps, and the reverse order moved SS instead.
The writer (``flow/scripts/mode_sdc.tcl``) now reads both corners in one
session of the timer that also checks the SDC, so the helper chooses the
register nearest the mean arrival over both, and it writes without a
timestamp. In the place-and-route tool the same helper counted a different
set of registers at FF (7,489 against the timer's 4,515) and still missed
by 2.02 ps, so the step moved to the timer.

``make handoff`` then ran to the end on the clean build of run
signoff_clean_05, at commit dfc70f0, in 10 minutes 15 seconds on four
threads, and wrote ``SHA256SUMS``. Every figure of the SDC check at both
levels, all three modes and both corners agrees within the unchanged 1.0 ps.
The lines that are not exactly equal are given here. The SDC check's
failing case (the lane's func_106 SDC without rxclk_f) was rejected on five
figures, as before.

.. code-block:: text

   run                    figure        original     written    delta
   lane_func_106_FF       setup_wns      208.298     208.384    0.086 ok
   lane_func_53_SS        setup_wns      113.199     113.177   -0.022 ok
   lane_func_53_FF        setup_wns      208.298     208.384    0.086 ok
   lane_shift_SS          hold_wns        29.018      29.662    0.644 ok
   lane_shift_FF          hold_wns        10.005       9.794   -0.211 ok
   PASS  0 differences over 1.0 ps or faults

The largest difference left is 0.64 ps of hold in shift at SS, so the
margin to the tolerance is thin. The helper picks on the mean of early and
late arrival, while hold uses the early one, so some difference remains with
any single reference pin. The views, netlists and layouts of the hand-off are
those of release_04; only the SDC files changed. The pending item is
removed.
