.. ==========================================================================
.. release_notes_1_1.rst : release 1.1 of the block
.. ==========================================================================

===============================
Redshank-ED Release Notes 1.1
===============================

1. Release
==========

Release 1.1 lets firmware start a measurement with one write. A HIST_CTRL
write of 0x5 (START with CLEAR), made while the histogram engine is neither
running nor clearing, clears the histogram and starts a run at the edge at
which CLEARING falls. Release 1.0 refused that write with SLVERR. The ID
register reads 0x52530101, where release 1.0 reads 0x52530100, so firmware
can tell the two apart. Every other access keeps its release 1.0 outcome.
*Redshank-ED Design Specification*, section 7.7, and *Redshank-ED Ports and
Registers*, sections 6 and 7, give the behaviour, and section 3 of
*Redshank-ED Design Review* the review of the change.

The change is an ECO on release 1.0's final routed top. The lane, its GDS
and its views are release 1.0's, and the top keeps its outline, ports, pin
shapes, pin order, supply grid, M7 reservation and the place of every cell
that the change did not remove. The figures of this release come from the
runs named in section 4, made at commit d18b67f.

2. Change
=========

The RTL change and the bench change are one patch (``eco/release_1_1.patch``)
that make applies to a copy of the frozen sources, so that the frozen RTL,
benches and scripts still rebuild release 1.0. The ECO stage takes release
1.0's final database, brings in the logic of the registers whose next state
changes, places the new cells in free sites next to their loads, with fill
taken out only under them, routes the changed nets incrementally and
repairs timing in the same stage (run eco_change_01). Fill, the GDS merge
with the lanes and the views follow as for release 1.0.

The size of the change is given in the following table, as the sign-off
command's frozen check counts it.

================ ======= ======= ====================================================
Figure           Goal    Result  Cells
================ ======= ======= ====================================================
cells added      40      31      the waiting-run register, 21 gates of new
                                 next-state logic, an unloaded copy of the core
                                 clock's test mux (section 6), 5 inverters, 1 tie
                                 cell and 2 hold buffers
cells removed    20      14      8 gates and 6 buffers of the rewritten
                                 next-state logic
cells resized    n/a     1       one gate swapped from LVT to SLVT by setup repair
cells moved      0       0
nets rerouted    n/a     368     the changed nets and those that the incremental
                                 global route took up
================ ======= ======= ====================================================

3. Goals of the change
======================

The goals bound what the change may cost. The change needs one register,
the run that waits for the clear, and new next-state logic for the
registers whose function changes: the command check that now accepts 0x5
(answer, clear and run controls), RUNNING and DONE, which must also start at
the end of the clear and test the run's remaining count for zero, the START
load of HIST_COUNT, the run's lane and length, and bit 0 of the ID read
data. The allowance is given in the following table.

========================================================= =======
Part                                                      Cells
========================================================= =======
waiting-run register                                      1
its next state (set by 0x5, cleared at the clear's end,   4
by STOP and by core_rst_n)
command check for 0x5                                     2
RUNNING and DONE at the clear's end, with the zero test   14
of a 32-bit count in 4- and 5-input cells (8, 2 and 1)
and three muxes
START load of HIST_COUNT, lane and length                 2
ID bit 0                                                  1
inverters for the stored polarity of released registers   9
(one per changed register input)
tie cell                                                  1
hold buffers on new paths                                 6
total                                                     40
========================================================= =======

Removed cells are bounded by the same next-state logic in release 1.0,
about 10 gates, and its slew and hold buffers, at most 20. No released cell
may move. The goals stand in ``signoff/redshank_eco.toml``.

4. Sign-off
===========

Release 1.1's top is signed off by its own configuration
(``signoff/redshank_eco.toml``), which includes the top's locked limits
unchanged, takes the synthesis of the patched RTL as the reference for
equivalence, and holds the layout to release 1.0's by its [frozen] table:
ports, pin shapes, pin order, outline and placement, with each removed cell
named and its reason. The runs are given in the following table.

======================= ================================================= ==============
Run                     Content                                           Verdict
======================= ================================================= ==============
eco_change_01           the change stage on release 1.0's final top       no violation
                                                                          left
eco_whole_02            first whole sign-off of release 1.1, figures      FAIL on one
                        recorded                                          bench check
signoff_clean_03        ``make signoff`` from a clean checkout: the lane, PASS for all
                        release 1.0's top and release 1.1's top, and the  three, every
                        project's own checks on both tops                 own check
                                                                          passes
release_02              ``signoff run --release`` on the lane and on      PASS at both
                        release 1.1's top, on the clean build
======================= ================================================= ==============

The equivalence and RTL checks of the sign-off command prove the changed
top's final netlist equal to the patched RTL and to its synthesis, register
by register (3,176 of 3,176). The project's own checks ran on the changed
top as on release 1.0's: flat timing with the eight lanes, the clock trees,
the routed layout against the floorplan, scan shift through every chain,
the four-state reset with the new ID, rate switches in all eight lanes and
the trigger latency. The worst setup and hold slack, the flat timing, power
(246.6 mW with the lanes) and IR drop (1.43% on VDD, 1.65% on VSS) are
release 1.0's, because the worst paths and the worst drop lie elsewhere.
The core_clk tree's latest arrival is the new register's, at 385.2 ps
against 384.1 ps (run signoff_clean_03).

The bench patch adds the runs start_clear and start_clear_resets, which
check every case of section 7.7 of the specification exactly, with a reset
in each of the 130 cycles of the clear. On release 1.0's RTL they fail 193
and 1,184 checks. The mutant check caught 26 of 30 mutants of the general
draw (86.7%, as release 1.0) and 18 of 20 of the control draw, with no
survivor in the changed logic (*Redshank-ED Verification Plan*, sections 5.2
and 8.3).

5. Not checked
==============

* The new register is not on a scan chain, so its stuck-at faults are not
  covered by scan. The released chains shift as before.
* Release 1.0's core_reset run still accepts either of two answers to a
  HIST_STATUS read in the first cycle after core_rst_n. Release 1.1's
  start_clear_resets checks that read exactly at three release times.
* CI takes 13 minutes alone on the machine, and took 23 minutes 35
  seconds with the clean sign-off running beside it (run
  signoff_clean_03). Release 1.0's top keeps only its lock, design and
  bench checks in CI, since its RTL and bench are frozen and release 1.1
  draws coverage and mutants from the same RTL with the change. ``make
  signoff`` runs all of release 1.0's checks.
* The limits of release 1.0 stand: the DRC deck runs on a sample of
  windows, the kit has no LVS deck, the SRAM has a typical view only, and
  the kit has one extraction corner (*Redshank-ED Release Notes 1.0*,
  section 4).
* Release 1.0's views stay buildable from its commit (3a9d609) with ``make
  handoff``. They were not built again for this release.

6. Known issues
===============

The change left a cell with no load on two clock nets of the top. The ECO
stage copies every gate of the new synthesis beside the released netlist,
and the netlist update kept the copy of the core clock's test mux
(``u_test_core.u_mux``) as ``eco_copy_9400``, an AO22x2 (RVT). Its output
net ``eco_net_15125`` drives nothing, so it is in no clock path and no
register depends on it. It stands in the same place, on the same nets, in
the routed tops of releases 1.1, 1.2 and 1.3 (``build/flow_eco``,
``build/flow_spare`` and ``build/flow_metal``), and its pins are given in
the following table.

=========== ============================= ==========================================
Pin         Net                           Driver of the net and its other loads
=========== ============================= ==========================================
A1          ``clknet_1_0_0_core_clk``     ``clkbuf_1_0_0_core_clk``, the third
                                          buffer from the core_clk port, feeding
                                          the branches to the core_clk pins of all
                                          eight lanes
B1          ``clknet_3_0__f_scan_clk``    ``clkbuf_3_0__f_scan_clk``, the fourth
                                          buffer from the scan_clk port, feeding
                                          four leaf buffers
A2          ``_12069_``                   test_mode inverted by ``u_test_axi.u_inv``
B2          ``net17476``                  a buffer of test_mode
Y           ``eco_net_15125``             no load
=========== ============================= ==========================================

The cell is placed in the select band at (146.232, 181.980) um, 8.2 um
from ``clkbuf_2_0_0_core_clk`` and 79 um from the core_clk root buffer. It
adds an input pin (0.47 fF on A1, 0.50 fF on B1 at SS) and a stub to each
clock net, whose routed length grew from 167.6 to 174.3 um (core_clk) and
from 158.3 to 165.4 um (scan_clk). In the functional modes its output
follows core_clk, and in shift it follows scan_clk. Its share of the
power was not measured apart, and the top's total stayed at 246.6 mW.

No clock check looked at the cell as part of a tree. The sign-off
command's clock check of each release counts register clock pins only
(3,176 in the functional modes, 3,216 in shift), and its clock slew and
port skew items are read at those pins. Its electrical check covers the
cell's input pins among all pins and passed, its timing has no endpoint
behind the cell, and its structure check has no item for an unloaded
output. The project's own clock check (flat timing) measures core_clk and
axi_clk at the register clock pins, so the cell's load is inside the
figures that it passed: core_clk 385.2 ps with 33.1 ps of skew in release
1.1 and 386.4 ps with 34.2 ps in releases 1.2 and 1.3, against 384.1 ps and
32.6 ps in release 1.0, at SS in func_106 (run signoff_clean_06). It
measures the slew at every clock pin only where an SDC limits clock slew,
which no SDC does, and it does not measure the scan_clk tree. Release 1.3's
frozen check found no change of the clock tree against release 1.2, so
release 1.3 carries the cell unchanged.

The frozen releases keep the cell. Release 2.0's top is laid out anew and
has no such cell (*Redshank-ED Release Notes 2.0*, section 5).
