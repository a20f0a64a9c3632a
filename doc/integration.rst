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

These notes describe release 2.0, a new tape-out with release 1.3's
function at lower power, and release 1.3 before it. Release 2.0 is laid out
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
============ ====== ====== ========================== ======================== ================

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
to every other lane, and must both keep running while the lane's rate
changes. scan_clk is used only in shift, and the lockup latches between the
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

``make handoff`` builds the views of release 2.0 into ``build/handoff``,
running the flow first where its results are missing. Both levels' views
come from release 2.0's final databases, spares included. Release 2.0's
lane abstract is release 1.3's byte for byte, with the same pins,
directions and timing arcs; its port timing and pin capacitances differ, as
from a new layout, and every change is listed by ``make power-views``
(port arcs up to 343.9 ps at SS on test_mode's setup arcs, the largest pin
capacitance change 46.1 fF at smp_data[45]'s limit). The top is timed with
release 2.0's views. Release 1.3's views are built with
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

11. Not checked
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
