.. ============================================================================
.. signoff_clocks_01.rst : first measurement of the lane word clock trees
.. ============================================================================

============================================
Run signoff_clocks_01: lane word clock trees
============================================

1. Inputs
=========

``make lane-clocks`` read the flow's routed lane netlist with its extracted
parasitics and each of the lane's mode SDCs, at SS and FF. The routed lane
came from RTL older than the rate mux select fix of run netsim_reset_02. Each
of the six sessions took about half a minute, four at a time.

2. Results
==========

Both rates met their limits at both corners, with 42 ps of insertion and
64 ps of skew to spare at SS. The table of the run follows.

::

    mode      corner clock         sinks   latency      skew   max lat  max skew verdict
    func_106  SS  rxclk_f        7271     308.0      16.3     350.0      80.0 PASS
    func_106  FF  rxclk_f        7271     194.7      13.9     350.0      80.0 PASS
    func_53   SS  rxclk_h        7271     306.2      16.3     350.0      80.0 PASS
    func_53   FF  rxclk_h        7271     194.3      13.9     350.0      80.0 PASS

Of the lane's 7,274 flops on the word clock, the three of the rate mux
(``u_clock.u_switch.sync_f``, ``enable_f``, or their rxclk_h twins) stand
ahead of the mux and are left out. The latest register at SS is
``u_counters.u_eye0.snapshot[0]``. The timer's own latency report gives
241.8 to 308.0 ps for rxclk_f at SS, because it takes its earliest figure
with the early derate, while the skew above compares late arrivals only.

No SDC of the project sets a clock slew limit, so the slew part reported
nothing. The worst clock slew seen under the test limit below was 67.8 ps at
``clkbuf_leaf_55__07483_/A`` at SS.

3. Bad inputs
=============

Each bad input of ``tests/cases/clock_trees`` was run in func_106 at SS. The
results are compared in the following table.

============================== ============ ========= ========== =========
Input                          Latency (ps) Skew (ps) Clock slew Verdict
============================== ============ ========= ========== =========
routed lane, lane SDC          308.0        16.3      no limit   PASS
tree buffers made RVT          408.9        48.3      no limit   FAIL
5 ps clock slew limit          308.0        16.3      67.8 ps    FAIL
============================== ============ ========= ========== =========

4. Not checked
==============

The word clocks of the lane copies inside the top are not measured flat,
because their limit counts from the lane pin, which the lane alone gives.
