.. ============================================================================
.. netsim_rate_01.rst : rate switches and trigger latency on the lane netlist
.. ============================================================================

======================================================
Run netsim_rate_01: twenty rate switches under traffic
======================================================

1. Method
=========

``tests/netsim/lane_rate_tb.sv`` runs the lane netlist with the lane
bench's reference model and PHY stimulus (lane 4's clocks, PRBS13Q words at
the applied rate, errors on every eye and at random levels) and its register
bus procedures. Every flop starts at a random 0 or 1, since from all X the
word clock never runs (run netsim_reset_01). After the power-up resets at
their minimum lengths, the bench writes CTRL again and again until the
applied rate has changed twenty times. Each try writes the other rate, and
every third try writes it a second time and the next reverses it. axi_rst_n
is then asserted for 24 ns, n axi_clk cycles after the first write, where n
is the try's number modulo 20, so the reset meets every cycle of a switch.
The PHY follows the rate that STATUS reports after the reset. In the same
bench on the RTL, RATE_BUSY lasted 12 axi_clk cycles or fewer in 49 of its
55 busy periods and 21 at most, so the offsets of 0 to 19 cycles reach past
the end of most switches. The offset counts from the write's answer, one cycle after
RATE_BUSY rises, because a reset before the answer would cut the write
itself. After each
relock the bench sends errors across each eye and 30 words of traffic, and
a SNAPSHOT must match the model's counts and statistics at one word
boundary.

The output of the mux's OR cell (``u_clock.u_switch.u_merge``) is timed at
every change from the release of the power-up resets, the stopped gaps of
each switch included. No high or low phase may be shorter than 451.75 ps,
half the rxclk_f period. The PHY model's rxclk_f for lane 4 has a period 10
ppm over 903.5 ps, and the benches run at a precision of 1 fs, so a clean
phase measures 451.754 ps. Every trigger of a locked word is checked against
the rule, at a latency of at most five word clocks from the edge at which
the PHY presents the word. The latency run (``+test=latency``) takes 200
words with 30% errors at each rate, with the trigger on every error.

2. Results
==========

The results are given in the following table. The cells are the kit's
models without delays, so the pulse check sees the structure of the gating
and not the cells' own delays.

==============================  ==============  ==============  ==============  ==============
Figure                          Rate, placed    Rate, routed    Latency,        Latency,
                                                                placed          routed
==============================  ==============  ==============  ==============  ==============
Applied rate switches           20              20              1               1
Tries                           24              24              n/a             n/a
Snapshots matched to the model  26              26              2               2
Pulses at the mux output        17,918          17,918          1,554           1,554
Shortest high phase             451.754 ps      451.754 ps      451.754 ps      451.754 ps
Shortest low phase              451.754 ps      451.754 ps      451.754 ps      451.754 ps
Triggers seen and expected      170 of 170      170 of 170      120 of 120      120 of 120
Trigger latency                 4 word clocks   4 word clocks   4 word clocks   4 word clocks
Simulated time                  20.5 us         20.5 us         2.0 us          2.0 us
Checks, mismatches              20,913, 0       20,913, 0       1,872, 0        1,872, 0
Wall time                       38 to 49 s      1.8 to 2.7 s    4.8 s           1.6 s
==============================  ==============  ==============  ==============  ==============

The placed and routed netlists give the same figures. The routed lane adds
the clock tree, buffers and resized cells, none of which moves a cycle of
the function. The wall times of two runs are given where they differed. The
placed netlist ran about twenty times slower than the routed one, probably
because each of its clock nets drives the whole lane without a tree.

3. Failing cases
================

``make netsim-rate-case`` moves both enable flops of the mux to the rising
edge of their clocks. In the latency run's one switch, the old enable then
falls at the rising edge of its own clock and the bench reports a high phase
of 0.000 ps at the mux output, one short pulse among 1,555. The counts still
matched, so only the pulse check finds this fault.

``make netsim-latency-case`` puts two more flops between the trigger flop
and ``err_trigger``. The bench reports a latency of 6 word clocks at the
first trigger, against the limit of 5.

4. Not covered
==============

- Glitches that come from cell delays. The cells have no delays, so a
  pulse narrowed by the skew between a source clock and its enable is not
  seen. The structure (enables that change while their clock is low) is
  what the check proves.
- Pulses during the power-up resets, when the enables settle from random
  values.
- Reversals and second writes made while axi_rst_n is asserted, which the
  register bus refuses.
- rx_rst_n and core_rst_n during a switch. The RTL lane bench sweeps
  rx_rst_n through a switch (run rx_reset) and asserts all three resets
  during one (run all_resets).
- The other seven lanes, and the lane inside the top netlist.
