.. ============================================================================
.. lane_equivalence_01.rst : first equivalence proof of the placed lane
.. ============================================================================

=====================================================
Run lane_equivalence_01: placed lane equal to the RTL
=====================================================

1. Design
=========

The lane netlist after global placement was proved equal to the lane RTL
(``rtl/lane.f``). The netlist was written from the placed database
(3_3_place_gp) of the committed lane, the same synthesis and placement as run
lane_gp_01, with the eight scan chains stitched. Lane RTL changes that were
not committed at the time of the run were not part of it. The inputs of the
proof are listed in the following table.

=======================  ==================================================
Input                    Content
=======================  ==================================================
Netlist                  31,864 cells, tap cells left out (1,696)
Netlist copy proved      the same without the ports ``scan_out[7:0]``
Reference                the RTL flattened, without ``scan_out[7:0]``
Search hints             the stages kept by synthesis
=======================  ==================================================

2. Settings
===========

The proof holds the test inputs at their functional values and counts the
ticks of every lane clock. Its settings are given in the following table.

=======================  ==================================================
Setting                  Value
=======================  ==================================================
Held inputs              ``scan_en`` = 0, ``test_mode`` = 0
Clocks                   rxclk_f, rxclk_h, core_clk, axi_clk, scan_clk
Registers                matched freely, not one to one
Pulse rule               off
Threads                  4
Wall budget              420 s for the proof, 150 s for the failing case
=======================  ==================================================

The settings were decided by the trials in the following table, all on the
same netlist. A register-by-register claim gave no answer, because 23
registers of the RTL have no partner in the netlist. The pulse rule gave no
answer, because the lane has several clocks.

==========================  ============  ==========  ============
Trial                       Result        Wall time   Exit status
==========================  ============  ==========  ============
Registers paired by name    no answer     118 s       2
Pulse rule on               no answer     101 s       2
Settings above              equal         14 s        0
==========================  ============  ==========  ============

3. Results
==========

``make ci-equivalence`` passed. It first runs the failing case, a copy of the
netlist in which one XOR2 gate (``_32713_``) is an XNOR2, and the case must
end with a difference. The results are given in the following table.

==========================  ==================  ==================
Figure                      Proof               Failing case
==========================  ==================  ==================
Result                      equal               differs at csr_err
Exit status                 0                   1
Wall time                   14.2 s              61.7 s
Peak memory                 861 MB              972 MB
Points compared             146                 146
Output bits among them      116                 116
Storage elements, RTL       7,394               7,394
Storage elements, netlist   7,371               7,371
==========================  ==================  ==================

The difference of the case was shown by a trace of 8 frames. The whole
step took 78 s with the placement already built, and 111 s from an empty
build folder, synthesis and placement included. With a wall budget of 1 s the
proof ended with no answer and make failed, as it must. The checker's own
lines are kept in ``tools/excerpts/lane_equivalence_01.txt``.

4. Not covered
==============

The following are not checked by this proof:

- Scan shift and test mode (``scan_en`` or ``test_mode`` at 1), which are
  left to the scan shift simulation.
- Glitches on clocks and resets, and clock-domain crossings, since the pulse
  rule is off. The crossing check of sign-off covers them.
- The ``scan_out`` ports, which the RTL ties to 0.
- The 23 RTL registers without a partner, other than through the outputs
  that they feed. Every power-up state of the netlist is proved to act as
  some power-up state of the RTL, not register by register.
- The netlists after repair, clock tree and routing, and the top level.
