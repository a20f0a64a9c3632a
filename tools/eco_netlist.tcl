# ==============================================================================
# eco_netlist.tcl : netlist update of a routed database
# ==============================================================================

# update_netlist keeps every cell whose signal the reference netlist still
# needs, proved by its own solver, brings in the gates that differ and puts
# them near their loads, unlegalized. It also removes the detailed wires of
# the nets that it changes (GRT-1347).
proc take_netlist {reference} {
    set changed [update_netlist $reference]
    puts "take_netlist: $changed nets with other pins"
}

# The repair of the change touches only the ends that miss: setup in small
# timed steps, and hold without padding the ends that already meet the
# margin. With the default padding, hold repair added 206 buffers on the
# shift paths for one missed end.
set ::eco_setup_options {-skip_cell_moves -skip_placing_again -few_cells}
set ::eco_hold_options  {-skip_cell_moves -skip_placing_again -hold_missed_only}

# Violations that the router's mending leaves on the database.
proc routing_violations {} {
    return [finish_route]
}
