.. ==========================================================================
.. release_notes_3_0.rst : release 3.0 of the block
.. ==========================================================================

===============================
Redshank-ED Release Notes 3.0
===============================

1. Release
==========

Release 3.0 is a faster speed grade of release 2.0, for PHYs whose lanes
run at up to 56.25 GBd (112.5 Gb/s) and 28.125 GBd, with the core at
1.2 GHz. It has release 2.0's function, registers, ports, pins, pin order,
supply pins and outline at both levels, so it drops into a chip planned for
release 2.0, and it is laid out anew as a new tape-out with its own spares.

* Function: release 2.0's, with the reset figures of *Redshank-ED Design
  Specification*, section 13.11. The RTL is release 2.0's with the reset
  mend of ``eco/release_3_0_resets.patch``: a reset's asynchronous
  assertion reaches the logic of a clock domain that the reset does not
  clear only through two synchronizing flops, and no register that another
  domain reads whole changes at the assertion, so each AXI response, each
  lane register read and each sample word is decided once, as a whole. ID reads 0x52530102
  and LANE_ID 0x4C4E0101, as in release 2.0; the release notes and the
  views tell the releases apart.
* Clocks: core_clk 833.3 ps, axi_clk 1,666.6 ps (exactly twice core_clk's
  period), rxclk_f 853.3 ps and rxclk_h 1,706.6 ps, in the modes func_112,
  func_56 and shift (*Redshank-ED Design Specification*, section 13).
* Power: each lane draws 13.54 mW and the top 230.73 mW, lanes
  included, at TT on the benches' workload at the grade's clocks, against
  goals of 14.93 mW and 242.0 mW.

Releases 1.0 to 2.0 keep their sources, benches and scripts, and make still
builds them. The figures below come from the runs named in section 7.

2. What changed
===============

The clocks changed, and five faults that release 3.0's first layouts
showed were mended before its sign-off (runs grade_resets_01 to
grade_resets_03; *Redshank-ED Design Review*, section 6, findings G6 to
G10).

* The reset mend above. Against release 2.0, RX_RESET rises at the second
  axi_clk edge after rx_rst_n and falls two edges later, CTRL and CMD
  writes are refused while RX_RESET reads 1, CTRL and the lane's status
  flags clear at the third axi_clk edge (LOCKED, RATE_BUSY, RATE_APPLIED
  and CMD_BUSY can clear at the second), snapshot registers read 0 from
  RX_RESET's rise until the receive side has taken the next SNAPSHOT,
  whose copies a reset no longer changes, a core_rst_n assertion turns a core access into SLVERR from two
  axi_clk periods before its handshake to two before its response edge and
  otherwise leaves the core's answer whole, ``smp_valid`` falls at the
  first core_clk edge after either reset while ``smp_data`` keeps its last
  word, and HIST_LANE and HIST_WORDS clear at the third axi_clk edge after
  axi_rst_n. The latencies are unchanged.
* The modes func_112 and func_56 stop the idle rate's clock at its AND
  gate in the rate mux instead of holding the gates' enables, so the
  clock-gating setup and hold checks there are timed at every corner, and
  the crossing entries cover the enable synchronizers.
* The floorplan check asks for at least a third of the die width in M7
  reservations (0.30 before).
* The lane's scan chains begin and end on a flop of the word clock, as
  release 2.0's do, whatever the placement, so that scan_in and scan_out
  keep release 2.0's timing arcs.

The constraints of the grade are release 2.0's files with a clock table of
their own (``clocks_3_0.sdc``) and mode files func_112 and func_56 at each
level; every budget and crossing bound is a share of those periods
(*Redshank-ED Timing Constraints*, section 9). Both levels were
synthesized at the grade's clocks and laid out by release 2.0's flow
settings and scripts, the top at release 2.0's core height, and spares were
laid in by release 2.0's spare stage with release 1.2's bars.

The bench is release 2.0's with the grade's clock periods and the reset
figures of section 13.11, ``eco/release_3_0_bench.patch`` on a copy of the
sources (*Redshank-ED Verification Plan*, section 12). No check was
removed or loosened, and each bench keeps its twelve runs.

The first layout's paths were read by class before any fix (run
grade_place_01). The slot increment with its same-bin forwarding, which
the plan named as the likely first limit, had -3.1 ps over 512 endpoints at
global route and was not the worst class, so the pipeline was left as it
is and no RTL changed (*Redshank-ED Design Review*, section 6, finding G3).
After detailed routing and the ECO stage both levels met every mode and
corner, and no further fix was needed, on the first layout and again on
the mend's.

3. Power
========

Sign-off's figures are given in the following table, in mW at TT on the
workload, with release 2.0's at its own clocks and scaled by the grade's
clocks as the specification's section 13.10 derives the goals.

=============================== ========= ============ ========= ========= ============ =========
Figure                          Lane 2.0  Lane 2.0     Lane 3.0  Top 2.0   Top 2.0      Top 3.0
                                          scaled                           scaled
=============================== ========= ============ ========= ========= ============ =========
power_mw                        12.358    13.08        13.542    220.101   227          230.729
internal_power_mw               8.029                  9.077     15.301                 16.306
switching_power_mw              4.243                  4.365     5.663                  5.810
leakage_power_mw                0.087                  0.099     4.272                  4.279
clock_power_mw                  2.920                  3.049     2.940                  3.150
=============================== ========= ============ ========= ========= ============ =========

The figures are those of run grade_resets_03. The lane draws 0.46 mW more
than release 2.0's figure scaled. On release 3.0's first layout, by unit
(``make grade-power-units``), 0.52 mW of the excess lay in the capture
unit, whose PHY input delay and hold cells drew 2.54 mW against 1.91 mW at
release 2.0's clocks (2.03 mW scaled), with fewer cells (2,905 against
3,840), and the level statistics drew 0.14 mW more than scaled; the units
were not read again on the current layout, and the cell mix in the capture
unit was not traced. The leakage rises from 0.087 to 0.099 mW with the SLVT
share (16.5% against 15.9%). At the top, the eight lanes add 9.5 mW
against release 2.0, and the top's own logic, clock tree and SRAMs 1.2 mW.

4. Timing, area and cells
=========================

Both levels keep every locked limit at every mode and corner. The main
figures are given in the following table, against release 2.0's at its
own clocks.

=================================== ============ ============ ============ ============
Figure                              Lane 2.0     Lane 3.0     Top 2.0      Top 3.0
=================================== ============ ============ ============ ============
setup slack, worst (ps)             +29.5        +30.3        +16.7        +4.4
hold slack, worst (ps)              +5.7         +6.9         +7.3         +3.0
rate mux gating setup / hold (ps)   not timed    +98.5 /      n/a          n/a
                                                 +245.5
word clock insertion, SS (ps)       313.7        309.0        n/a          n/a
word clock skew, SS (ps)            17.5         17.4         n/a          n/a
trigger flop's clock, SS (ps)       n/a          302.8        n/a          n/a
trigger slack, func_112 SS (ps)     n/a          +97.1        n/a          n/a
flat timing setup / hold (ps)       +13.7 / +8.7 +4.4 / +1.5
SLVT share                          15.89%       16.5%        23.26%       24.1%
synthesis cells                     25,562       25,971       12,536       12,631
placed cells, fill and taps aside   32,988       32,498       33,847       34,439
cell area (um2)                     5,400.7      5,380.5      4,010.9      4,063.0
static IR drop, worst net           0.43%        0.49%        1.27%        1.41%
=================================== ============ ============ ============ ============

The setup slack is at the grade's clocks for release 3.0 and at release
2.0's for release 2.0; release 3.0's are those of run grade_resets_03. The
lane's worst setup path in func_112 at SS runs from its word clock reset
synchronizer (``u_rx_reset_word.stage[1]``) into the capture unit, and the
top's from a slot's read count (``g_slot[7].u_slot.read_count[18]``) into
the readout's row sum. The gating
figures are sign-off's at SS, with its variation; the own gating check,
which reads them without it, gives +97.8 and +246.1 ps. The lane's word
clock reaches its latest flop at 309.0 ps, inside the grade's tree target
of 330 ps, and the trigger flop at 302.8 ps; the trigger meets its budget
of 529.0 ps with 97.1 ps to spare (``make grade-trigger``). The lane's
placed utilization is 67.3%, inside the project's own bound of 68%. Flat
timing, both netlists together, leaves 4.4 ps of setup in func_112 and
func_56 at SS and 1.5 ps of hold in shift at FF.

5. Layout
=========

Both levels keep release 2.0's dies, 49.572 x 170.91 um for the lane and
412.776 x 219.24 um for the top, and the sign-off frozen check finds no
change of ports, pins, pin order or outline at either level against release
2.0's final DEF. The lane's abstract is release 2.0's byte for byte. The
top keeps release 2.0's core height of 804 rows by a setting of its own,
since its cell area at the floorplan's utilization would round a row
higher. Each of the lane's eight scan chains begins and ends on a flop of
the word clock, so that the lane keeps release 2.0's timing arcs. Detailed
routing ended clean at both levels.

Spares are laid into both routed levels as release 1.2 planned them. The
lane's synthesis at the grade has 25,971 cells, so its unused spares
(276) keep one group over the 1% bar of 260; the top's 12,631 cells give
a bar of 127, against 370 unused spares. The spare check passes at both
levels (``make grade-spares``), with every register within 27.03 um (lane)
and 29.54 um (top) of a complete group.

6. Goals
========

The goals beyond the locked limits are given in the following table.

================ ============ ======== ===================================================
Figure           Goal         Result   Derivation
================ ============ ======== ===================================================
lane power       14.93 mW     13.542   release 2.0's 14.10 mW scaled by rxclk_f
                 at most
top power        242.0 mW     230.729  release 2.0's 234.0 mW, the lanes scaled by
                 at most               rxclk_f, the top's own logic by core_clk, the
                                       SRAMs' added power and leakage unscaled
trigger latency  5 word       4        release 1.3's goal
                 clocks
================ ============ ======== ===================================================

7. Sign-off
===========

Each level of release 3.0 has its own configuration,
``signoff/redshank_lane_3_0.toml`` and ``signoff/redshank_3_0.toml``,
which include the grade's locked limits (``redshank_lane_3_0.limits.toml``
and ``redshank_3_0.limits.toml``) unchanged, with the modes func_112,
func_56 and shift, release 2.0's bench runs at the grade's clocks and reset figures, the
synthesis at the grade's clocks as the reference for equivalence, [frozen]
against release 2.0's final DEF keeping ports, pins, pin order and outline,
and the goals of section 6. The runs are given in the following table.

======================= ================================================= ==============
Run                     Content                                           Verdict
======================= ================================================= ==============
grade_place_01          release 3.0's first layout at the grade's clocks  both levels
                        with release 2.0's settings, its paths by class,  met after
                        the sign-off command's timing, layout and logic   routing
                        groups, the own checks
grade_signoff_01        the sign-off command on both levels with the      lane PASS;
                        grade's bench, on the working build, the top in   top open on
                        parts; a CI run in a clean clone                  mutants only
grade_release_01        ``signoff run --release`` on the lane and ``make  lane PASS;
                        handoff`` of release 3.0, on the working build    hand-off
                                                                          complete
grade_resets_01         the reset mend, the rate mux gating checks and    lane PASS
                        the M7 bound; both levels laid out again and      (release run
                        signed off, the lane's release run, the own       too); top open
                        checks and ``make handoff``, on the working       on mutants
                        build                                             only
grade_resets_02         the reset data mend and the reset reach check's   lane PASS
                        reader rule; both levels laid out again and       (release run
                        signed off, the own checks and ``make handoff``,  too); top open
                        on the working build                              on mutants
                                                                          only
grade_resets_03         the snapshot mask and the scan chain ends; both   lane PASS
                        levels laid out again and signed off, the lane's  (release run
                        release run, the own checks and ``make            too); top open
                        handoff``, on the working build                   on mutants
                                                                          only
======================= ================================================= ==============

Runs grade_place_01 to grade_release_01 were made on the first layout,
from release 2.0's RTL, and runs grade_resets_01 and grade_resets_02 on
layouts that later mends replaced; the figures of these notes are those of
run grade_resets_03 unless a section says otherwise.

The top is not signed off. Every check of the top passed in its whole run
of grade_resets_03 but the general mutant draw, which catches 24 of 30
(80%) against the bar of 85%, with 16 of 20 of the control draw (80%, bar
70%). The survivors are release 2.0's 6, 7, 9, 30 and 34, with the causes
of run mutants_04 (counts far beyond any run of the bench, a word clock
stopped in reset, which the specification excludes, and a reset chain's
count that shows at no port in a short run), and 5, which holds bit 33 of
a lane's class SUM at 0 and shows only after more than 2^33 of that class's
code values. The item stands in ``signoff/pending`` for release 3.0's top
(*Redshank-ED Design Review*, section 6, finding G4). Since an open item
fails the release bars, the top's release run is not made, and the top is
to be handed off from its SIGNOFF OPEN run.

``make handoff`` of release 3.0 checks its stand-alone SDCs against the
mode SDCs at both levels, every mode and both corners; the largest
difference is 0.484 ps of hold in the lane's shift SDC at SS, inside the
1.0 ps tolerance (run grade_resets_03).

No clean-clone ``make signoff`` of release 3.0 has been made, nor ``make
signoff-earlier`` with release 2.0, and the lane's release run and ``make
handoff`` were made on the working build only.

8. Not checked
==============

* The limits of release 1.0 stand: the DRC deck runs on a sample of
  windows, the kit has no LVS deck, the SRAM has a typical view only, and
  the kit has one extraction corner (*Redshank-ED Release Notes 1.0*,
  section 4).
* The capture unit's cell mix behind its higher power was not traced, and
  power by unit was not read on the current layout.
* The lane's port arcs and pin capacitances are listed against release
  2.0's without a bound (port arcs up to 349.7 ps and pin capacitances up
  to 13.4 fF apart), since the lane is a new layout, and the causes of the
  moves were not traced. A chip that timed release 2.0's lane must time
  release 3.0's views again (*Redshank-ED Integration Notes*, section
  11.2).
* The sign-off command's crossing check judges a reset up to its first
  synchronizer, so it does not see a synchronized reset used as data in a
  domain that the reset does not clear; the project's reset reach check
  covers that class on release 3.0's layouts only.
* The lane bench's ``axi_reset`` run fails in the simulator of ``tools/``
  with 11 mismatches "register bus answer outside its cycle", from a race
  in the bench's bus monitor, which reads the expected answer edge 50 ps
  after a clock edge in the same time step in which the reset test clears
  it. It passes in Verilator, which sign-off runs (run grade_resets_03).
* The top's general mutant draw is under its bar (section 7); the top is
  not signed off.
* The own checks, both levels' sign-off and the hand-off were made on the
  working build, not on a clean clone.
* CI took 42 minutes in a clean clone of commit 7ddb997, run beside the
  top's sign-off, against an aim of 20 minutes, 2,539 s of it in the top's
  function step, nearly all mutants (run grade_resets_03).
