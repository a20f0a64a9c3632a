.. ============================================================================
.. lane_signoff_01.rst : first whole sign-off run of the lane
.. ============================================================================

======================================
Run lane_signoff_01: lane sign-off run
======================================

1. Run
======

The routed lane of the flow's stages (RTL with the forced rate select of
commit bf6785a) went through a whole ``signoff run`` in all three modes on
four cores, in 23 minutes. Every check that judges the design passed, except
structure and crossings. The other failures were pending rows under which
nothing failed any more, and ``record``, which needs a first ``--record``
run. The figures are given in the following table.

========================  ====================  ===================
Figure                    Value                 Limit
========================  ====================  ===================
setup slack, worst        +65.2 ps (func_106)   0
hold slack, worst         +4.9 ps (func_53 FF)  0
word clock arrival, SS    302.6 ps (rxclk_f)    350 ps
clock skew                27.3 ps               80 ps
clock slew                35.5 ps               60 ps
port skew                 10.7 ps               30 ps
static IR drop            0.48%                 1.0%
power                     15.7 mW               n/a
DRC violations            0                     0
synthesized cells         25,161                66,000
utilization               67.2%                 n/a
========================  ====================  ===================

The utilization figure counts taps and the cells that repair and the clock
tree added, over the core. The floorplan started at 58% of the synthesized
cell area.

2. Failures and fixes
=====================

::

  OPEN  structure  fail unread_input: 23 unread inputs not listed under [[allow]]
                   what = "unread_input": csr_wdata[14], csr_wdata[15], ...
  OPEN  crossings  fail unlisted/func_53: 1 crossings with no [[crossing]] entry:
                   u_clock.u_switch.enable_f (rxclk_f) to u_control.u_enable_f_sync.first (rxclk_h)
                   fail other/u_control.rate_applied: u_clock.u_switch.enable_h,
                   u_clock.u_switch.sync_f: matches no crossing

The 23 inputs are reserved write data bits of the register bus, which no
register stores; they are now listed with that reason. At 26.5625 GBd the
word clock is rxclk_h, so the rxclk_f enable that ends a switch crosses into
the word clock domain through a two-flop synchronizer, which now has its own
entry for func_53. Under each functional mode's case analysis only the
rxclk_h request of the mux is a crossing, so the entry for the mux requests
now names just its sources.

3. Not checked here
===================

The deck ran on 36 of the die's 90 windows, as sign-off draws them. Flat
timing under the top, the netlist simulations and the clock checks of the
project's own scripts are recorded in their own runs.

4. Second run
=============

With those entries in place and the stale pending rows removed, a second
whole run with ``--record`` (lane_whole_02) ended in SIGNOFF PASS, with 27
checks passed and the same figures as above. It wrote the lane's row of
``runs/signoff.csv``. The lane's layout was rebuilt by the flow while this run
read it, from the same inputs, and the figures of both runs agree to the
last digit (for example a wire length of 171,170 um and 25,161 synthesized
cells).
