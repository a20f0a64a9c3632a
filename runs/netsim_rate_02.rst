.. ============================================================================
.. netsim_rate_02.rst : rate switches in all eight lanes of the top netlist
.. ============================================================================

=========================================================
Run netsim_rate_02: twenty rate switches in every lane
=========================================================

1. Method
=========

``tests/netsim/top_rate_tb.sv`` runs the routed top netlist with the eight
routed lane netlists and the SRAM model, through ``make netsim-rate-top``.
The make variables ``RATE_TOP_NETLIST`` and ``RATE_LANE_NETLIST`` name the
two netlists and default to the final netlists of the current flow folders.
Both folders were being rebuilt during this run, so the netlists were written
with OpenROAD's ``write_verilog`` from the previous routed DEFs (the lane's
of 20:04 and the top's of 21:11), without tap, filler and decap cells, into
``build/h_netsim/netlists``. The benches were those of commit 74537aa.

Each lane has its own rxclk_f and rxclk_h from the PHY model (random phase,
offsets of (k - 3.5) x 20 ppm and (k - 3.5) x -15 ppm), its own PRBS13Q
traffic with errors on every eye and at random levels, and its own process
with its own random timing. All eight processes share the AXI4-Lite port
through the top bench's AXI procedures, one access at a time, and reach the
lane registers at 0x4000 + k x 0x400 + 4r. Even lanes start at rate 0 and
odd lanes at rate 1, so switches in both directions are in progress at once.
After the power-up resets at their minimum lengths, every lane locks, and a
SNAPSHOT of all totals must match the lane bench's reference model. Each lane
then makes twenty tries, each of which writes the other rate. Every third try
writes the same value again 0 to 19 axi_clk cycles later, and the try after
that reverses it and writes it once more. After RATE_BUSY falls the lane
must relock at the written rate, and after errors across each eye and 20 to
60 words of traffic a SNAPSHOT of the eight error counts (WORDS to RELOCKS)
must match the model. All totals are matched again at the end. axi_rst_n is
not asserted in a switch, because the top shares it between the lanes. The
lane run sweeps it through every cycle of a switch (run netsim_rate_01).

The output of each lane's OR cell (``u_lane_k.u_clock.u_switch.u_merge``)
is timed at every change from the release of the power-up resets. The limit
is half of that lane's own rxclk_f period as the PHY model drives it, less
1.5 fs for the 1 fs grid. The lanes' frequency offsets put it between
451.718 ps (lane 0, 70 ppm fast) and 451.782 ps (lane 7, 70 ppm slow), where
the specification's figure is 451.75 ps. A fixed limit of 451.75 ps would
reject the clean rxclk_f of lanes 0 to 3 themselves, and is met by lanes 4
to 7. The triggers of every locked word are checked as in the lane run.

2. Results
==========

The run passed with 7,228 checks and no mismatch::

    FIGURE short_pulses 0
    FIGURE switch_tries 160 overlapping_another_lane 150 most_lanes_at_once 5
    FIGURE stopped_gaps 260 overlapping_another_lane 0 most_lanes_at_once 1
    FIGURE closest_ctrl_writes_ns 14.222
    FIGURE simulated_ns 83334
    BENCH PASS

The figures of each lane are given in the following table. Each lane's 22
snapshots are its start, its twenty relocks and its end, and all matched the
model. The shortest phase was the same high and low.

====  ========  =========  =========  ============  ============  ==========
Lane  Switches  Snapshots  Pulses     Shortest      Limit         Triggers
                matched               phase                       seen
====  ========  =========  =========  ============  ============  ==========
0     20        22 of 22   76,332     451.718 ps    451.7184 ps   183 of 183
1     20        22 of 22   61,636     451.727 ps    451.7274 ps   175 of 175
2     20        22 of 22   76,424     451.736 ps    451.7364 ps   127 of 127
3     20        22 of 22   61,583     451.745 ps    451.7455 ps   60 of 60
4     20        22 of 22   76,322     451.754 ps    451.7545 ps   168 of 168
5     20        22 of 22   61,560     451.763 ps    451.7636 ps   163 of 163
6     20        22 of 22   76,282     451.772 ps    451.7726 ps   141 of 141
7     20        22 of 22   61,550     451.781 ps    451.7816 ps   62 of 62
====  ========  =========  =========  ============  ============  ==========

Every shortest phase is the source's own phase, so the mux added no shorter
pulse in any lane. The trigger latency was four word clocks in every lane.

Of the 160 tries, 150 overlapped a try of another lane, counted from the
answer to the first CTRL write to RATE_BUSY read low, and five lanes were in
a switch at once at most. The 260 stopped gaps at the mux outputs (low phases
over 1.2 ns, from the 160 switches, the odd lanes' first switch to rate 1 and
the reversals) never overlapped. The port answered CTRL writes to two lanes
no closer than 14.222 ns (eight axi_clk cycles), while a gap lasts at most
8.13 ns, so two gaps can meet only where one lane's load and switch take
several nanoseconds longer than another's.

The following table gives the times. Every run took the simulator's 4
threads, on a machine with a load of about 12 from other work.

===============================  ============  ============  ==========
Run                              Switches      Simulated     Wall time
===============================  ============  ============  ==========
netsim-rate-top, full            8 x 20        83.3 us       61 s
netsim-rate-top, no switches     0             26.6 us       26 s
netsim-rate-top, short           8 x 3         35.1 us       34 s
netsim-rate-top-case             2 x (8 x 1)   2 x 29.3 us   46 s
netsim-rate-lane-final           20 (lane 4)   20.5 us       1.9 s
===============================  ============  ============  ==========

The build and the start and end snapshots take about 26 s. The short run
added 24 lane switches in 8 s, from which the full run was estimated at
about 80 s. It took 61 s, in which the 160 switches took 35 s for 56.7 us,
about 1.6 us of simulated time per second or 0.2 s per lane switch. The full
run is far inside 45 minutes, so nothing was cut from it.

3. Failing cases
================

``make netsim-rate-top-case`` runs the bench twice with one switch per lane.
The first run takes a copy of the lane netlist whose two mux enable flops
clock on the rising edge (``tests/cases/netsim/rising_enable``). All eight
lanes report a high phase of 0.000 ps, twelve short pulses in all, and the
counts still match::

    MISMATCH 192000 ps: lane 1 high phase of 0.000 ps at the rate mux output, limit 451.726 ps
    BENCH FAIL 12 mismatches

The second run reads lane 5's SYM_ERR one higher than the lane holds
(``+bad_count_lane=5``). Each of lane 5's three snapshots is reported::

    MISMATCH 13702000 ps: lane 5 lane 5 start: snapshot matches no word boundary (base 404..534, shown at 570 of 7665, open -1)
    BENCH FAIL 3 mismatches

The target passes only when both runs end in BENCH FAIL with these
messages.

4. Not covered
==============

- Stopped gaps of two lanes at the same time, as explained in section 2.
- axi_rst_n, rx_rst_n and core_rst_n during a switch, which the lane run and
  the RTL benches cover.
- Glitches from cell delays, as in run netsim_rate_01.
- The current flow folders. The run must be repeated on them once the
  rebuilt top has a routed netlist.
- The mismatch count is shared by the lanes, so the bench does not split it
  by lane. The table's "22 of 22" follows from a run with no mismatch.
