# ==============================================================================
# route_finish.tcl : mend what detailed routing left, drop the pin blockages
# ==============================================================================

if {[info exists ::macro_pin_blockages]} {
    foreach blockage $::macro_pin_blockages {
        odb::dbObstruction_destroy $blockage
    }
}
puts "route_finish: [finish_route] violations left"
