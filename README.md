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
    <td align="center"><img src="runs/eco_routed.png" width="480" alt="Routed top layout of release 1.1 with cells, SRAMs and the eight lanes as outlines, run eco_change_01"><br>Top, lanes as outlines (release 1.1, run eco_change_01)</td>
    <td align="center"><img src="runs/lane_routed.png" width="83" alt="Routed lane layout with its cells"><br>Lane, routed</td>
  </tr>
</table>

## Status

Release 1.1 is the current release. It accepts START with CLEAR, a
HIST_CTRL write of 0x5 that clears the histogram and starts a run in one
write, and reads ID 0x52530101. It is an ECO on release 1.0's routed top:
the patch in `eco/` changes a copy of the frozen sources, and `make
eco-finish` lays the change into release 1.0's final database, adding 31
cells and removing 14, with no released cell moved (run eco_change_01,
picture of the added cells in `runs/eco_change.png`).

Release 1.1 is signed off. `make signoff` from a clean checkout of commit
d18b67f, with `build/` empty, gave SIGNOFF PASS for the lane, for release
1.0's top and for release 1.1's top, and passed every one of the project's
own checks on both tops (run signoff_clean_03). `signoff run --release`
passed on the lane and on release 1.1's top on that build (run release_02),
and `make handoff` built release 1.1's views there. `signoff/pending` is
empty.

Release 1.0 stays signed off. `make signoff` from a clean checkout of commit
2a91947 gave SIGNOFF PASS at both levels and passed every one of the
project's own checks (run signoff_clean_02), and `signoff run --release`
passed at both levels (run release_01). Its RTL, benches, flow scripts and
layouts are unchanged, and the release notes (doc/release_notes.rst,
doc/release_notes_1_1.rst) list the limits of both releases: the DRC deck
runs on a sample of windows, the kit has no LVS deck, the SRAM's timing and
power rest on its typical-only view, and the cell count is 12.6% over the
estimate.

The table gives each target of the specification against the figure of
release 1.1 in the clean run at commit d18b67f (run signoff_clean_03), or of
the floorplan run. Release 1.0's figures are those of run signoff_clean_02,
and differ only where the table says so. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| rxclk_f, rxclk_h, lane | 0.9035 and 1.8070 ns at SS, 5% OCV | setup +65.2 ps, hold +4.9 ps, all modes and corners | signoff_clean_03 |
| core_clk, axi_clk, top | 0.8889 and 1.7778 ns at SS, 5% OCV | setup +19.8 ps, hold +11.3 ps | signoff_clean_03 |
| flat timing, both levels | every mode at SS and FF | setup +15.1 ps, hold +0.8 ps | signoff_clean_03 |
| lane word clock | 350 ps insertion, 80 ps skew, both rates | 337.4 ps (rxclk_f), 340.7 ps (rxclk_h) at SS, skew 15.0 ps | signoff_clean_03 |
| core_clk, axi_clk trees | 595 ps insertion, 100 ps skew | 385.2 ps, skew 33.1 ps; 306.9 ps, skew 18.6 ps (release 1.0: 384.1 and 32.6; 305.7 and 17.5) | signoff_clean_03 |
| trigger latency | 5 word clocks at most | 4 word clocks, RTL and routed netlists | signoff_clean_03 |
| no pulse under half of rxclk_f | 451.75 ps | every lane's shortest phase equals its own clock's half period, 20 switches in each of 8 lanes | signoff_clean_03 |
| lane symbols per word | 48 | 48 | signoff_clean_03 (bench) |
| lane samples per word | 8 | 8 | signoff_clean_03 (bench) |
| histogram samples per word | 8 | 8 | signoff_clean_03 (bench) |
| static IR drop | 1.0% lane, 2.0% top | lane 0.48% and 0.46%, top 1.43% and 1.65% (VDD and VSS) | signoff_clean_03 |
| SLVT share | 25% of cells at most | lane 20.5%, top 24.4% (release 1.0: 24.5%) | signoff_clean_03 |
| lane outline | 58% at the start, 8,520 um2 at most | 57.9%, 8,472.4 um2 | floorplan_01 |
| top outline | 52% at the start, 92,600 um2 at most | 52.1%, 90,497 um2 | floorplan_01 |
| ECO size (release 1.1) | 40 cells added, 20 removed, none moved at most | 31 added, 14 removed, 1 resized, 0 moved | signoff_clean_03 |
| channels | 10 um at most | 9.14 um | signoff_clean_03 |
| M7 reservation | one third of M7 | 33.5% of the die width, no top wire in it | signoff_clean_03 |
| cells | about 190,000 | 8 x 25,161 + 12,577 = 213,865 (synthesis; release 1.0: 213,850) | signoff_clean_03 |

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
| `make ci` | the CI steps: lock, design, bench, coverage and mutant checks of both levels, the lane flow through global placement with the floorplan check, the equivalence proof of the placed lane, and the early sign-off run of each level |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement |
| `make eco-lane`, `make eco-top` | each level through detailed routing and the ECO stage on the routed database |
| `make finish-lane`, `make finish-top` | each level to GDS, with the lane's abstract and timing views (release 1.0) |
| `make eco-finish` | release 1.1: the patch of `eco/` on a copy of the sources, its synthesis, and the change laid into release 1.0's routed top, to GDS |
| `make signoff` | every level from the RTL to GDS, release 1.1's change included, then `signoff run` on the lane and both tops and the project's own checks |
| `make handoff` | the views of release 1.1 for chip integration in `build/handoff` (doc/integration.rst) |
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
| `doc/release_notes_1_1.rst` | release 1.1: the change, the ECO's size and goals, how it was signed off, what was not checked |
| `doc/release_notes.rst` | release 1.0: what is delivered, how it was signed off, known limits |
| `eco/` | release 1.1's patch of the RTL and benches, applied to a copy of the frozen sources |
| `runs/` | the run table `runs.csv`, sign-off figures `signoff.csv` and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |
