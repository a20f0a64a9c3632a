# ==============================================================================
# metal_map.tcl : release 1.3's change of the lane, on release 1.2's netlist
# ==============================================================================

# Nets are named as in release 1.2's final netlist, which make rebuilds the
# same. The equivalence proof against release 1.3's synthesis checks the map.

# err_trigger at TRIG_LEVEL 0 takes the loss of lock in place of the error
# compare. The trigger flop's AND3 (_44327_) gates TRIG_EN, LOCKED and the
# reset; its third input, the compare _26692_, becomes
#   level == 0 ? relock : compare
# _26129_   all of trigger_level[5:1] zero (the threshold's decode)
# _16496_   not relock: not LOCKED, fewer than 8 errors, count not 3, restart
metal_piece trigger {
    {level0_n   nand2  {A _26129_ B @u_control.trigger_level[0]$_SDFFE_PP0P_/QN}}
    {lol        nor2   {A _16496_ B =level0_n}}
    {mode_n     aoi211 {A1 =level0_n A2 @_44327_/C B =lol}}
    {mode       inv_x1 {A =mode_n}}
} {
    {_44327_ C =mode}
}

# LANE_ID 0x4C4E0101: bit 0 of the read data register turns to 1 on a
# LANE_ID read. _08415_ selects LANE_ID into the read data, and the bit's old
# value is 0 there, so the XOR sets it and changes nothing else.
metal_piece lane_id {
    {id_bit0    xor2   {A @u_regs.csr_rdata[0]$_DFF_P_/D B _08415_}}
} {
    {u_regs.csr_rdata[0]$_DFF_P_ D =id_bit0}
}
