.. ============================================================================
.. top_pdn_01.rst : top power grid rebuilt for the static drop
.. ============================================================================

===========================================
Run top_pdn_01: top power grid for the drop
===========================================

1. Cause
========

The whole sign-off of the top layout (``build/signoff/top_snap``) failed the
static drop on both rails, against the top's share of 2.0%:

.. code-block:: text

   fail drop/VDD: 7.9529 % (at most 2), 55.7 mV at g_slot[3].u_slot.g_bank[2].u_ram.u_macro (185.3, 201.6)
   fail drop/VSS: 7.8323 % (at most 2), 54.8 mV at g_slot[3].u_slot.g_bank[2].u_ram.u_macro (185.3, 201.216)

The SRAMs take 108 mW of the 121 mW that sign-off counted then, so the drop
builds up on the way from the M8 pins down to the SRAMs' M4 supply bars. The
drop map falls into two groups. Seven SRAMs (slot 3 banks 1 and 2, slot 7
banks 1 and 2, slot 1 bank 0, slot 5 banks 0 and 3) dropped 43 to 56 mV on
VDD, and the other 25 dropped 11 to 14 mV.

The seven had no M7 VDD strap across their own M6 straps. The single VSS and
VDD pair of M7 straps in each 10.8 um period of the reservation stands
wherever the period puts it, and the SRAM grid's M6 straps ended at the
outer M5 straps, 6.6 um of the macro's 8.36 um. Where the M7 strap fell in
the pair gap or beside the M6 ends, the grid builder added no via, and the
SRAM was fed through the lowest of its three M6 straps, 18 um of 0.288 um
M6 from the next M7 strap. The via at that strap carried 4.8 mA, and the
other two M6 straps reached no M7 strap at all.

The other 25 SRAMs had one M7 strap and at most three via arrays of six
cuts a rail. Their drop came from the 0.544 um M7 straps, fed by one M8
strap of each rail over the macro row near y = 203 um and running up to
16 um to the M6 straps, and from the M6 to M5 vias and the M5 straps
between M6 straps 10.8 um apart.

2. Fix
======

``flow/scripts/top_pdn.tcl`` now builds the grid as follows:

* M7 holds three VSS and VDD pairs in the free two thirds of every period,
  1.9 um apart, the middle one where the single pair stood. No strap enters
  the reservation.
* M8 pairs stand every 10.8 um instead of 21.6 um, so three VDD and three
  VSS straps cross the macro row. M8 carries no signal at the top.
* The SRAM grid's M6 straps stand every 7.2 um instead of 10.8 um and run
  out to the edge of the 1 um halo. Every SRAM now has 5 to 15 full via
  arrays between M6 and M7 on each rail, where it had 0 to 3.

The M6 to M7 vias keep their cut pitch of 0.34 um. A drop analysis of the
grid alone in the layout tool, with 3.38 mW on each SRAM and no cell power,
read 16.8% on the old grid, 2.1 times sign-off's figure, and served only to
rank the grids by their drop maps. It read 2.3% with the M7 and M8 changes
and M6 left at 10.8 um, where the M5 to M6 vias and the M6 straps over the
SRAMs were the largest steps, and 0.78% with M6 at 7.2 um.

The grid counts on VDD are given in the following table, from the final
databases.

===========================  ==========  ==========
Shapes on VDD                Before      After
===========================  ==========  ==========
M7 straps, 0.544 um          44          115
M8 straps, 1.6 um            10          20
M6 straps                    142         207
M6 to M7 arrays (3 x 2)      1,321       4,058
M7 to M8 arrays (21 x 7)     392         2,284
===========================  ==========  ==========

3. Results
==========

The flow was rebuilt from the floorplan with ``make finish-top``, on the
same synthesis and lane views. The figures before and
after are given in the following table. The drop before is from the whole
sign-off above, and after from ``signoff run --only power,ir``
(``build/pdn_ir_1``). Timing is from ``signoff run --only slack,electrical``
(``build/be_top_slack_08`` on the layout of run top_route_08 before,
``build/pdn_slack_1`` after), and the flow's figures from its own final
reports.

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
Power counted by sign-off       121.5 mW        246.8 mW
Drop on VDD                     7.95%           1.25%
Drop on VSS                     7.83%           1.28%
Worst SRAM, VDD / VSS           55.7 / 54.8 mV  5.17 / 5.09 mV
Sign-off setup slack            +25.9 ps        +34.7 ps
Sign-off hold slack             +10.4 ps        +12.2 ps
Flow worst slack, extracted     +25.8 ps        +33.0 ps
Global route overflow           3 tracks        5 tracks
Detailed route violations       0               0
Routed layout check             24 of 24        24 of 24
==============================  ==============  ==============

Sign-off now also counts each lane at the 15.67 mW of its own run, which
it took as 0 before, so the power after is twice that before. The drop
passes at the higher figure:

.. code-block:: text

   pass drop/VDD: 1.248 % (at most 2), 8.74 mV at g_slot[6].u_slot.row_e2[0]$_DFF_P_ (323.919, 208.71)
   pass drop/VSS: 1.2786 % (at most 2), 8.95 mV at _24130_ (324.756, 208.44)

Detailed routing ended with no violation before the repair on extracted
wires, where the old grid had left 28 cut spacing markers on V6 for that
repair to mend. The tightest gcell of the global route is at 119% near
(237.1, 184.7) um. The routed layout check passes all 24 items, among them
no supply wire in the M7 reservation. Both timing runs fail only on their
pending rows, which have nothing left to cover.

Sign-off's grid, routing and DRC checks on the new layout
(``signoff run --only grid,routing,drc``, ``build/pdn_drc_1``) fail only on
their pending rows. The DRC deck ran on 194 of the die's 966 windows and
found no V6 spacing marker. The whole sign-off had found 24 on the old grid
(``rule/V6.S.1-2-3``), where 32 pairs of M6 to M7 via arrays overlapped at
SRAM M6 straps lying 24 nm off a core M6 strap. The new grid has no two
such arrays within 0.1 um. The markers in the 16 rules that stock blocks
also break, which are not judged, rose from 125,046 to 257,350, most of the
rise in the auxiliary rules of the added M7 to M8 and M5 to M6 vias
(V7.M8.AUX.2 and V5.M6.AUX.2).

4. Open
=======

The worst point is now in the logic strip of slot 6, where the rows hang
on M5 straps from the sparse M6 straps of 21.6 um. The SRAMs drop 5.2 mV.
LVS was not run on this layout, the DRC deck saw a fifth of the windows,
and the SRAM power rests on sign-off's 3 mW a macro over the typical view,
so the drop is an estimate. The pending rows of power, ir, grid, routing
and drc now cover nothing.
