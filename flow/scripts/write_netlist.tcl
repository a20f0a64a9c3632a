# ==============================================================================
# write_netlist.tcl : Verilog of a stage, with and without scan outputs
# ==============================================================================

read_db $::env(STAGE_ODB)

# Tap cells have no logic and no function in the libraries.
set remove_cells $::env(NETLIST_REMOVE_CELLS)
write_verilog -remove_cells $remove_cells $::env(NETLIST_FILE)

# ------------------------------------------------------------------------------
# Copy without scan outputs
# ------------------------------------------------------------------------------

# The RTL ties the scan outputs to 0 and the chains are stitched only in the
# layout, so the copy that is compared with the RTL leaves these ports out.
# Their nets stay as wires. The database is not saved, so the stage is unchanged.
set block [ord::get_db_block]
foreach pattern $::env(NETLIST_REMOVE_PORTS) {
    set removed 0
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
    if {$removed == 0} {
        error "write_netlist.tcl: no port matches $pattern"
    }
    puts "removed $removed ports matching $pattern"
}
write_verilog -remove_cells $remove_cells $::env(NETLIST_COPY)
