.. ============================================================================
.. eco_change_01.rst : release 1.1 change on release 1.0's routed top
.. ============================================================================

==================================================================
Run eco_change_01: START with CLEAR laid into the routed top
==================================================================

1. Change
=========

Release 1.1 accepts START with CLEAR (HIST_CTRL 0x5) and reads ID
0x52530101 (specification section 7.7). The RTL change is the patch in
``eco/``, applied by ``make eco-sources`` to a copy of the frozen sources.
``make eco-finish`` synthesizes the copy with the frozen synthesis script,
builds the reference netlist, lays the change into release 1.0's
``6_final.odb`` (stage ``eco_change.tcl``) and runs the flow's finish and GDS
merge on the result. The stage takes 20 s on 8 threads, and the layout came
out byte for byte the same in two runs from the same inputs.

The reference netlist is release 1.0's routed netlist in which every
register, clock gate and macro input reads a copy of the new synthesis's
logic. The netlist update proved 629 nets of the copy equal to released
ones, so the released cells behind them stay, and found 9 of 19,139
register, block and output inputs whose function changes. It brought in 21
gates of the new netlist and the new register, and took out 14 cells. The
lines of its log are kept in ``tools/excerpts/eco_change_01.txt``.

2. Cells
========

The change added, removed and resized the cells in the following table.
The counts are those of the sign-off command's frozen check (run
eco_whole_02). Fill is not counted there: 32 fill and decap cells were
taken out where new cells stand, and 48 smaller ones close the gaps.

=========== ===== ==================================================================
Change      Cells Cells and reason
=========== ===== ==================================================================
added       31    u_hist_ctrl.start_after_clear (the run that waits for the clear),
                  22 gates of the new next-state logic, 5 inverters for the stored
                  polarity of released registers, 1 tie cell, 2 hold buffers
removed     14    _16501_ (command check of HIST_CTRL, which now accepts 0x5),
                  _22049_ (ID bit 0), _22582_ (START load of HIST_COUNT, now also
                  taken by 0x5), _25045_, _25047_, _25048_, _25052_, _25054_ (next
                  state of RUNNING and DONE), hold25237 to hold25240 (hold buffers
                  on the old path of ID bit 0), load_slew20337 and load_slew21882
                  (slew buffers on the old RUNNING and DONE logic)
resized     1     _16502_, AOI22x1 from LVT to SLVT, by the setup repair
moved       0
=========== ===== ==================================================================

Each removed cell drove only next-state logic that the change rewrites, so
no register read it any more. Each is named with its reason under
``except`` in the [frozen] table of ``signoff/redshank_eco.toml``.

3. Timing
=========

The stage times the flow constraints at both corners before and after the
change. The new logic left four endpoints of the run's remaining count
34.8 ps short at the slow corner, and the new register's input 4.6 ps short
of hold at the fast corner. One round of repair resized three cells and
added two hold buffers.

=================== ============ ============ ============ ============
State               slow setup   fast setup   slow hold    fast hold
=================== ============ ============ ============ ============
release 1.0         +15.2 ps     +232.7 ps    +38.9 ps     +10.9 ps
after the change    -34.8 ps     +232.7 ps    +38.9 ps     -4.6 ps
after one repair    +13.1 ps     +232.7 ps    +38.9 ps     +10.9 ps
=================== ============ ============ ============ ============

The sign-off command's slack by mode and corner is the same as release
1.0's, because the worst paths lie elsewhere (run eco_whole_02).

=========== ======= ================ ================ ================ ================
Mode        Corner  1.0 setup        1.1 setup        1.0 hold         1.1 hold
=========== ======= ================ ================ ================ ================
func_106    SS      +19.8 ps         +19.8 ps         +39.5 ps         +39.5 ps
func_106    FF      +252.1 ps        +252.1 ps        +11.3 ps         +11.3 ps
func_53     SS      +19.8 ps         +19.8 ps         +39.5 ps         +39.5 ps
func_53     FF      +252.1 ps        +252.1 ps        +11.3 ps         +11.3 ps
shift       SS      +4,156.0 ps      +4,155.2 ps      +39.5 ps         +39.5 ps
shift       FF      +4,415.2 ps      +4,414.8 ps      +11.3 ps         +11.3 ps
=========== ======= ================ ================ ================ ================

Release 1.0's figures are those of run signoff_clean_02. Power (246.6 mW,
lanes counted) and drop (1.43% on VDD, 1.65% on VSS) are also unchanged.

4. Failures on the way
======================

The first stage run repaired hold with the flow's padding, which also
raises ends that already meet the margin. For one missed end it added 206
hold buffers on the shift paths, whose routing left 148 markers and shorts,
and extraction stopped on 14 faults of the layout. The repair now touches
only the ends that miss, and repairs setup in small timed steps (the
options in ``tools/eco_netlist.tcl``).

The second run routed the changed nets without the SRAM pin-edge blockages
of the route stage. Two read data nets of slot 3, bank 2, which the
incremental global route had taken up, came back with 8 spacing markers on
M4 against the macro. The stage now blocks the pin edges on M5 as the route
stage does, and fails when any routing violation is left.

Each check of the stage was seen to fail on a bad input (``make
eco-change-cases``): with no repair round the stage stops with ``5
violations left``, and with the SRAM pin edges left open it stops with ``8
routing violations left``.

5. Not checked here
===================

The new register is not on a scan chain. The scan shift check of the
changed top passes with the released chains, and the register's stuck-at
faults are not covered by scan.
