# Redshank-ED

Redshank-ED is the level and linearity analyzer of a PAM4 error detector,
one hard block on ASAP7 at a 1.125 GHz core clock. Eight lane partitions
(`redshank_lane`) along the south edge each check 48 decided symbols per word
clock against a self-seeded PRBS13Q or PRBS31Q reference, count symbol and bit
errors by the eye crossed, class eight ADC samples per word by the previous
and current reference level, and drive an error trigger to the PHY. The top
(`redshank`) holds the AXI4-Lite port, the register bus to the lanes, an 8:1
lane select and a histogram engine of eight slots, each with its own
1,024-bin copy in four 128x64 register-file macros. The block is signed off
in three modes: func_106 (53.125 GBd), func_53 (26.5625 GBd) and shift.

<table>
  <tr>
    <td align="center"><img src="runs/spare_routed.png" width="480" alt="Routed top layout of release 1.2 with cells, SRAMs and the eight lanes as outlines, run spare_change_01"><br>Top, lanes as outlines (release 1.2, run spare_change_01)</td>
    <td align="center"><img src="runs/spare_lane.png" width="83" alt="Routed lane layout of release 1.2 with its spare groups highlighted, run spare_change_01"><br>Lane, spares highlighted</td>
  </tr>
</table>

## Status

Release 1.2 is the current release and the tape-out base. It keeps every
function of release 1.1 and changes only layout and scan. Both levels carry
spare groups near every register, so that a fix after tape-out can be made
in the metal layers alone (22 groups of 14 cells in each lane, 35 groups of
12 at the top, specification section 11), and release 1.1's run register
`u_hist_ctrl.start_after_clear` is now a scan flop on chain 3. `make
spare-finish` lays both into release 1.0's final lane and release 1.1's
final top with no released cell moved (run spare_change_01, the spare groups
in `runs/spare_top.png` and `runs/spare_lane.png`, inventories in
`runs/spares_lane.txt` and `runs/spares_top.txt`).

Release 1.2 is signed off. `make signoff` from a clean checkout of commit
a465075, with `build/` empty, built every level through release 1.2 and
gave SIGNOFF PASS for release 1.2's lane and top, and passed every one of
the project's own checks on release 1.2's layouts, the spare check among
them (run signoff_clean_04, 61 minutes). `signoff run --release` passed on
release 1.2's lane and top on that build (run release_03), and `make
handoff` built release 1.2's views there. `signoff/pending` is empty. The
clean run signed off release 1.2's two configurations only. Those of
releases 1.0 and 1.1 are signed off by `make signoff-earlier`, which passed
on the same build afterwards (run signoff_clean_04, 93 minutes).

Release 1.1 and release 1.0 stay signed off (runs signoff_clean_03,
release_02, signoff_clean_02 and release_01, and `make signoff-earlier` in
run signoff_clean_04). Their RTL, benches, flow scripts and layouts are
unchanged. The release notes (doc/release_notes.rst, doc/release_notes_1_1.rst,
doc/release_notes_1_2.rst) list the limits of all three: the DRC deck runs
on a sample of windows, the kit has no LVS deck, the SRAM's timing and power
rest on its typical-only view, and the cell count is 12.6% over the
estimate.

The table gives each target of the specification against the figure of
release 1.2 in the clean run at commit a465075 (run signoff_clean_04), or
of the floorplan run.
Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| rxclk_f, rxclk_h, lane | 0.9035 and 1.8070 ns at SS, 5% OCV | setup +65.2 ps, hold +4.9 ps, all modes and corners | signoff_clean_04 |
| core_clk, axi_clk, top | 0.8889 and 1.7778 ns at SS, 5% OCV | setup +19.8 ps, hold +11.3 ps | signoff_clean_04 |
| flat timing, both levels | every mode at SS and FF | setup +15.1 ps, hold +0.8 ps | signoff_clean_04 |
| lane word clock | 350 ps insertion, 80 ps skew, both rates | 337.4 ps (rxclk_f), 340.7 ps (rxclk_h) at SS, skew 15.1 ps | signoff_clean_04 |
| core_clk, axi_clk trees | 595 ps insertion, 100 ps skew | 386.4 ps, skew 34.2 ps; 307.0 ps, skew 18.7 ps (release 1.1: 385.2 and 33.1; 306.9 and 18.6) | signoff_clean_04 |
| trigger latency | 5 word clocks at most | 4 word clocks, RTL and routed netlists | signoff_clean_04 |
| no pulse under half of rxclk_f | 451.75 ps | every lane's shortest phase equals its own clock's half period, 20 switches in each of 8 lanes | signoff_clean_04 |
| lane symbols per word | 48 | 48 | signoff_clean_04 (bench) |
| lane samples per word | 8 | 8 | signoff_clean_04 (bench) |
| histogram samples per word | 8 | 8 | signoff_clean_04 (bench) |
| static IR drop | 1.0% lane, 2.0% top | lane 0.48% and 0.46%, top 1.43% and 1.65% (VDD and VSS) | signoff_clean_04 |
| SLVT share | 25% of cells at most | lane 20.4%, top 24.1% with the spares (release 1.1: 20.5% and 24.4%) | signoff_clean_04 |
| lane outline | 58% at the start, 8,520 um2 at most | 57.9%, 8,472.4 um2 | floorplan_01 |
| top outline | 52% at the start, 92,600 um2 at most | 52.1%, 90,497 um2 | floorplan_01 |
| spare gates | 1% of each level's synthesis cells | lane 264 of 252, top 350 of 126 | signoff_clean_04 |
| spare reach | every register within 30 um of a complete group | lane 26.8 um, top 27.3 um at the farthest | signoff_clean_04 |
| release 1.2 change | lane 286 to 300 cells added, top 385 to 399, none moved or removed | lane 286, top 385 added and 1 resized, 0 moved, 0 removed | signoff_clean_04 |
| channels | 10 um at most | 9.14 um | signoff_clean_04 |
| M7 reservation | one third of M7 | 33.5% of the die width, no top wire in it | signoff_clean_04 |
| cells | about 190,000 | 8 x 25,161 + 12,577 = 213,865 (synthesis) | signoff_clean_04 |
| spare cells | not logic of the function | 8 x 308 + 420 = 2,884 in the layouts, outside the count above | signoff_clean_04 |

The design is 12.6% over the cell estimate, because the lane has 25,161
cells against its estimate of 22,000. The slot count stays at 8, since fewer
slots would bin fewer than eight samples per cycle (run slot_count_01).
Figures that rest on the SRAM macro's typical-only timing view are
estimates.

## RTL freeze

The RTL is frozen at commit bf6785a. Later RTL changes need a reason from a
report, a review or a failing test, and none was made. The outline that 58%
in the lane and 52% at the top yield is a die of 412.776 x 219.240 um with
lanes of 49.572 x 170.910 um (specification section 10, run floorplan_01).

## Building

The tools that the project needs are `signoff` (the sign-off command), the
synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists with their versions, OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, Verilator, OpenROAD and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the CI steps: lock, design, bench, coverage and mutant checks of the lane and of release 1.1's top (release 1.2 changes no RTL or bench), lock, design and bench of release 1.0's top, the lane flow through global placement with the floorplan check, the equivalence proof of the placed lane, the early sign-off run of each level, and a reading of release 1.2's configurations |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement |
| `make eco-lane`, `make eco-top` | each level through detailed routing and the ECO stage on the routed database |
| `make finish-lane`, `make finish-top` | each level to GDS, with the lane's abstract and timing views (release 1.0) |
| `make eco-finish` | release 1.1: the patch of `eco/` on a copy of the sources, its synthesis, and the change laid into release 1.0's routed top, to GDS |
| `make spare-finish` | release 1.2: the spares and the scan swap laid into release 1.0's routed lane and release 1.1's routed top, to GDS, with the lane's views |
| `make signoff` | every level from the RTL to GDS through release 1.2, then `signoff run` on release 1.2's lane and top and the project's own checks on release 1.2's layouts |
| `make signoff-earlier` | `signoff run` on the lane and the tops of releases 1.0 and 1.1, with their own checks |
| `make handoff` | the views of release 1.2 for chip integration in `build/handoff` (doc/integration.rst) |
| `scripts/run_benches.sh` | every bench run in the simulator, with a pass and fail tally |

`.ci/run` calls `make ci`. Build results go to `build/`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the specification: function, clocks, resets, budgets, floorplan |
| `doc/interface.rst` | ports, buses, register maps and the outcome of requests that meet |
| `doc/constraints.rst` | clocks, modes, port budgets and every timing exception |
| `doc/verification.rst` | the testbenches, their runs and results, and the netlist simulations |
| `doc/signoff.rst` | the project's own checks after sign-off |
| `doc/design_review.rst` | the review findings and the runs that cover them |
| `doc/integration.rst` | notes for chip integration and the hand-off views |
| `doc/release_notes_1_2.rst` | release 1.2: the spare plan, metal-only changes, the stage's size and goals, how it was signed off, what was not checked |
| `doc/release_notes_1_1.rst` | release 1.1: the change, the ECO's size and goals, how it was signed off, what was not checked |
| `doc/release_notes.rst` | release 1.0: what is delivered, how it was signed off, known limits |
| `eco/` | release 1.1's patch of the RTL and benches, applied to a copy of the frozen sources |
| `spare.mk`, `flow/*/spare.mk` | release 1.2's stage and its settings |
| `runs/` | the run table `runs.csv`, sign-off figures `signoff.csv` and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |
