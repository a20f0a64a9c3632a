# ==============================================================================
# metal_map.tcl : release 1.3's change of the top, on release 1.2's netlist
# ==============================================================================

# Nets are named as in release 1.2's final netlist, which make rebuilds the
# same. The equivalence proof against release 1.3's synthesis checks the map.

# ID 0x52530102: bits 1:0 of the answer register turn from 01 to 10 when it
# takes an ID read. _12497_ selects ID into the answer's data and net7720
# enables the register, so their AND marks the ID load. Bit 1 was 0 there,
# and an XOR, one gate on its path, sets it. That path has the least slack
# of the two, and six hold buffers (hold25089 to hold25093, hold25411) pad
# it: the XOR takes the data after the third of them, so that it and its
# wires stand in for the last three, which are left driving nothing. Bit 0
# was 1 there and is cleared.
metal_piece id {
    {id_load_n  nand2  {A _12497_ B net7720}}
    {id_load    inv_x1 {A =id_load_n}}
    {id_bit1    xor2   {A @hold25092/A B =id_load}}
    {id_bit0_n  inv_x3 {A @u_top_regs.access_rdata[0]$_DFFE_PP_/D}}
    {id_bit0    nor2   {A =id_bit0_n B =id_load}}
} {
    {u_top_regs.access_rdata[0]$_DFFE_PP_ D =id_bit0}
    {u_top_regs.access_rdata[1]$_DFFE_PP_ D =id_bit1}
}
