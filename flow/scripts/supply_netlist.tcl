# ==============================================================================
# supply_netlist.tcl : routed netlist with supply connections
# ==============================================================================

# Every cell stays, taps, fill and decap included, for a comparison against
# the layout.
read_db $::env(SUPPLY_DB)
write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST)
