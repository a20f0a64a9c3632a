# ==============================================================================
# route_finish.tcl : mend markers, drop blockages
# ==============================================================================

# Repair on extracted wires runs in the ECO stage (flow/scripts/eco.tcl).
puts "route_finish: [finish_route] violations left after routing"

if {[info exists ::macro_pin_blockages]} {
    foreach blockage $::macro_pin_blockages {
        odb::dbObstruction_destroy $blockage
    }
}
