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

![Routed top, run top_route_06](runs/top_routed.png)

## Status

The lane partition is signed off: its whole `signoff run` ended in
SIGNOFF PASS with 28 checks (run lane_signoff_01). The top is **not signed
off**. Its whole run (run top_signoff_01) failed on the static IR drop, scan
net names, configuration entries and 24 DRC markers of one via spacing rule
in the power grid. The grid was rebuilt (run top_pdn_01), the names and
entries were fixed, and structure, crossings, IR drop, grid, routing, DRC,
levels and both equivalence checks pass again in partial runs on the final
layout. No second whole run of the top was made. The top's mutant check
catches 83% of its general draw against a bar of 85%.
`signoff/pending` lists every open item with its figure.

The table gives each target of the specification against the latest
measured result and the run that gave it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| rxclk_f, rxclk_h, lane | 0.9035 and 1.8070 ns at SS, 5% OCV | setup +65.2 ps, hold +4.9 ps, all modes and corners | lane_signoff_01 |
| core_clk, axi_clk, top | 0.8889 and 1.7778 ns at SS, 5% OCV | setup +34.7 ps, hold +12.2 ps (sign-off timing checks) | top_pdn_01 |
| flat timing, both levels | every mode at SS and FF | setup +32.9 ps, hold +0.9 ps | signoff_checks_02 |
| lane word clock | 350 ps insertion, 80 ps skew, both rates | 337.4 ps (rxclk_f), 340.7 ps (rxclk_h) at SS, skew 15.0 ps | signoff_checks_02 |
| core_clk, axi_clk trees | 595 ps insertion, 100 ps skew | 308.1 ps, skew 31.9 ps; 299.6 ps, skew 15.9 ps | signoff_checks_02 |
| trigger latency | 5 word clocks at most | 4 word clocks, RTL and routed lane | lane bench, signoff_checks_02 |
| no pulse under half of rxclk_f | 451.75 ps | shortest phase 451.754 ps over 20 rate switches | netsim_rate_01, signoff_checks_02 |
| lane symbols per word | 48 | 48 | lane_signoff_01 (bench) |
| lane samples per word | 8 | 8 | lane_signoff_01 (bench) |
| histogram samples per word | 8 | 8 | top bench `test=workload` |
| static IR drop | 1.0% lane, 2.0% top | lane 0.48%, top 1.25% (VDD) and 1.28% (VSS) | lane_signoff_01, top_pdn_01 |
| SLVT share | 25% of cells at most | lane 4.7%, top 18.6% | signoff_layout_01 |
| lane utilization | 58% at the start | 58% of synthesized area | lane_gp_01 |
| top utilization | 52% at the start | 46.1% | top_gp_01 |
| channels | 10 um at most | select band 9.954 um | top_route_06 |
| M7 reservation | one third of M7 | 33.5% of the die width, no top wire in it | top_gp_01, signoff_checks_02 |
| cells | about 190,000 | 8 x 25,161 + 12,602 = 213,890 (synthesis) | slot_count_01 |

The design is 12.6% over the cell estimate, because the lane has 25,161
cells against its estimate of 22,000. The slot count stays at 8, since fewer
slots would bin fewer than eight samples per cycle (run slot_count_01). The
top starts at 46.1% rather than 52%, because the macro row sets the die's
width and the taller lanes its height. Figures that rest on the SRAM
macro's typical-only timing view are estimates.

## RTL freeze

The RTL is frozen at commit bf6785a. Later RTL changes need a reason from a
report, a review or a failing test. The outline that 58% in the lane and the
macro row at the top yield is a die of 412.776 x 239.760 um with lanes of
49.572 x 185.220 um (specification section 10).

## Building

The tools that the project needs are `signoff` (the sign-off command), the
synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists with their versions, OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, Verilator, OpenROAD and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the CI steps: lock, design, bench and mutant checks of both levels, the lane flow through global placement with the floorplan check, the equivalence proof of the placed lane, and the early sign-off run of each level |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement |
| `make finish-lane`, `make finish-top` | each level to GDS, with the lane's abstract and timing views |
| `make signoff` | every level from the RTL to GDS, then `signoff run` on both levels and the project's own checks |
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
| `doc/integration.rst` | notes for chip integration |
| `runs/` | the run table `runs.csv`, sign-off figures `signoff.csv` and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |
