.. ============================================================================
.. signoff_clean_06.rst : make signoff of release 2.0 from a clean checkout
.. ============================================================================

=================================================================
Run signoff_clean_06: make signoff of release 2.0, clean checkout
=================================================================

1. The run
==========

``make signoff`` ran in a fresh clone of commit 7d62be7, with an empty
``build/`` and an empty home folder, on the default 8 threads, on a machine
with 15 cores and 47 GB. It built every level of every release from RTL:
release 1.0's lane and top, release 1.1's change, release 1.2's spares,
release 1.3's metal-only change, and release 2.0's patch, synthesis, layout
and spares at both levels. Release 2.0's final lane stood after 12 minutes,
release 1.3's final top after 26 and release 2.0's after 34. Release 2.0's
lane gave SIGNOFF PASS (29 checks) 37 minutes in; the top's sign-off then
ran beside the project's own checks on release 2.0's layouts, on four
threads. The whole run took 2 hours 13 minutes 38 seconds, its largest
process 7.1 GB, beside the lane's release run (from 46 minutes in),
``make signoff-earlier`` (from 78 minutes in, once the own checks' flat
timing had ended) and ``make handoff`` (from 105 minutes in), so that the
machine ran 15 to 23 threads' worth of work for most of it.

Earlier passes of the same commit, on a machine since replaced, had given
the same figures; their builds and logs were lost with that machine, and
this record is of the run described here alone.

2. Result
=========

The lane passed; the top is open on one item, its general mutant draw,
which stands in ``signoff/pending``; every own check passed. The run's
closing tally, set in columns here:

.. code-block:: text

   SIGNOFF PASS redshank_lane_2_0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN redshank_2_0 (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults

   PASS  power-spare-lane      PASS  power-rtl-proof           PASS  power-layout-lane
   PASS  metal-views-lane      PASS  power-rtl-proof-case      PASS  power-layout-top
   PASS  metal-finish          PASS  power-release-proof       PASS  power-netsim-scan
   PASS  power-finish          PASS  power-release-proof-case  PASS  power-netsim-reset
   PASS  signoff-lane-2-0      PASS  power-spares              PASS  power-netsim-rate-top
   FAIL  signoff-top-2-0       PASS  power-views               PASS  power-netsim-latency
                               PASS  power-flat-timing
                               PASS  power-lane-clocks

Both sign-offs gave the same figures as the working build of run
power_gating_01 (lane 12.358 mW, setup +29.5 ps, hold +5.7 ps; top
220.101 mW, setup +16.7 ps, hold +7.3 ps), and each record check found its
18 figures within 2% of ``runs/signoff.csv``. The working build itself was
lost with the machine it stood on, so its DEFs could not be compared with
this build's. The top's mutant check read:

.. code-block:: text

   mutants  general draw 24 of 30 (80%, bar 85%), control draw 16 of 20 (80%, bar 70%)
   survivor 6 (all):  split_accumulator.sv:91  u_lane_2 SUM segment 2 total[5] stuck at 0
   survivor 7 (all):  hist_increment.sv:46     g_slot[4] value[21] stuck at 0 in the nibble carry
   survivor 9 (all):  sample_fifo.sv:64        u_lane_2 '~read_reset_n' stuck at 0 in read_waiting
   survivor 30 (all): reset_delay.sv:18        u_lane_0 rate reset stage[8] stuck at 1
   survivor 31 (all): lane_regs.sv:200         u_lane_6 address 0x13 (EYE2_ERR high word) constant bit
   survivor 34 (all): hist_slot.sv:164         g_slot[5] take_high_e2 bit 3 stuck at 1

The lane's mutants: 26 of 30 (86.7%) and 15 of 20 (75%), with survivors 5,
16, 25 and 30 in the general draw and 96, 103, 105, 106 and 109 in the
control draw, as in run power_gating_01.

The own checks gave the figures in the following table.

=========================== ================================================
Check                       Result
=========================== ================================================
RTL proof, release 2.0      1,668 of 1,668 partitions proved (1,739 matched
against release 1.3         names, 787 clocked cells on 19 clock nets alike),
                            366 s; its case (upper segments without the
                            restart term): 110 not equivalent, all upper
                            segments, 484 s
release proof               release 2.0's synthesized lane EQUIVALENT to
                            the reference from release 1.3's RTL; its case
                            NOT-EQUIVALENT
spare check, lane           276 unused gates of 256 needed, 322 cells in 23
                            groups, farthest register 28.19 um
spare check, top            360 unused gates of 126 needed, 432 cells in 36
                            groups, farthest register 27.08 um
lane views                  abstract the same as release 1.3's; pins,
                            directions and 4,143 timing tables alike; port
                            arcs up to 343.9 ps and pin capacitance up to
                            46.1 fF apart, listed and not bounded
flat timing                 setup +13.7 ps (func_106 and func_53 at SS),
                            hold +8.7 ps (FF)
core_clk, axi_clk at SS     401.2 ps, skew 13.9 ps; 280.5 ps, skew 22.6 ps
lane word clocks at SS      313.7 ps (rxclk_f), 309.9 ps (rxclk_h), skew
                            17.5 ps; at FF 202.9 and 200.4 ps, skew 18.0 ps
layout                      SLVT 15.9% in the lane (5,243 of 32,988) and
                            23.3% at the top (7,872 of 33,847), channels
                            9.14 um, M7 reservation 33.5% with no wire in it
scan shift                  7,451 flops on the lane's 8 chains; 62,716 on
                            the top's 8 chains with its lanes
rate switches               20 in each of the 8 lanes, 22 snapshots each
                            matching the model, shortest phase 451.718 ps
                            against 451.718 ps, no short pulse
trigger latency             4 word clocks, 125 of 125 triggers with the
                            loss of lock
=========================== ================================================

3. Releases 1.0 to 1.3
======================

``make signoff-earlier`` started on the same build, at the same commit, 78
minutes into the run above, once its flat timing had ended. Its four
layout steps found every layout of releases 1.0 to 1.3 up to date. It ran
every own check of those releases on their layouts, 40 steps on four
threads (the whole-run steps of release 1.0, release 1.1's change, release
1.2's spares and release 1.3's metal-only change, each with its bad
cases), beside the sign-off command on each level in two streams of four
threads. All 44 steps passed: its folder of failed steps stayed empty, and
each bad case was rejected.

Release 1.0's and 1.2's tops were still in their mutant checks 2 hours 28
minutes in, so that the streams would not have reached release 1.1's top
and release 1.3's lane and top within the time left for the run. The two
streams were therefore stopped there; the two running sign-offs went on to
their end, and the three that the streams had not reached were started at
once by their own targets on the same build (``make signoff-eco`` and
``make signoff-lane-1-3`` on four threads, then ``make signoff-top-1-3`` on
eight). ``make signoff-earlier`` thus printed no closing tally; the results
below are read from the sign-off logs and its folder of failed steps.

=================== ======================================= ===============================
Level               Verdict                                 Power, setup, hold, cells
=================== ======================================= ===============================
lane 1.0            SIGNOFF PASS, 28 checks, in 55 minutes  15.675 mW, +65.2 ps, +4.9 ps,
                                                            25,161
top 1.0             SIGNOFF PASS, 30 checks, in 134 minutes 246.631 mW, +19.8 ps, +11.3 ps,
                                                            12,562
top 1.1 (change)    SIGNOFF PASS, 31 checks, in 122 minutes 246.639 mW, +19.8 ps, +11.3 ps,
                                                            12,577
lane 1.2            SIGNOFF PASS, 29 checks, in 55 minutes  15.675 mW, +65.2 ps, +4.9 ps,
                                                            25,161
top 1.2             SIGNOFF PASS, 31 checks, in 141 minutes 246.646 mW, +19.8 ps, +11.3 ps,
                                                            12,577
lane 1.3            SIGNOFF PASS, 29 checks, in 42 minutes  15.666 mW, +65.2 ps, +4.9 ps,
                                                            24,726
top 1.3             SIGNOFF PASS, 31 checks, in 63 minutes  246.568 mW, +19.8 ps, +11.3 ps,
                                                            12,536
=================== ======================================= ===============================

Each of these runs' record checks found its 18 figures within 2% of the
figures recorded for its release in ``runs/signoff.csv``. Release 1.3's top
read 246.568 mW, 0.05 mW under its recorded 246.618 mW (release 2.0's
baseline): the top counts each lane at its own run's figure, and release
1.3's lane read 15.666 mW here, where its recorded 15.672 mW predates the
lane bench's last change (run signoff_clean_05, section 3).

``make power-units`` then wrote the power of releases 1.3 and 2.0 by unit
from these sign-off runs into ``runs/power_units_*.txt`` (in 20 seconds).
Its lane tables give the figures of run power_01 and power_gating_01; its
top table of release 1.3 differs from run power_01's by the same 0.05 mW,
all in the lanes' share.
