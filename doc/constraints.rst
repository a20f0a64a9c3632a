.. ==========================================================================
.. constraints.rst : clocks, modes, port budgets and timing exceptions
.. ==========================================================================

==================================
Redshank-ED Timing Constraints
==================================

1. Design
=========

Redshank-ED is timed at two levels. The lane partition ``redshank_lane`` is
signed off alone, with its own port budgets, and the top ``redshank`` times
each of the eight lanes by the lane's Liberty view. Each level has one SDC per
signed-off mode (func_106, func_53, shift) and one more for the flow, which
synthesis, placement, clock tree synthesis and repair read. The mode files
set their case analysis and word clock, and source common files for clocks,
drivers, port budgets and crossings. Times are in ps and loads in fF, the
units of the ASAP7 libraries.

All targets are taken from *Redshank-ED Design Specification*, sections 2, 3
and 9, and from the specification's locked limits. The port names are those
of *Redshank-ED Ports and Registers*, section 1.

2. Clocks
=========

The clocks are listed in the following table. Every clock is created on the
port of its name, and at the top the word clocks of lane k are
``rxclk_f_k`` and ``rxclk_h_k``. The setup uncertainty is 3% of the period
and the hold uncertainty 8 ps in every mode.

=========== =========== ============= ============ ======================
Clock       Period (ps) Setup unc.    Hold unc.    Modes
=========== =========== ============= ============ ======================
core_clk    888.9       26.7          8.0          func_106, func_53
axi_clk     1777.8      53.3          8.0          func_106, func_53
rxclk_f     903.5       27.1          8.0          func_106, func_53
rxclk_h     1807.0      54.2          8.0          func_106, func_53
scan_clk    10000.0     300.0         8.0          shift
=========== =========== ============= ============ ======================

core_clk and axi_clk come from one PLL at 2:1 with rising edges aligned. They
are timed together as ordinary single-cycle paths, with no exception between
them, and sign-off treats them as related clocks. rxclk_f and rxclk_h of a
lane are asynchronous to each other, to the core clocks and to the clocks of
every other lane.

In the functional modes both word clocks of a lane are defined, because the
PHY drives both. Case analysis on the rate mux (section 3) lets only the
selected one reach the word clock domain, and the other then clocks only the
enable flops of its own side of the mux.

3. Modes
========

The three signed-off modes are given in the following table.

========= ============================================== ==================================
Mode      Case analysis                                  Lane views at the top
========= ============================================== ==================================
func_106  test_mode 0, scan_en 0;                        arcs from rxclk_h cut,
          lane: ``u_clock.u_switch.u_gate_f/B`` 1,       scan_out pins cut,
          ``u_clock.u_switch.u_gate_h/B`` 0;             scan_clk held at 0
          top: scan_clk 0
func_53   as func_106, with the two enables swapped      arcs from rxclk_f cut,
                                                         scan_out pins cut,
                                                         scan_clk held at 0
shift     test_mode 1, scan_en 1;                        functional clock ports held at 0
          top: core_clk, axi_clk, rxclk_f_k, rxclk_h_k 0
========= ============================================== ==================================

The rate mux enables come from flops, so the applied rate is set on the B
inputs of the mux's AND gates rather than on a port. At the top the lane is a
Liberty view, which has neither these enables nor a test_mode arc. Each top
mode therefore cuts the view's arcs of the rate not in use (review finding
L3), holds the clock ports that the lanes' own test clock muxes would stop,
and cuts the lanes' scan outputs while the chains are idle. Flat timing across
the hierarchy keeps the case analysis on the enables instead.

4. Variation
============

Every mode derates cell and net delays by 5% early and late (0.95 and 1.05),
on clock and data paths. The ``fakeregfile_128x64`` macro has a typical view
only, which stands in at every corner, so its cell delays are derated by 10%
each way and its setup and hold checks by 10%. Slack that rests on the macro
is therefore an estimate. The lane's views are written for each corner, so
the lane takes the plain 5%.

5. Port budgets
===============

5.1 Drivers and loads
---------------------

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every clock port by
``BUFx4_ASAP7_75t_R``, and every output carries 4.0 fF. A Liberty view of the
lane is written with the Tcl variable ``lane_view`` set to 1, which leaves
out the drivers, because the view would otherwise count the clock driver into
every arc.

5.2 Top
-------

The top budgets are given in the following table. A delay counted against
the pin is taken from the ideal clock edge at the lane's clock pin. A delay
counted against the mean is taken from the mean clock arrival at the
registers of that clock, by the sign-off procedure ``at_mean_arrival``.

=================================== ========= ============== ========= =========
Ports                               Clock     Outside max    Min       Against
=================================== ========= ============== ========= =========
s_axi_* inputs                      axi_clk   890.0          0.0       mean
s_axi_* outputs                     axi_clk   890.0          0.0       mean
phy_symbols, phy_samples (lane k)   rxclk_f_k 316.2          0.0       pin
                                    rxclk_h_k 632.5          0.0       pin
err_trigger[k]                      rxclk_f_k 316.2          0.0       pin
                                    rxclk_h_k 632.5          0.0       pin
all data ports in shift             scan_clk  3000.0         0.0       mean
=================================== ========= ============== ========= =========

AXI4-Lite is registered at the port, and the 890 ps outside leave
1777.8 - 890.0 - 53.3 = 834.5 ps inside in each direction.

The PHY budgets are 35% of the word clock period: 0.35 x 903.5 = 316.2 ps and
0.35 x 1807.0 = 632.5 ps. The PHY launches at the edge on the lane's clock
pin and its data may change at that edge, so the minimum delay is 0 against
the pin. Hold at the capture flops, which are clocked one insertion later, is
met by delay cells inside the lane (review finding B1).

The trigger must reach its pin within 903.5 - 316.2 - 27.1 = 560.2 ps of the
pin edge at 53.125 GBd, and within 1807.0 - 632.5 - 54.2 = 1120.3 ps at
26.5625 GBd. The first figure binds. After a word clock insertion of at most
350 ps, about 210 ps remain for the trigger flop's clock-to-output, its port
buffer and the wire to the pin.

5.3 Lane
--------

The lane carries the PHY budgets of section 5.2 against its own clock pins.
Its north edge budgets are its own share of paths that the top completes, and
are given in the following table.

=================================== ========= ============== ========= =========
Ports                               Clock     Outside max    Min       Inside
=================================== ========= ============== ========= =========
csr_sel, csr_write, csr_addr,       axi_clk   1244.5 (70%)   0.0       480.0
csr_wdata
csr_rdata, csr_ack, csr_err         axi_clk   1244.5 (70%)   0.0       480.0
smp_data, smp_valid                 core_clk  533.3 (60%)    0.0       328.9
all data ports in shift             scan_clk  3000.0 (30%)   0.0       6700.0
=================================== ========= ============== ========= =========

The inside figure is the period less the outside budget and the setup
uncertainty, for example 888.9 - 533.3 - 26.7 = 328.9 ps on the sample bus.
The register bus takes 70% outside because its request runs from the top's
register in the select band along up to 400 um of the lane row, and its read
data passes the AND-OR chain of eight lanes. Both ends are registered, so
the lane needs only a port buffer and a short wire on each side. The sample
bus takes 60%, since the select tree's leaf register stands in the select
band just above the lane.

In shift every data port, the resets included, is timed against scan_clk
with 30% of its period outside. The scan flops ignore D while shifting, so
these budgets only keep every port constrained without an exception.

6. Exceptions
=============

The constraints hold no multicycle path and no false path inside one clock.
Every exception is listed in the following table, and each carries its reason
as a comment in the SDC.

========================================== ============ ================================================
Exception                                  Modes        Reason
========================================== ============ ================================================
case analysis on test_mode and scan_en     all signed   selects the functional or the shift mode
case analysis on the rate mux enables      lane func    states the applied rate on the mux's AND gates
set_disable_timing -from the idle rate     top func     the lane view has no enable pins (L3)
on ``u_lane_0`` .. ``u_lane_7``
case analysis 0 on scan_clk                top func     the lane view has no test_mode arc
case analysis 0 on the functional clocks   top shift    the lane view has no test_mode arc
set_disable_timing on the lanes' scan_out  top func     the idle chains would show crossings between
                                                        unrelated lane clocks
set_max_delay, set_false_path -hold        lane func,   asynchronous crossings into synchronizers,
between asynchronous clocks                lane flow    Gray pointers and handshake data
set_max_delay, set_false_path -hold        lane, top    asynchronous assertion, release retimed by
from each reset port                       func, flow   the reset synchronizers
set_max_delay, set_false_path -hold        func         no flop loads its scan input with scan_en at 0
on scan_in and scan_out
case analysis on each lane's rate mux      top flat     the lanes are read as netlists, so the applied
enables                                                 rate is stated as in the lane's mode files
set_max_delay, set_false_path -hold        top flat     the lane's crossing rule under the top's clock
between each lane's clocks and the core                 names
pair
set_max_delay of two core periods from     top flat     the lane's reset pin is no endpoint in a flat
each reset port into each lane                          netlist, so the top's bound to the pin and the
                                                        lane's bound from it are summed from the port
set_disable_timing on the scan lockup      top flat     the functional modes cut the lanes' scan_out
latches in the functional modes                         pins, which are no leaf pins in a flat netlist
set_max_delay of the rxclk_f period,       top flow     the PHY sends at one rate at a time, and the
set_false_path -hold between the two                    bound keeps the lane's pins timed at both rates
rates of each lane
set_false_path -setup from rxclk_h         lane flow    the PHY sends at one rate at a time, and the
through the PHY inputs to rxclk_f, once    top flow     bound left 250 ps for PHY inputs that need
the tree is built                                       380 ps of hold delay, and no time for the
                                                        lane's 415 ps to the trigger (not in the
                                                        lane's timing views)
========================================== ============ ================================================

The mode files of the top cut arcs of the lane view on the lane instances.
Flat timing (``constraints/top/flat.sdc``, sourced after a mode file) reads
the lanes as netlists, drops those cuts and states the lanes' own rules.

The crossing bounds are given in the following table. Each is the shorter
period of its two clocks, so that the bits of a Gray pointer or of data held
by a handshake arrive within one cycle of either clock. Clock latency is left
out of the bound.

=========================== =============== ================================
From and to                 Bound (ps)      Crossings
=========================== =============== ================================
rxclk_f and rxclk_h         903.5           rate mux enables and their
                                            synchronizers
rxclk_f and core_clk        888.9           sample FIFO pointers and words,
                                            FIFO reset flags
rxclk_h and core_clk        888.9           as above, at 26.5625 GBd
rxclk_f and axi_clk         903.5           control load, commands, status
                                            and snapshot data
rxclk_h and axi_clk         1777.8          as above, at 26.5625 GBd
rx_rst_n, core_rst_n        888.9           reset ports to the synchronizers
axi_rst_n                   1777.8          reset port to the synchronizers
scan_in, scan_out (func)    888.9           idle scan ports
=========================== =============== ================================

7. Flow constraints
===================

The flow SDC of each level leaves test_mode and scan_en free, so that repair
also fixes hold on the shift paths. scan_en and the scan ports are timed
against scan_clk with the shift budgets. Each clock root passes either
scan_clk or its functional clock, so scan_clk and the functional clocks form
physically exclusive groups.

In the lane, both rates pass the rate mux, so that repair sees the word clock
domain at each rate. Once the tree is built, two generated clocks are created
on the mux output ``u_clock.u_switch.u_merge/Y``, named ``rxclk_f_mux`` and
``rxclk_h_mux``, with ``-combinational`` so that their latency follows the
clock path and not the enable flops. They form physically exclusive groups.
The tree builder stops at two clocks on one pin, so before the tree both
port clocks pass the mux and the crossing bounds of section 6 cover the
mixed pairs.

At the top, the lane views time the PHY pins and triggers at both rates, and
the paths from one rate of a lane to the other are bounded to 903.5 ps.

The lane's Liberty views are written from the lane flow SDC with the tree
built, so that they hold the arcs of both rates and of scan_clk, one corner
per session, and without drivers (section 5.1).

8. Files
========

The constraint files are listed in the following table. Each level has the
same set under ``constraints/lane`` and ``constraints/top``.

=============== ===============================================================
File            Content
=============== ===============================================================
func_106.sdc    mode file: case analysis for rxclk_f, then the common files
func_53.sdc     mode file: case analysis for rxclk_h, then the common files
shift.sdc       mode file: scan_clk, shift case analysis, budgets on scan_clk
flow.sdc        flow file: both rates, test inputs free
clocks.sdc      functional clocks and their uncertainty
scan_clock.sdc  scan_clk and its uncertainty
variation.sdc   derates
drive.sdc       drivers and loads
io.sdc          functional port budgets by interface
crossings.sdc   crossing bounds and reset ports
scan_idle.sdc   scan ports in the functional modes
flat.sdc        top only: the lanes' rules for flat timing, after a mode file
=============== ===============================================================

9. Release 3.0's speed grade
============================

Release 3.0 runs at the clocks of *Redshank-ED Design Specification*,
section 13, and is signed off in the modes func_112 (56.25 GBd), func_56
(28.125 GBd) and shift. Its clocks are given in the following table. The
setup uncertainty stays 3% of the period and the hold uncertainty 8 ps.

=========== =========== ============= ============ ======================
Clock       Period (ps) Setup unc.    Hold unc.    Modes
=========== =========== ============= ============ ======================
core_clk    833.3       25.0          8.0          func_112, func_56
axi_clk     1666.6      50.0          8.0          func_112, func_56
rxclk_f     853.3       25.6          8.0          func_112, func_56
rxclk_h     1706.6      51.2          8.0          func_112, func_56
scan_clk    10000.0     300.0         8.0          shift
=========== =========== ============= ============ ======================

axi_clk's period is exactly twice core_clk's, with rising edges aligned, so
the paths between them stay single-cycle paths between related clocks.

Every other file is release 2.0's. Their budgets and bounds are shares of
the periods in ``clocks_3_0.sdc``, so each follows the grade: 298.7 ps
outside the lane on the PHY data and trigger at 56.25 GBd, 597.3 ps at
28.125 GBd, 1,166.6 ps on the lane's register bus and 500.0 ps on its
sample bus, with the AXI4-Lite budget of 890 ps unchanged. The crossing
bounds become 833.3 ps between a word clock and core_clk, 853.3 ps between
rxclk_f and rxclk_h or axi_clk, and 1,666.6 ps between rxclk_h and
axi_clk, and the reset and idle scan ports are bounded to 833.3 ps
(axi_rst_n to 1,666.6 ps). No exception is added. The grade's files are
given in the following table. shift.sdc serves both releases, since scan
shift runs at 100 MHz in each.

=============== ===============================================================
File            Content
=============== ===============================================================
func_112.sdc    mode file: rxclk_f applied at the rate mux, then the common
                files
func_56.sdc     mode file: rxclk_h applied at the rate mux, then the common
                files
flow_3_0.sdc    flow file: both rates, test inputs free
clocks_3_0.sdc  the grade's functional clocks and their uncertainty
=============== ===============================================================

The grade's functional modes state the applied rate differently from
section 3. Both word clocks run, and the clock of the rate not in use is
stopped at the output of its AND gate in the rate mux (``set_sense -type
clock -stop_propagation`` on ``u_clock.u_switch.u_gate_h/Y`` in func_112,
``u_gate_f/Y`` in func_56), with no case analysis on the AND gates' enable
inputs. Each enable flop is then clocked by its own clock and each AND gate
sees both its clock and its enable, so the clock-gating setup and hold
checks at ``u_gate_f/B`` and ``u_gate_h/B`` are timed in both modes, at SS
with the 5% derate and at FF. They hold the rule of *Redshank-ED Design
Specification*, section 2.2, that an enable changes only while its own clock
is low. Only the applied rate clocks the word domain. The flat timing of
the top takes the same lines in its functional modes, for every lane. The
enable synchronizers are crossings of the lane's sign-off configuration
again, and its reset entry covers only registers that the reset clears
(*Redshank-ED Design Specification*, section 13.11). Releases 1.0 to 2.0
keep the case analysis of section 3.

At the top, the flow file bounds the paths from one rate of a lane to the
other to 853.3 ps, and the cut of the cross-rate setup checks after the
tree holds as in section 7, against the rxclk_h delays of 597.3 ps.
