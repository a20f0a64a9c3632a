.. ==========================================================================
.. integration.rst : notes for chip integration
.. ==========================================================================

=================================
Redshank-ED Integration Notes
=================================

1. Block
========

Redshank-ED is delivered as one hard block, ``redshank``, with the lane
partition ``redshank_lane`` hardened inside it eight times. The error
detector ASIC carries two instances, one per port. The instances share no
signal, and each takes its own clocks, resets, PHY lanes, AXI4-Lite port and
scan chains. Every figure in these notes names the run or the file that it
comes from. Figures that rest on the typical-only timing view of the
``fakeregfile_128x64`` macro are marked as estimates.

Release 3.0 is a faster speed grade of release 2.0, with lanes at up to
56.25 GBd and the core at 1.2 GHz, and the same outline, ports, pins, pin
order, supply pins and lane abstract; section 11 gives its clocks, budgets,
trees and lane views against release 2.0's, and ``make handoff`` builds its
views by default (section 9). The rest of these notes describe release
2.0, a new tape-out with release 1.3's function at lower power, and release
1.3 before it. Release 2.0 is laid out
anew from its RTL at both levels, with new base layers and new spares, and
is a drop-in for release 1.3: the same outline, ports, pin shapes, pin
order, supply pins and M7 reservation, the lane's abstract the same as
release 1.3's byte for byte, and the same limits at every mode and corner
(*Redshank-ED Release Notes 2.0*). Only its timing views, netlists, SPEF,
GDS and power differ, and sections 3, 9 and 10 give its figures beside
release 1.3's. Release 1.3 is a metal-only change of release 1.2, the
tape-out base. Release 1.2's lane is release 1.0's (run floorplan_01) and
its top release 1.1's, which is release 1.0's final routed top (run
top_route_13) with the change of START with CLEAR laid in by an ECO (run
eco_change_01). Release 1.2 adds spare cells to both levels and puts
release 1.1's run register on a scan chain (run spare_change_01). Release
1.3 adds the loss-of-lock trigger and new identifiers with release 1.2's
spares, in the metal and via layers alone (run metal_change_01). Each
change kept the outline, ports, pin shapes, pin order, supply grid, M7
reservation and the place of every released cell, and the lane keeps its
abstract, so every figure of sections 2 to 7 holds for all four releases.
Release 1.3's lane timing views differ from release 1.2's by at most 2 ps
on a few port arcs (section 9). Section 8 gives the chains, and section 10
the spares left and the masks of release 1.3.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is derived by the floorplan scripts from the lane and macro
views, as *Redshank-ED Design Specification*, section 10.2, describes. The
width is set by the macro row: 16 pairs of 2 x 8.36 + 8 um with 15 gaps of
1 um make 410.5 um, and the lane row of 8 x 49.572 um with 7 gaps of 2 um
makes 410.576 um. The wider of the two, snapped up to the 0.054 um site,
gives a core of 410.616 um, and a margin of 1.08 um on each side gives the
die width of 412.776 um. The lane width is an eighth of the macro row less
the gaps, on whole sites, and the lane height holds its cells, scan flops
included, at 58% utilization.

From south to north the core holds the port strip, the lane row, the select
band and the macro row (33.6 um macros and a 1 um halo). Its height is the
larger of these heights together and of the height that holds the top's
cells and SRAMs at 52% of the core less the lane outlines, each to a row of
0.27 um. The top has no strip above the macro row, so two rows run along the
north edge above the SRAMs (run top_route_13).

The sizes of the delivered layouts are given in the following table. This
is the only place where the die size is stated.

=============== ===================== ============================
Item            Size                  Run
=============== ===================== ============================
top die         412.776 x 219.240 um  top_route_13
top core        410.616 x 217.080 um  top_route_13
lane die        49.572 x 170.910 um   floorplan_01
=============== ===================== ============================

2.2 Pins by edge
----------------

The pins stand on three edges, as the following table shows. The east edge
has no pin. Positions are pin centres in um from the die's south-west
corner, read from the top's abstract LEF of the hand-off (run top_route_13).
The north pins stand at y 219.198 um, the south pins at y 0.042 um and the
west pins at x 0.042 um.

=========== ============================================ ====== ===========================
Edge        Pins                                         Layer  Position
=========== ============================================ ====== ===========================
south       ``phy_symbols``, ``phy_samples``,            M5     under lane k, see the next
            ``rxclk_f_k``, ``rxclk_h_k``,                       table
            ``rx_rst_n_k``, ``err_trigger[k]``
north       ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``    M5     x 190.524 to 205.260
north       ``core_rst_n``, ``core_clk``, ``axi_clk``,   M5     x 205.644 to 207.132, in
            ``axi_rst_n``                                       this order from the west
north       ``s_axi_ar*``, ``s_axi_r*``                  M5     x 207.516 to 220.764
west        ``scan_in[7:0]``                             M4     y 13.932 to 163.500, level
                                                                with lane 0's own scan pins
west        ``scan_clk``, ``scan_en``, ``test_mode``     M4     y 89.628 to 90.828, level
                                                                with lane 0's own pins
west        ``scan_out[7:0]``                            M4     y 175.596 to 181.884, beside
                                                                the select band
=========== ============================================ ====== ===========================

The lanes stand in a row along the south edge in PHY lane order, lane 0 at
the west. Each lane's 148 PHY-side pins stand straight under the lane's own
pins, so they move only with the lane's pin plan. Lane k takes
``phy_symbols[96k +: 96]``, ``phy_samples[48k +: 48]`` and
``err_trigger[k]``. The span of each lane's pins is given in the following
table.

====== ===================== ======
Lane   x of its pins (um)    Pins
====== ===================== ======
0      2.268 to 49.500       148
1      53.820 to 101.052     148
2      105.372 to 152.604    148
3      156.972 to 204.204    148
4      208.524 to 255.756    148
5      260.124 to 307.356    148
6      311.676 to 358.908    148
7      363.228 to 410.460    148
====== ===================== ======

3. Supplies and IR drop
=======================

The block has one supply, VDD, and one ground, VSS, at 0.63 V at the slow
corner. Both are pinned on M8 straps of 1.6 um across the whole core width
(x 1.08 to 411.696 um), a VDD and a VSS strap in every 10.8 um of height, 20
of each in run top_route_13. The chip's grid joins them from M9. M8 carries
no signal in the block.

The static IR drop limit of 3% per rail is shared out between the levels,
whose drops add. The shares and the measured drops are given in the
following table. The chip's drop down to the supply pins comes on top of
these figures.

============ ====== ====== ========================== ======================== ================
Release      Level  Share  Measured                   Power counted            Run
============ ====== ====== ========================== ======================== ================
1.0 to 1.3   lane   1.0%   0.48% VDD, 0.46% VSS       15.67 mW                 signoff_clean_02
1.0 to 1.3   top    2.0%   1.43% VDD, 1.65% VSS       246.6 mW, lanes counted  signoff_clean_02
2.0          lane   1.0%   0.41% VDD, 0.43% VSS       12.36 mW                 signoff_clean_06
2.0          top    2.0%   1.27% VDD, 1.27% VSS       220.1 mW, lanes counted  signoff_clean_06
3.0          lane   1.0%   0.45% VDD, 0.49% VSS       13.54 mW                 grade_resets_03
3.0          top    2.0%   1.35% VDD, 1.41% VSS       230.7 mW, lanes counted  grade_resets_03
============ ====== ====== ========================== ======================== ================

Release 3.0's figures are measured at the grade's clocks (func_112, TT)
and draw 230.7 mW a block, about 461 mW for the two instances of the ASIC.

Each level's drop is measured from its own supply pins, fed along their
whole length, with the power of its workload run (func_106, TT). The top's
power check counts every lane instance (``u_lane_0`` to ``u_lane_7``) at the
15.67 mW of the lane's own run, and the drop analysis places that power on
the same eight instances. The SRAMs are counted at 3 mW each on top of the
macro view's own power, so the top's drop and power are estimates. On both
rails the worst point is a clock buffer near the north edge (324, 211.4 um),
and the drop equals that of run top_signoff_04, which had counted the lanes
at 0 mW.

The whole block draws 246.6 mW in the top's power check of run
signoff_clean_02, which includes the eight lanes: 121.2 mW of the top's own
cells and SRAMs and 8 x 15.67 mW of the lanes. The two instances of the
ASIC draw about 493 mW. Release 2.0 draws 220.1 mW: 121.2 mW of the top's
own cells and SRAMs, as before, and 8 x 12.36 mW of the lanes. The two
instances draw about 440 mW, so the chip's grid sees 53 mW less, and the
worst drop of release 2.0 lies on a clock buffer near the north edge
(294.3, 210.3 um on VDD; 191.4, 210.6 um on VSS).

4. M7 tracks kept free
======================

One third of M7 over the block belongs to the chip, for its PHY control
routes. The block keeps 39 vertical columns free over the whole die height,
3.6 um wide on a 10.8 um pitch from the core's west edge: column i spans
x = 1.08 + 10.8 i to 4.68 + 10.8 i um (i = 0 to 38), and the last is cut
at the die edge, from 411.48 to 412.776 um. Together they take 138.1 um of
the 412.776 um width (33.5%). The top's M7 straps, three VDD and VSS pairs
of 0.544 um in each period, and its M7 signal wires stand in the other two
thirds. The routed top layout check finds no signal or supply wire in the
columns (run top_route_13).

The top's abstract LEF covers M7 only between the columns, and covers M1 to
M6 and M8 over the whole die, so a chip router sees the columns as free M7
tracks.

5. Clocks
=========

The clocks, their sources and the insertion measured from each block port
are given in the following table. Insertion is the latest arrival at the
registers at the slow corner. core_clk and axi_clk are measured in flat
timing of the eight routed lanes under the routed top. The word clocks are
given in two parts: the top's wire from the block port to the lane pin, the
most over the eight lanes in the clock report of the top's SS timing view,
and the lane's tree from its pin through the rate mux, measured on the
routed lane.

============ ============== ========= ======================= ========== ======================
Clock        Source         Period    Insertion at SS         Skew       Run
============ ============== ========= ======================= ========== ======================
core_clk     chip PLL       888.9 ps  384.1 ps                32.6 ps    top_route_13 with
                                                                         floorplan_01 (flat)
axi_clk      chip PLL, 2:1  1777.8 ps 305.7 ps                17.5 ps    top_route_13 with
                                                                         floorplan_01 (flat)
rxclk_f_k    PHY lane k     903.5 ps  18.5 ps to the lane pin 15.0 ps    top_route_13 (top
             word clock               and 337.4 ps in the                view), floorplan_01
                                      lane
rxclk_h_k    PHY lane k     1807.0 ps 18.5 ps to the lane pin 15.0 ps    top_route_13 (top
             word clock               and 340.7 ps in the                view), floorplan_01
                                      lane
scan_clk     tester         10.0 ns   no target               n/a        n/a
============ ============== ========= ======================= ========== ======================

The limits are 595 ps of insertion and 100 ps of skew for core_clk and
axi_clk, from the block port to every register in the top and the lanes,
and 350 ps and 80 ps for a lane's word clock, from the lane pin through the
mux. At the fast corner the word clocks take 13.2 ps from the block port to
the lane pin (run top_route_13).

core_clk and axi_clk must come from one PLL at 2:1 with their rising edges
aligned, since the block times paths between them as single-cycle paths.
Each lane's rxclk_f_k and rxclk_h_k are asynchronous to the core clocks and
to every other lane. The clock of the rate not in use may stop, except
during rx_rst_n and from a CTRL write that changes RATE until RATE_BUSY
falls. scan_clk is used only in shift, and the lockup latches between the
lanes take up its skew.

6. Port budgets
===============

The budgets of the top's ports in each mode are given in the following
table, from *Redshank-ED Timing Constraints*, section 5.2. "Mean" counts
from the mean arrival of the clock at the block's registers, which the
hand-off SDC states as a reference pin. "Pin" counts from the ideal edge at
the block port.

=================================== ============ ========= ============ ======= ========
Ports                               Modes        Clock     Outside max  Min     Against
=================================== ============ ========= ============ ======= ========
``s_axi_*`` inputs and outputs      func_106,    axi_clk   890.0 ps     0.0 ps  mean
                                    func_53
``phy_symbols``, ``phy_samples``    func_106     rxclk_f_k 316.2 ps     0.0 ps  pin
and ``err_trigger`` of lane k       func_53      rxclk_h_k 632.5 ps     0.0 ps  pin
``core_rst_n``, ``rx_rst_n_k``      func_106,    core_clk  888.9 ps     n/a     bound
                                    func_53
``axi_rst_n``                       func_106,    axi_clk   1777.8 ps    n/a     bound
                                    func_53
``scan_in``, ``scan_out``           func_106,    core_clk  888.9 ps     n/a     bound
                                    func_53
every data port                     shift        scan_clk  3000.0 ps    0.0 ps  mean
=================================== ============ ========= ============ ======= ========

A bound is a maximum delay without clock latency and without a hold or
removal check. At SS the AXI port registers see axi_clk at a mean of
281.3 ps from the block port, with a port skew of 3.0 ps (run
top_signoff_04). In the lane the PHY-side port registers see rxclk_f at a
mean of 302.6 ps from the lane pin, with a port skew of 4.6 ps (run
lane_signoff_02). The AXI4-Lite port is registered at the block edge and
leaves 834.5 ps inside in each direction. The PHY may launch its data at the
edge that it drives into the block, and the lane meets hold with its own
delay cells. The trigger must reach its pin within 560.2 ps of the
rxclk_f_k edge at the block port. ``test_mode`` and ``scan_en`` are held at 0 in the
functional modes and at 1 in shift. In shift the resets are held released.

7. Resets
=========

The three resets are active low, asserted asynchronously and released
through a reset synchronizer in each clock domain that they clear. Their
minimum lengths, with the clocks running, are given in the following table,
from *Redshank-ED Design Specification*, section 3.1.

============== ======= ==================================================
Reset          Minimum Clears
============== ======= ==================================================
``rx_rst_n_k`` 40 ns   the receive side of lane k, its lane FIFO, and the
                       applied rate back to rxclk_f
``core_rst_n`` 24 ns   the histogram engine, the lane select tree and
                       every lane FIFO
``axi_rst_n``  24 ns   the AXI port, the top registers, the register bus
                       and each lane's axi_clk registers
============== ======= ==================================================

At power-up all resets are asserted together, with every clock running,
and held for at least their minimum lengths. Each may later be asserted
alone, with the effects that the specification gives. After axi_rst_n rises, the port takes the first address and data
at the fourth axi_clk edge (*Redshank-ED Ports and Registers*, section 5.3).
While ``test_mode`` is 1 the
synchronizers are held inactive, and the tester holds every reset released
while it shifts.

After scan test the chip must bring ``test_mode`` and ``scan_en`` to 0 and
then assert all three resets together, with every clock running, for at
least their minimum lengths, exactly as at power-up. A reset pulse that
starts and ends while ``test_mode`` is 1 reaches no register, so a lane left
by scan waiting for its receive side's reset stays in RX_RESET and refuses
CTRL writes until its rx_rst_n is asserted again with ``test_mode`` at 0
(*Redshank-ED Design Specification*, section 3.1). This is the intended
behaviour of test mode, and does not arise in functional operation.

8. Scan
=======

The scan chains of release 1.2 are given in the following table, traced in
its final netlists by the project's chain trace (run spare_change_01).

========================= =====================================================
Item                      Value
========================= =====================================================
chains                    8, ``scan_in[k]`` to ``scan_out[k]``
flops                     62,716: 8 lanes of 7,451 and 3,108 of the top's own
chain length              7,836 flops (chains 0, 1, 4, 6), 7,837 (chain 3) or
                          7,845 (2, 5, 7)
lane chain length         931 or 932 flops
order                     lane 0 to lane 7 from west to east, then the top's
                          own flops
lockup latches            64, one behind each lane on every chain, clocked
                          by scan_clk: 29 ``DLLx1``, 18 ``DLLx2`` and 17
                          ``DLLx3`` after sizing, in R, L and SL variants
polarity                  chains 2, 3, 5 and 7 leave inverted, the others true
shift clock               scan_clk, 100 MHz
spare flops               22 in each lane and 35 at the top, on no chain
========================= =====================================================

Release 1.2 swapped the run register ``u_hist_ctrl.start_after_clear`` for a
scan flop and stitched it into chain 3 between ``u_hist_ctrl.done`` and
``u_hist_ctrl.running``, so chain 3 is one flop longer than in release 1.1
and now leaves inverted. In release 1.1 that register was on no chain.

``test_mode`` = 1 selects scan_clk at every clock root, the lanes' included,
and holds the reset synchronizers inactive. ``scan_en`` = 1 shifts. The
glitch-free clock mux's enable flops, their synchronizers and the reset
synchronizers are not on the chains. The kit's scan flop has only an
inverted output, so a chain's polarity follows the parity of its inversions.

9. Hand-off views
=================

``make handoff`` builds the views of release 3.0 into ``build/handoff``,
with the SDC of its modes func_112, func_56 and shift, running the flow
first where its results are missing (run grade_resets_03, on the working
build); the views of release 2.0 are built with the variables that
``handoff.mk`` names. The rest of this section describes release 2.0's
views, which release 3.0's match in kind and build. Both levels' views
come from release 2.0's final databases, spares included. Release 2.0's
lane abstract is release 1.3's byte for byte, with the same pins,
directions and timing arcs. Its port timing and pin capacitances differ,
because the lane is laid out anew, so a chip that timed release 1.3's lane
must time release 2.0's views again. Section 9.1 names every port arc that
moved by more than 45 ps and every pin capacitance that moved by more than
5 fF, with its cause and its slack. The top is timed with release 2.0's
views. Release 1.3's views are built with
``HANDOFF_LANE_DIR=build/flow_lane_metal HANDOFF_TOP_DIR=build/flow_metal
HANDOFF_FLOW=metal-finish`` (run release_05). Release 1.2's views are built by
``make handoff`` with ``HANDOFF_LANE_DIR=build/flow_lane_spare
HANDOFF_TOP_DIR=build/flow_spare HANDOFF_FLOW=spare-finish``, release 1.1's
with ``HANDOFF_LANE_DIR=build/flow_lane HANDOFF_TOP_DIR=build/flow_eco
HANDOFF_FLOW="views-lane eco-finish"``, and release 1.0's at its commit
(3a9d609). Release 1.3's lane abstract is release 1.2's byte for byte. Its
timing views differ from release 1.2's on the arcs that the router's wires
near csr_rdata[11], csr_wdata[11] and test_mode moved, by at most 2.0 ps
and 0.36 fF (``make metal-views``, run metal_change_01). The rest of this
section describes the views of release 1.0, which those of the later
releases match in kind and build. The delivered views of release 1.0 were built by it from copies
of the final layouts, the top of run top_route_13 after its ECO stage and
the lane of run floorplan_01, with the flow left out (``HANDOFF_FLOW``
empty). That took 4 min 34 s on four
threads. The views are given in the following table.

============================== ================== ================================================
File                           Corner             Rests on
============================== ================== ================================================
``redshank.gds``               n/a                the top's GDS with the lane's merged. The 32
                                                  ``fakeregfile_128x64`` cells are empty, as the
                                                  kit ships them, with no layout. Every standard
                                                  cell holds each of its shapes twice, in the
                                                  same place, as it comes in both from the kit
                                                  and from the lane's GDS.
``redshank_lane.gds``          n/a                the lane's GDS
``redshank.lef``               n/a                abstract of the routed top: pins on M4, M5 and
                                                  M8, M1 to M6 and M8 covered, M7 covered
                                                  between the reserved columns only
``redshank_lane.lef``          n/a                abstract of the routed lane, M1 to M6 covered
``redshank_SS.lib``,           SS, TT, FF         the routed top and SPEF, the lane's view of the
``redshank_TT.lib``,                              same corner and the SRAM's typical view. Each
``redshank_FF.lib``                               corner is written in a session of its own, from
                                                  the flow constraints without port drivers and
                                                  without OCV derates, but for 5% on the SRAM.
                                                  Estimates on every arc through an SRAM.
``redshank_lane_SS.lib``,      SS, TT, FF         the routed lane and its SPEF, one session a
``redshank_lane_TT.lib``,                         corner, without port drivers or derates
``redshank_lane_FF.lib``
``redshank.v``,                n/a                routed netlists without supply pins and without
``redshank_lane.v``                               physical-only cells
``redshank.pg.v``,             n/a                routed netlists with VDD and VSS on every cell,
``redshank_lane.pg.v``                            taps, fill and decap cells included
``redshank.spef``,             SS and FF          extraction of the routed layout with the kit's
``redshank_lane.spef``                            rules
``redshank_MODE.sdc``,         SS and FF          each mode's constraints (func_106, func_53,
``redshank_lane_MODE.sdc``                        shift), read on the final database with the
                                                  tree built and written out flat
``SHA256SUMS``                 n/a                checksums of the files above
============================== ================== ================================================

The kit has a single extraction corner: its rules file holds one set of
resistance and capacitance, so each level has one SPEF, which stands for
both the slow and the fast corner. No second extraction corner was made.

Each SDC stands alone. It sources no file and names no path, port budgets
that count from the mean clock arrival name the register that the writer
chose over the slow and the fast corner together as their reference pin
(since run release_05; before it, at the slow corner alone), and times are
in ps and loads in fF. Each SDC was read alone into a timer session on the hand-off
netlist and SPEF, and its worst setup and hold slack, its negative slack
totals and its clock count were compared with those of the mode SDC that it
came from, in every mode at SS and FF. On the views of runs top_route_13
and floorplan_01 the largest difference was 0.56 ps (lane, shift, hold at
FF), within the check's 1.0 ps, where the written reference pin differs
from the one that a fast-corner session picks. Every top figure matched
exactly. The same check failed on the lane's func_106 SDC with rxclk_f
removed, by 56.8 ps of setup slack and one clock.

The timing views leave out the exceptions of the flow constraints that name
``-through`` or ``-to`` points, so they may be pessimistic on the cross-rate
setup paths of the PHY pins and triggers. The SRAM's typical view stands in
at every corner, so every slack and view figure on an SRAM path is an
estimate.

9.1 Lane views of release 2.0 against release 1.3
-------------------------------------------------

The view comparison of run signoff_clean_06 (``make power-views``) reads
each table of release 2.0's lane views at the points of release 1.3's table
and logs the largest difference of every table that moved. The port arcs
that moved by more than 45 ps at any corner are given in the following
table, by group of ports and cause. Each row gives the group's largest
change, with both releases' values at the table point where it occurs
(slews in ps, load in fF), and the span of the signed changes, release 2.0
less release 1.3, over the group. A setup or recovery value is the time
that data needs before the lane's clock pin, a hold value the time that it
must stay after it, and an output value is a delay or slew from the clock
pin. The slack is the worst over the group's ports in the lane's sign-off
of run signoff_clean_06, over SS, TT and FF, against the locked port budget
of each mode (section 6). The causes were traced on both routed lanes with
the views' own constraints in the open timer, whose clock latencies match
the views' clock reports within 0.3 ps. All values are in ps.

====================== ================ ========== ======= ======= ========== =================== ===================
Ports                  Arc              Corner     1.3     2.0     Change     Cause               Slack in 2.0
====================== ================ ========== ======= ======= ========== =================== ===================
``phy_symbols`` bits 0 setup and hold   SS, TT     198.0   291.0   -85.7 to   more hold buffers,  setup +242.8, hold
to 34, 36 to 44, 46 to to rxclk_f and                              +93.0      earlier word clock  +28.7 (FF)
51, 54, 56 to 61, 63   rxclk_h (worst:
to 72, 74 to 81, 83 to setup of bit 36
85, 87, 88, 92 to 94   at 0 and 319 ps)
``phy_samples`` bits 0 setup and hold   SS, TT     191.7   300.1   -101.0 to  more hold buffers,  setup +244.2, hold
to 18, 20 to 22, 24 to to rxclk_f and                              +108.4     earlier word clock  +27.8 (FF)
27, 29 to 47           rxclk_h (worst:
                       setup of bit 7
                       at 5 and 319 ps)
``phy_symbols`` bits 0 setup and hold   SS, TT, FF 171.4   282.0   -102.8 to  more hold buffers,  shift hold +196.5
to 44, 46 to 51, 54,   to scan_clk                                 +110.6     earlier scan_clk    (FF)
56 to 72, 74 to 94     (worst: setup of
                       bit 36 at 0 and
                       319 ps)
``phy_samples`` bits 0 setup and hold   SS, TT, FF 166.3   292.4   -118.0 to  more hold buffers,  shift hold +195.5
to 18, 20 to 22, 24 to to scan_clk                                 +126.1     earlier scan_clk    (FF)
27, 29 to 47           (worst: setup of
                       bit 7 at 0 and
                       319 ps)
``csr_addr`` bits 0, 2 setup and hold   SS, TT     181.2   126.5   -54.7 to   earlier scan_clk    shift hold +11.8,
to 4, 6, ``csr_sel``,  to scan_clk                                 +52.9                          functional hold
``csr_write``,         (worst: hold of                                                            +15.7 (FF)
``csr_wdata`` bits 1,  csr_write at 0
12                     and 316 ps)
``scan_in`` bits 0, 5, setup and hold   SS, TT, FF 172.0   117.5   -54.5 to   earlier scan_clk,   shift hold +13.3
6                      to scan_clk and                             +52.7      new chain order     (FF)
                       the word clocks
                       (worst: hold of
                       bit 0 at 0 and
                       312 ps)
``scan_en``            setup and hold   SS, TT, FF 439.8   613.0   -98.0 to   165 new clock gates not timed: held by
                       to scan_clk,                                +173.2                         case analysis in
                       core_clk and the                                                           every mode
                       word clocks
                       (worst: setup to
                       scan_clk at 0
                       and 0 ps)
``test_mode``          setup and hold   SS, TT, FF 1417.2  1073.3  -343.9 to  path to the read    not timed: held by
                       to axi_clk,                                 +82.9      data registers      case analysis in
                       scan_clk,                                                                  every mode
                       core_clk and the
                       word clocks
                       (worst: setup to
                       axi_clk at 40
                       and 320 ps)
``rx_rst_n``           recovery to      SS, TT, FF -215.9  -44.1   +62.1 to   longer buffer chain +636.9 against its
                       scan_clk,                                   +171.8                         888.9 ps bound
                       rxclk_f and
                       axi_clk (worst:
                       to scan_clk at 0
                       and 0 ps)
``core_rst_n``         recovery to      SS, TT, FF -144.0  -269.5  -125.5 to  shorter buffer      +845.6 against its
                       core_clk,                                   -46.5      chain               888.9 ps bound
                       scan_clk and the
                       word clocks
                       (worst: to
                       rxclk_f at 319
                       and 10 ps)
``axi_rst_n``          recovery to      SS, TT, FF 35.7    -89.2   -124.9 to  shorter buffer      +1729.4 against its
                       axi_clk and                                 -51.5      chain               1777.8 ps bound
                       scan_clk (worst:
                       to axi_clk at 40
                       and 0 ps)
``smp_data`` bits 5,   delay from       SS, TT, FF 547.0   729.6   -79.9 to   output driver and   setup +104.7 (bit
6, 11, 15, 18, 20, 25, core_clk (worst:                            +182.6     its wire, later     45, SS), hold +72.2
26, 28, 35, 44, 45,    bit 45 at 40 ps                                        core_clk            (FF)
47, 50, 51, 55, 65,    and 92.2 fF)
69, 75
``smp_data`` bits 2, 4 output slew from SS, TT, FF 555.9   876.7   -319.7 to  output driver and   setup +104.7, hold
to 6, 9 to 11, 15, 17, core_clk and     (worst FF)                 +320.8     its wire            +65.0 (FF)
18, 20, 22 to 29, 31,  scan_clk (worst:
33 to 35, 37, 39 to    bit 47 at 92.2
41, 43 to 48, 50, 51,  fF)
53 to 55, 57 to 61, 65
to 67, 69 to 79
``smp_data`` bits 0 to delay from       SS, TT, FF 755.5   877.9   -118.4 to  earlier scan_clk,   shift hold +59.9
14, 17, 19, 21 to 49,  scan_clk (worst:                            +122.4     output driver and   (FF)
51 to 54, 56 to 67, 69 bit 45 at 160 ps                                       its wire
to 79                  and 92.2 fF)
``smp_valid``          delay and slew   SS, TT, FF 529.2   455.1   -74.1 to   earlier scan_clk,   setup +143.5, hold
                       from core_clk,   (worst FF)                 -49.4      output driver and   +63.7 (FF)
                       scan_clk and                                           its wire
                       test_mode
                       (worst: slew at
                       92.2 fF)
``csr_rdata`` bits 11, output slew from SS, TT, FF 280.2   380.4   -99.0 to   wire from the       setup +303.8, hold
16, 17, 24, 28, 30     axi_clk and      (worst FF)                 +100.3     output buffer       +48.9 (FF)
                       scan_clk (worst:
                       bit 24 at 92.2
                       fF)
``csr_rdata`` bits 0   delay from       SS, TT, FF 471.4   402.2   -69.2 to   earlier scan_clk    shift hold +47.0
to 6, 8 to 26, 28 to   scan_clk (worst:                            -45.0                          (FF)
30                     bit 28 at 0 ps
                       and 2.9 fF)
``csr_ack``,           delay and slew   SS, TT, FF 474.4   421.0   -53.5 to   earlier scan_clk    shift hold +55.5
``csr_err``            from scan_clk                               -45.4                          (FF)
                       and axi_clk
                       (worst: csr_ack
                       at 0 ps and 6.1
                       fF)
``scan_out`` bits 0,   delay from       SS, TT, FF 487.9   411.8   -76.1 to   earlier scan_clk,   shift hold +46.2
1, 3 to 6              scan_clk and the                            -45.2      new chain order     (FF)
                       word clocks
                       (worst: bit 4 at
                       0 ps and 2.9 fF)
``rxclk_h``            minimum period   SS, TT, FF 1012.0  842.0   -170.0 to  rate mux enable     no port budget
                                                                   -83.0      path
``rxclk_f``            minimum period   SS, TT     770.8   691.8   -79.0 to   rate mux enable     no port budget
                                                                   -55.6      path
``axi_clk``            minimum period   SS, TT     1466.1  1301.2  -164.9 to  other worst read    no port budget
                                                                   -82.2
``scan_clk``           minimum period   SS, TT, FF 1712.8  1547.9  -164.9 to  other worst read    no port budget
                                                                   -86.9
``scan_clk``           clock tree path, SS         379.1   321.4   -57.7 to   root buffer nearer  no port budget
                       latest and                                  -45.8      the pin
                       earliest (worst:
                       latest fall at
                       10 ps)
====================== ================ ========== ======= ======= ========== =================== ===================

The causes are the following.

* More hold buffers, earlier word clock. The worst path from each PHY
  input to its capture register (``u_capture.symbols`` or
  ``u_capture.samples``) passes a median of 25.5 cells in release 2.0
  against 20 in release 1.3, nearly all of them hold buffers, and its delay
  at SS grew by 26 ps at the median (46 ps less to 47 ps more). The capture
  registers see the word clock 22.5 ps earlier (mean 280.2 ps from the lane
  pin against 302.7 ps at SS in func_106). Both raise the setup value and
  lower the hold value by about their sum.
* Earlier scan_clk. The lane's scan_clk root buffer stands 27.3 um from
  the pin against 68.8 um in release 1.3, so every register sees scan_clk
  about 50 ps earlier (the port registers at a mean of 293.2 ps against
  343.3 ps at SS). The shift setup values rise, the hold values and the
  delays from scan_clk fall by about that much. The chains were stitched
  again on the new placement, so their first and last flops differ (chain
  0 starts at ``u_counters.u_eye1.g_segment[0].total[4]`` against
  ``u_control.reset_age[0]``).
* 165 new clock gates. ``scan_en`` opens every clock gate, so it reaches the
  test enable of 179 clock gates in release 2.0 against 14 in release 1.3.
  A gate's enable is checked at the gate's clock pin, ahead of the branch
  buffers of its registers, so ``scan_en`` must settle earlier.
* Path to the read data registers. The longest ``test_mode`` path ends at
  ``u_regs.csr_rdata``, through the register read decode. It takes 1,107.8
  ps from the pin in release 2.0 against 1,450.6 ps, with other buffering
  on the new placement. Its other arcs follow from the new input buffer
  (``input190``, 16.1 um from the pin against 2.3 um).
* Buffer chains of the resets. ``rx_rst_n`` reaches the reset of
  ``u_clock.u_rate_reset`` through five buffers and an inverter in 261.8 ps
  at SS, against two buffers and an inverter in 134.5 ps. ``core_rst_n``
  reaches ``u_core_reset_core`` through one buffer in 49.0 ps against four
  in 142.7 ps, and ``axi_rst_n`` reaches ``u_axi_reset`` through two buffers
  in 62.7 ps against six in 215.3 ps. The resets are bounded to one period
  of the clock that they clear and have no removal check.
* Output driver and its wire. Each ``smp_data`` output is driven by its own
  buffer 45 to 132 um from the pin, and a value at 92 fF is dominated by
  that cell and the wire behind it. In release 2.0 ``smp_data[45]`` is
  driven by an INVx1 (SLVT) 44.8 um from the pin, against a BUFx2 (LVT)
  98.5 um away, ``smp_data[35]`` and ``smp_data[44]`` by an INVx2, and
  ``smp_data[25]`` and ``smp_data[69]`` by a BUFx3. The other bits keep a
  BUFx2 in another threshold flavour or at another distance. The FIFO's
  output registers see core_clk 12.0 ps later (mean 134.8 ps against 122.8
  ps at SS). At the 4 fF load of the lane's sign-off the change is smaller:
  ``smp_data[45]`` arrives at its pin 347.7 ps after the core_clk edge
  against 321.7 ps. The ``csr_rdata`` outputs keep a BUFx2 (RVT), whose
  wire to the pin changed (``csr_rdata[16]`` 3.5 um against 33.4 um,
  ``csr_rdata[24]`` 28.3 um against 11.4 um).
* Rate mux enable path. The minimum period of a word clock is set by the
  half-cycle gating check from ``u_clock.u_switch.enable_f`` or
  ``enable_h`` to the mux's AND gate, whose slack at SS grew by 39.7 ps
  (rxclk_f) and 85.4 ps (rxclk_h). It counts twice in the period.
* Other worst read path. The views' minimum period of axi_clk and
  scan_clk, which moved by the same 164.9 ps at SS, is set by the worst
  register read path on axi_clk, which moved from ``u_regs.rx_waiting`` in
  release 1.3 to ``u_regs.request_address`` in release 2.0 (section 11.2).
  Neither clock has a port budget, and the lane's internal paths are
  signed off at their own periods.

The pin capacitances that moved by more than 5 fF are given in the following
table. They are the same at every corner. An output's capacitance in the
view is that of the lane's own net from the output buffer to the pin, so it
follows the buffer's distance from the pin (from the cell's origin to the
pin's centre). The slack is that of the pin's own port budget in the lane's
sign-off of run signoff_clean_06.

================= ======= ======= ======= ======================================== ======== ========
Pin               1.3 fF  2.0 fF  Change  Output buffer, 1.3 and 2.0 (um)          Setup    Hold
================= ======= ======= ======= ======================================== ======== ========
``smp_data[9]``   14.50   23.70   +9.20   BUFx2 LVT at 96.9, BUFx2 SLVT at 115.0   +119.3   +90.2
``smp_data[20]``  19.37   13.93   -5.44   BUFx2 SLVT at 112.0, BUFx2 LVT at 88.8   +138.6   +74.9
``smp_data[25]``  16.65   22.07   +5.42   BUFx2 LVT at 105.0, BUFx3 SLVT at 117.9  +135.4   +91.2
``smp_data[27]``  19.53   12.88   -6.65   BUFx2 SLVT at 115.5, BUFx2 LVT at 79.9   +142.4   +71.5
``smp_data[35]``  22.32   6.75    -15.57  BUFx2 SLVT at 132.3, INVx2 SLVT at 54.9  +130.1   +81.9
``smp_data[37]``  18.17   12.33   -5.85   BUFx2 SLVT at 112.0, BUFx2 SLVT at 89.1  +130.5   +79.4
``smp_data[40]``  12.58   18.89   +6.31   BUFx2 LVT at 97.4, BUFx2 SLVT at 115.8   +134.8   +82.6
``smp_data[43]``  17.19   9.79    -7.40   BUFx2 LVT at 94.2, BUFx2 LVT at 62.1     +145.5   +69.0
``smp_data[44]``  16.08   7.36    -8.72   BUFx2 LVT at 96.1, INVx2 SLVT at 52.6    +117.8   +88.5
``smp_data[45]``  18.51   7.04    -11.47  BUFx2 LVT at 98.5, INVx1 SLVT at 44.8    +104.7   +96.8
``smp_data[45]``  92.16   46.08   -46.08  the limit of the INVx1 that now drives   +104.7   +96.8
limit                                     it
``smp_data[47]``  15.39   21.74   +6.35   BUFx2 LVT at 103.1, BUFx2 SLVT at 123.1  +114.7   +100.7
``smp_data[55]``  21.76   14.80   -6.96   BUFx2 SLVT at 119.0, BUFx2 LVT at 97.7   +136.9   +76.5
``smp_data[64]``  20.40   14.56   -5.85   BUFx2 SLVT at 116.1, BUFx2 LVT at 89.9   +139.9   +75.3
``smp_data[65]``  17.82   23.55   +5.73   BUFx2 LVT at 101.7, BUFx2 SLVT at 125.0  +123.9   +95.3
``smp_data[69]``  11.25   20.95   +9.70   BUFx2 LVT at 93.6, BUFx3 LVT at 123.1    +130.4   +85.9
``smp_data[73]``  12.73   7.56    -5.17   BUFx2 LVT at 100.1, BUFx2 LVT at 63.1    +155.5   +65.7
``smp_data[74]``  8.60    14.16   +5.57   BUFx2 LVT at 88.2, BUFx2 SLVT at 117.7   +146.4   +75.7
================= ======= ======= ======= ======================================== ======== ========

A chip must keep the load on ``smp_data[45]`` within the view's limit of
46.08 fF, where release 1.3's view allowed 92.16 fF. No other
pin's capacitance limit changed, and no input pin's capacitance moved by
more than 5 fF. The slacks above were read per port by running the sign-off's
own timing sessions of run signoff_clean_06 again, on its database,
parasitics and mode SDCs, with a report for each port. They give the
sign-off report's worst items exactly (for example +104.7 ps of output
setup at ``smp_data[45]`` and +5.65 ps of hold in shift at
``csr_wdata[0]``).

10. Spare cells
===============

Release 2.0 is a new tape-out base. Its lane holds 23 groups of release
1.2's kinds, 276 gates against the bar of 256, and its top 36 groups, 360
gates against 126; every register stands within 28.19 um (lane) and 27.08
um (top) of a complete group (run power_gating_01, inventories
``runs/spares_lane_2_0.txt`` and ``runs/spares_top_2_0.txt``, generated by
``make power-inventory``). No spare of release 2.0 is in use. The rest of
this section gives release 1.2's spares and what release 1.3 used of them.

Release 1.2 is the tape-out base of releases 1.2 and 1.3. Both levels carry spare groups for fixes
in the metal layers alone (*Redshank-ED Design Specification*, section 11).
Every register of a level stands within 30 um of a complete group. The
spares by kind are given in the following table, counted in release 1.2's
final layouts by the spare check (run spare_change_01). The inventories of
every group, with the place of each kind, are ``runs/spares_lane.txt`` and
``runs/spares_top.txt``, generated by ``make spare-inventory``.

=========== ================= ========== ==========
Kind        Cell              Each lane  Top
=========== ================= ========== ==========
nand2       NAND2x1, LVT      44         35
nor2        NOR2x1, LVT       44         35
aoi211      AOI211x1, LVT     22         0
oai22       OAI22x1, LVT      0          35
inv_x1      INVx1, LVT        22         35
inv_x3      INVx3, LVT        22         35
buf_x2      BUFx2, LVT        22         35
buf_x4      BUFx4f, LVT       22         35
hold        HB1xp67, RVT      22         35
xor2        XOR2x1, LVT       22         35
sdff        SDFHx1, LVT       22         35
tielo       TIELOx1, RVT      22         35
tiehi       TIEHIx1, RVT      22         35
all                           308        420
=========== ================= ========== ==========

A spare is named ``spare_gNN_KIND_K`` and is dont_touch, so a query of
``spare_g*`` in the database finds them all. Each group's inputs are tied to
its TIELO (net ``spare_gNN_tielo``), and the outputs are open. The eight
lanes of the top are the same cell, so the lane's spares stand at the same
place in each of them.

Release 1.3 used five spares at each level (*Redshank-ED Release Notes
1.3*, section 3): NAND2, NOR2, AOI211 and INVx1 of lane group 10 and the
XOR2 of lane group 18, and NAND2, NOR2, XOR2, INVx1 and INVx3 of top group
08. The spares left are given in the following table (run metal_change_01,
inventories in ``runs/spares_lane_1_3.txt`` and ``runs/spares_top_1_3.txt``).

============================= =================== ===================
Item                          Each lane           Top
============================= =================== ===================
unused spare gates (1% bar)   259 (252)           345 (126)
complete groups               20 of 22            34 of 35
farthest register from a      29.43 um            41.31 um, over the
complete group (30 um bar)                        bar
============================= =================== ===================

The masks of release 1.3 are V1 and M2 to M6 in the lane and V1 and M2 to
M7 at the top; every base layer, and M1, V7 and M8 as drawn, are release
1.2's (``make metal-masks``, ``runs/mask_list_lane.txt`` and
``runs/mask_list_top.txt``).

11. Speed grade of release 3.0
==============================

11.1 Choosing the grade
-----------------------

Release 3.0 is a faster speed grade of release 2.0, with release 2.0's
function, registers, ports, pins, pin order, supply pins, outline and M7
reservation at both levels. It is laid out anew from release 2.0's sources
at the clocks of the following table (*Redshank-ED Design Specification*,
section 13), and drops into a chip planned for release 2.0.

=========== ============================ ============================
Clock       Release 2.0                  Release 3.0
=========== ============================ ============================
core_clk    888.9 ps (1.125 GHz)         833.3 ps (1.2 GHz)
axi_clk     1777.8 ps, 2:1 to core_clk   1666.6 ps, 2:1 to core_clk
rxclk_f_k   903.5 ps (53.125 GBd)        853.3 ps (56.25 GBd)
rxclk_h_k   1807.0 ps (26.5625 GBd)      1706.6 ps (28.125 GBd)
scan_clk    10.0 ns                      10.0 ns
=========== ============================ ============================

A chip whose PHYs run at 56.25 GBd or 28.125 GBd takes release 3.0, and
must then run core_clk at 1.2 GHz: at 56.25 GBd with release 2.0's core
clock the sample FIFO is read 4.0% slower than it is written and overflows
(specification, section 13.8). Release 3.0 also serves PHYs at release
2.0's lane rates with its own core clock, where every target holds with
more room (specification, section 13.9). The modes are func_112, func_56
and shift, and the hand-off SDC files carry those names.

The port budgets of section 6 scale with the periods. At 56.25 GBd the PHY
data and trigger keep 298.7 ps outside the block, and the trigger must
reach its pin within 529.0 ps of the rxclk_f_k edge at the block port; at
28.125 GBd 597.3 ps and 1,058.1 ps. The AXI4-Lite port keeps its 890 ps
outside and 726.6 ps inside in each direction. The resets and the idle scan
ports are bounded to 833.3 ps (axi_rst_n to 1,666.6 ps). Release 3.0's
clock trees measured in flat timing and on the routed lane are given in the
following table, at SS in func_112 (rxclk_h in func_56; run
grade_resets_03).

============ ============================= ========== ===========
Clock        Insertion at SS               Skew       Limit
============ ============================= ========== ===========
core_clk     406.7 ps from the block port  22.5 ps    595, 100 ps
axi_clk      281.0 ps from the block port  24.8 ps    595, 100 ps
rxclk_f_k    309.0 ps in the lane          17.4 ps    350, 80 ps
rxclk_h_k    311.2 ps in the lane          17.4 ps    350, 80 ps
============ ============================= ========== ===========

The word clock reaches the lane's trigger flop 302.8 ps after the lane pin,
within the grade's tree target of 330 ps, and the trigger reaches its pin
at 432.0 ps, 97.1 ps inside its budget at 56.25 GBd (``make
grade-trigger``).

11.2 Lane views of release 3.0 against release 2.0
--------------------------------------------------

Release 3.0's lane abstract is release 2.0's byte for byte, with the same
336 pins and directions, and release 2.0's 4,143 timing tables at each
corner but the 8 of ``smp_valid``'s arc from ``test_mode`` (``make
grade-views``). Its port timing and pin capacitances differ, because the
lane is laid out anew at other clocks, so a chip that timed release 2.0's
lane must time release 3.0's views again. The port arcs that moved by more
than 45 ps at any corner are given in the following table, by pin group,
with the largest change over the table's points (slews and loads up to
92.16 fF), from the views of run grade_resets_03. The full list is
``runs/view_changes_3_0.txt``, generated by ``make grade-view-changes``.
One arc is gone: ``smp_valid`` has no combinational arc from ``test_mode``,
since it is a register output (*Redshank-ED Design Specification*, section
13.11). The sample bus flops take no reset in release 3.0, so the reset
inputs reach fewer flops. The causes of the moves on this layout were not
traced further. Every port budget of the lane passed in its sign-off (run
grade_resets_03).

=============================== ======================================================= ======= ==========
Pins                            Arcs                                                    Largest Corners
=============================== ======================================================= ======= ==========
``smp_data``, 65 of 80 bits     delay and slew from core_clk and scan_clk               349.7   SS, TT, FF
``err_trigger``                 delay from rxclk_f, rxclk_h and scan_clk                256.9   SS, TT, FF
``core_rst_n``, ``rx_rst_n``    setup to rxclk_f, rxclk_h, scan_clk, core_clk and       237.7   SS, TT, FF
                                axi_clk
``test_mode``                   setup and hold to core_clk, scan_clk, axi_clk, rxclk_f  225.7   SS, TT, FF
                                and rxclk_h
``scan_en``                     setup and hold to axi_clk, core_clk, scan_clk, rxclk_f  225.2   SS, TT, FF
                                and rxclk_h
``smp_valid``                   delay and slew from core_clk and scan_clk               196.3   SS, TT, FF
``phy_samples``,                setup and hold to rxclk_h, rxclk_f and scan_clk         100.6   SS, TT
``phy_symbols``
``csr_rdata``, 7 bits,          delay from axi_clk and scan_clk                         85.5    SS, TT, FF
``csr_ack``
``core_clk``                    minimum period                                          59.7    SS, TT, FF
``scan_in``, ``scan_out``       delay, and setup and hold to scan_clk, rxclk_f and      54.8    SS
                                rxclk_h
=============================== ======================================================= ======= ==========

The pin capacitances that moved by more than 5 fF are those of 20 of the
``smp_data`` outputs, by up to 11.4 fF (``smp_data[9]``, 23.70 to 12.33
fF), of ``smp_valid`` (9.92 to 21.24 fF) and of ``err_trigger`` (14.16 to
0.81 fF), each of them the lane's own net from its output buffer to the
pin, and one capacitance limit: ``smp_data[45]`` allows 92.16 fF, where
release 2.0's view allowed 46.08 fF, from its driver. No input pin's capacitance moved by more
than 5 fF.

The minimum periods of the views are given in the following table, at SS,
from ``make grade-min-period`` (release 3.0's on the lane of run
grade_resets_03). Each is the period that the view's clock needs for its
worst path inside the lane, read on the three routed lanes with the views'
own constraints.

=========== ======= ======= ======= ==========================================================
Clock       1.3     2.0     3.0     Path that sets it
=========== ======= ======= ======= ==========================================================
core_clk    710.2   743.2   683.5   release 2.0: ``u_core_reset_core.stage[1]`` to the FIFO's
                                    ``smp_data[30]``; release 3.0: the FIFO's
                                    ``read_pointer[0]`` to ``smp_data[20]``, repaired for
                                    the shorter period
axi_clk     1466.1  1301.2  1281.4  release 1.3: ``u_regs.rx_waiting`` to ``csr_rdata[12]``
                                    (1,525.1 ps of arrival); releases 2.0 and 3.0:
                                    ``u_regs.request_address`` to ``csr_rdata``
rxclk_f     727.2   648.2   633.0   the half-cycle gating check from ``u_clock.u_switch.
                                    enable_f`` to the mux's AND gate, counted twice
rxclk_h     968.3   798.5   775.3   the same check from ``enable_h``
scan_clk    1712.8  1547.9  1531.4  the axi_clk path above, clocked by scan_clk, whose setup
                                    uncertainty is 246.7 ps (release 3.0: 250.0 ps) larger
=========== ======= ======= ======= ==========================================================

This traces the change of 164.9 ps on axi_clk and scan_clk that section 9.1
left without a cause. In release 1.3 the read path from the receive-wait
flag ``u_regs.rx_waiting`` through the register read decode to
``csr_rdata[12]`` set axi_clk's minimum period, with 311.7 ps of slack at
1,777.8 ps. It passed 18 cells, mostly RVT, with rebuffer inverters of 73 to
103 ps each. In release 2.0 the same path, built with SLVT AND gates and
BUFx3 rebuffers on the new placement, arrives 353.8 ps earlier (639.2 ps of
slack), and the worst axi_clk register path became
``u_regs.request_address[4]`` to ``csr_rdata[12]`` with 476.6 ps of slack:
1,777.8 - 476.6 = 1,301.2 ps. scan_clk's minimum period is set by the same
path clocked by scan_clk, and moved by the same amount. Neither clock has a
port budget, and every path inside the lane is signed off at its own
period.

12. Not checked
===============

The following were not checked on the delivered layouts.

* Both levels of release 1.3 are signed off on the delivered layouts (runs
  signoff_clean_05 and release_04). The checks below are what those runs
  sampled, estimated or left out.
* The DRC deck saw 185 of the top's 924 windows (run top_signoff_04) and 36
  of the lane's 90 (run lane_signoff_02). The kit has no LVS deck, so LVS
  traced metal and vias to the cells' pins without extracting devices, with
  the SRAMs taken as their LEF pins and the lanes traced to their pins only
  at the top.
* No SDC sets a slew limit on clock paths. The sign-off held the clock slew
  at TT to its own 60 ps (50.0 ps at the top, run top_signoff_04, and
  35.5 ps in the lane, run lane_signoff_02), and no clock slew was judged
  at SS or FF.
* Timing through the SRAMs, the top's timing views, its power and its IR
  drop rest on the SRAM's typical view. They are estimates.
* The scan capture mode and fault coverage were not simulated. Every chain
  of release 1.3's final netlists was shifted in a simulation without cell
  delays (run signoff_clean_05).
* The top's farthest register is 41.31 um from a complete spare group after
  release 1.3, over the base's 30 um bar.
* The abstracts and the timing views were not tried in a chip-level
  placement or timing run.
* The views of release 1.3 were built by ``make handoff`` on the build of
  a clean checkout (run release_04), but the check of the stand-alone SDCs
  failed on the lane's shift SDC at FF: 8.03 ps of hold where the mode SDC
  gives 10.01 ps, 1.97 ps apart against 1.0 ps allowed. The written SDC is
  the more pessimistic. The folder has no checksum file.
