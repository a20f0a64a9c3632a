.. ============================================================================
.. grade_place_01.rst : release 3.0, first layout at the grade's clocks
.. ============================================================================

==================================================================
Run grade_place_01: first layout of release 3.0, paths by class
==================================================================

Release 3.0 was laid out from release 2.0's sources, scripts and flow
settings with only the clocks changed: core_clk 833.3 ps, axi_clk 1,666.6
ps, rxclk_f 853.3 ps and rxclk_h 1,706.6 ps, with 3% setup uncertainty,
8 ps hold uncertainty and 5% OCV (``constraints/lane/clocks_3_0.sdc``,
``constraints/top/clocks_3_0.sdc``). Scan flops, clock gates, OCV and
uncertainty were in from the start. The path classes are written by
``make grade-path-classes-lane`` and ``grade-path-classes-top``
(``flow/scripts/path_classes.tcl``): each endpoint's worst path at SS is
put in a class named by the units of its start and end, and the table
gives the class's worst slack, logic depth, cell and wire delay and the
clock skew between its two registers.

1. Synthesis
============

Synthesis at the grade's clocks is given in the following table.

========= ======== =========== ============== ============
Level     Cells    Registers   Worst slack    Release 2.0
========= ======== =========== ============== ============
lane      25,670   7,491       +27.7 ps       25,562, +45.5 ps
top       12,633   3,112       -41.9 ps       12,536
========= ======== =========== ============== ============

The top's figure is synthesis's own estimate with ideal clocks and
fan-out wires, which the layout then repairs.

A first synthesis failed. The grade's constraints then stood in folders of
their own and sourced release 2.0's files from the folders beside them,
which synthesis may not read, so it dropped the crossing bounds, port
budgets and scan clock with only warnings and timed the lane's asynchronous
crossings as single-cycle paths: -371.8 ps, from the counter snapshots
into the register read data. The grade's files now stand beside release
2.0's in ``constraints/lane`` and ``constraints/top``, and synthesis reads
them with no warning.

2. Lane
=======

After repair at placement the lane had no path under 60 ps (ideal clocks).
At global route, with the tree built, the classes under 60 ps of slack
were the following, in ps.

================================ ================================ ======= ===== ===== ===== ======
Start                            End                              Slack   Depth Cell  Wire  Skew
================================ ================================ ======= ===== ===== ===== ======
port phy_symbols (rxclk_f)       u_capture (rxclk_h at the mux)   +10.1   20    521.1 2.2   n/a
u_rx_reset_word                  u_capture                        +39.9   23    674.9 31.4  -15.5
u_stats                          u_stats                          +50.1   16    615.4 5.9   -7.8
u_reference                      u_check                          +56.8   10    600.6 4.1   -6.6
================================ ================================ ======= ===== ===== ===== ======

The first row is the flow's cross-rate bound on the PHY inputs, which no
sign-off mode has: each mode times one rate. The lane closed at the end of
the flow with +58.5 ps on the word clock at SS and +7.2 ps of hold at FF,
and its sign-off timing gave +39.4 ps of setup (func_112, SS, from the word
reset synchronizer to ``u_capture``) and +6.9 ps of hold (FF). The word
clock reached the trigger flop 299.7 ps after the lane pin, within the tree
target of 330 ps, and the trigger reached its pin at 433.7 ps: +95.3 ps
against its due time of 529.0 ps in func_112 at SS (``make grade-trigger``).
The tree's insertion was 314.6 ps with 22.2 ps of skew at SS.

3. Top
======

A trial placed the top against release 2.0's lane views, before the lane
was laid out: it reached -11.3 ps at global route. The run of record took
release 3.0's lane. Its core_clk slack at SS by stage is given in the
following table, in ps.

================================ ===========
Stage                            core_clk
================================ ===========
repair after placement           +114.1
clock tree and its repair        +57.2
global route and its repair      -32.4
detailed route                   -4.1
ECO on the routed database       +18.2
================================ ===========

The classes at global route under 60 ps were the following, in ps.

================================ ================================ ======= ===== ===== ===== ======
Start                            End                              Slack   Depth Cell  Wire  Skew
================================ ================================ ======= ===== ===== ===== ======
u_lane_select (scan link)        u_lane_select                    -49.9   15    695.8 39.6  -14.7
g_slot[*].u_slot                 u_hist_readout                   -30.0   21    634.0 63.6  -30.0
u_lane_select                    u_hist_ctrl                      -13.2   21    647.7 47.4  -22.1
g_slot[*].u_slot (SRAM output)   g_slot[*].u_slot (SRAM input)    -3.1    11    447.1 53.5  -16.0
u_hist_ctrl                      u_lane_select                    +4.9    18    494.0 132.8 -33.4
u_hist_ctrl                      u_hist_ctrl                      +17.7   23    643.9 30.7  -10.2
================================ ================================ ======= ===== ===== ===== ======

The worst class is a scan link in the lane select, timed on core_clk only
because the flow leaves scan_en free; in the sign-off modes it is timed on
scan_clk. The slot increment with its same-bin forwarding, from a bank's
read data to the write data of a bank in the same slot, has 512 endpoints
within 60 ps and a worst slack of -3.1 ps at global route, 447.1 ps in 11
cells and 53.5 ps of wire. It is the widest class, but not the worst: the
read counts into the readout's row sum (21 cells, 64 ps of wire) and the
lane select's tag into the control (21 cells) miss by more. The first
placement therefore does not confirm the slot loop as the first limit, and
no pipeline change was planned. The layout was carried to the end with
release 2.0's scripts before any fix.

The top's global route left 7 tracks over on 5 gcell edges, in the select
band as in release 2.0 (``runs/grade_congestion.png``), and detailed
routing ended with no violation. The routed levels are
``runs/grade_top.png`` and ``runs/grade_lane.png`` (``make
grade-pictures``).

The routed top's sign-off timing met in every mode and corner (60 of 60
slack items), and the lane's likewise (63 of 63). The power check of both
levels could not run, because the bench still ran at release 2.0's clocks.
Every later fix starts from these figures (runs grade_signoff_01 and
after).

.. code-block:: text

   lane: setup_slack_func_112_SS_ns 0.039409  hold_slack_func_112_FF_ns 0.006905
         clock_arrival_rxclk_f_func_112_SS_ns 0.2785  clock_skew_ns 0.0363
   top:  PASS  slack        60 of 60 items passed
         ERROR power        0 of 1 items passed
