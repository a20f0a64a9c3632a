.. ============================================================================
.. signoff_checks_02.rst : own checks on the final layouts
.. ============================================================================

===============================================
Run signoff_checks_02: own checks, final layout
===============================================

1. Runs
=======

The project's own checks of ``make signoff`` were run on the routed lane of
run lane_route_04 and the routed top of run top_pdn_01, after the two flat
timing fixes of commit b4eee8b (the scan links cut at the lockup
latches, the reset bounds summed from the ports). Each check's bad-input
case had failed as it should in the runs that added it.

2. Results
==========

The results are given in the following table.

=========================  ==============================================  ======
Check                      Figure                                          Result
=========================  ==============================================  ======
flat timing, setup         worst +32.9 ps (func_106 and func_53 at SS)     pass
flat timing, hold          worst +0.9 ps (func_53 at FF)                   pass
core_clk tree              308.1 ps at SS, skew 31.9 ps (595, 100)         pass
axi_clk tree               299.6 ps at SS, skew 15.9 ps (595, 100)         pass
lane word clock, rxclk_f   337.4 ps at SS, skew 15.0 ps (350, 80)          pass
lane word clock, rxclk_h   340.7 ps at SS, skew 15.0 ps (350, 80)          pass
routed lane layout         10 of 10 items                                  pass
routed top layout          24 of 24 items, M7 reservation kept             pass
scan shift, routed top     8 chains through the lanes                      pass
four-state reset, top      no control output unknown after reset           pass
lane netlist checks        reset, scan, 20 rate switches, latency 4        pass
=========================  ==============================================  ======

Before the fixes the flat setup failed by 60.7 ps on the scan path from
lane 7's last chain flop through its lockup latch into a slot flop's scan
input, and then by 5.6 ps on the reset ports into lane 7:

::

  func_106  SS     setup       -60.7       -129.6          6  FAIL
  func_106  SS     setup        -5.6        -11.1          2  FAIL
  func_106  SS     setup        32.9          0.0          0  PASS

3. Not checked
==============

No SDC sets a slew limit on the clock paths, so the clock slew part of the
clock check had nothing to judge. Flat timing rests on the SRAM macro's
typical view, so its figures on SRAM paths are estimates.
