.. ============================================================================
.. signoff_flat_01.rst : first flat timing of the lanes under the top
.. ============================================================================

=====================================================
Run signoff_flat_01: eight routed lanes under the top
=====================================================

1. Inputs
=========

``make flat-timing`` was run with the top netlist written from the top's
global-route DEF (5_1_grt), since the top had no routed netlist yet. It has
the top's clock tree and repair, but no extracted parasitics, so its wires
count as ideal. Each lane copy is the flow's routed lane netlist (30,778
cells) with its extracted parasitics, read under ``u_lane_0`` to
``u_lane_7``. The routed lane came from RTL older than the rate mux select
fix of run netsim_reset_02.

Each of the six sessions (three modes at SS and FF) took 5.5 to 6.5 minutes,
of which 3.5 went to reading the design and the constraints, in 4.3 GB.

2. Results
==========

Setup was met and hold was missed in every mode. The table of the run
follows.

::

    mode      corner check      WNS ps       TNS ps  endpoints  verdict
    func_106  SS     setup         7.5          0.0          0  PASS
    func_106  SS     hold         -1.5         -3.1          3  FAIL
    func_106  FF     setup       283.3          0.0          0  PASS
    func_106  FF     hold        -16.0        -80.5         21  FAIL
    func_53   SS     setup         7.5          0.0          0  PASS
    func_53   SS     hold         -1.5         -3.1          3  FAIL
    func_53   FF     setup       296.9          0.0          0  PASS
    func_53   FF     hold        -16.0        -94.4         31  FAIL
    shift     SS     setup      4024.9          0.0          0  PASS
    shift     SS     hold        -18.7        -18.7          1  FAIL
    shift     FF     setup      4355.1          0.0          0  PASS
    shift     FF     hold        -34.2       -325.9         42  FAIL

The failing hold paths fall into three groups, given in the following table.

=============================== =========================================== ===========
Paths                           Worst                                       Mode
=============================== =========================================== ===========
slot image flops into their     ``g_slot[2].u_slot.image_take_high_e2[0]``  func, FF
SRAM inputs                     to ``g_bank[0].u_ram.u_macro``, -16.0 ps    and SS
PHY inputs into each lane's     ``phy_samples[23]`` to                      func, FF
capture flops                   ``u_lane_0/u_capture.samples[23]``, -0.4 ps
lane bus into each lane's       ``u_lane_bus.csr_sel[4]`` to                shift, FF
register request flops          ``u_lane_4/u_regs.request_valid``, -34.2 ps and SS
=============================== =========================================== ===========

The first group lies within the top and may move once the top is routed and
repaired with parasitics. The second and third cross into the lanes, where
the top's own timing sees only the lane's view: in shift the lanes' scan_clk
tree reaches the request flops later than the top's lane bus flops, and the
top's tree does not balance scan_clk against the lanes' latency.

The core clock trees, measured in the same sessions from the block port to
every register in top and lanes, are given below. The core_clk skew at SS is
4.8 ps over its limit. The latest register is in lane 1's sample FIFO, and
the top's tree taps the lanes' clock pins early by the lane's latency, which
the missing top parasitics shift.

::

    mode      corner clock         sinks   latency      skew   max lat  max skew verdict
    func_106  SS  core_clk       3649     275.3     104.8     595.0     100.0 FAIL
    func_106  SS  axi_clk        1041     196.7      32.4     595.0     100.0 PASS
    func_106  FF  core_clk       3649     177.8      68.9     595.0     100.0 PASS
    func_106  FF  axi_clk        1041     128.8      23.8     595.0     100.0 PASS

func_53 gave the same figures. A first session counted the 32 SRAM clock
pins as registers and gave 200.8 ps of core_clk skew. SRAMs are now left out
by their Liberty view's memory attribute.

3. Bad input
============

The lane parasitics were copied with their capacitance unit set to 10 pF
(``make flat-timing-case``), and func_106 at SS was timed again. The results
are compared in the following table.

================ ============== ============== ================= =========
Lane parasitics  Setup WNS (ps) Hold WNS (ps)  Failing endpoints Verdict
================ ============== ============== ================= =========
as extracted     7.5            -1.5           0 and 3           FAIL
ten times C      -3,590.2       -295.5         40,458 and 8,248  FAIL
================ ============== ============== ================= =========

The case target looks for the setup row, which only the bad input fails, and
passed. The core_clk tree of the same session grew to 552.6 ps and 382.1 ps
of skew.

4. Not checked
==============

The top's own wires, which have no parasitics before routing, and the routed
top netlist. The whole sign-off command was not run on either level.
