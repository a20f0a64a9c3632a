# ==============================================================================
# route_finish.tcl : mend markers, repair on extracted wires, drop blockages
# ==============================================================================

puts "route_finish: [finish_route] violations left after routing"

# Rerouted guides and detailed wires moved the clock trees, and the top's
# shift paths lost their hold on the way (-72.6 ps at FF in run
# top_route_04). Timing is repaired again on extracted wires; hold buffers
# stay SLVT as after the tree.
set_dont_use $::env(HOLD_DONT_USE)
repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
unset_dont_use $::env(HOLD_DONT_USE)

if {[info exists ::macro_pin_blockages]} {
    foreach blockage $::macro_pin_blockages {
        odb::dbObstruction_destroy $blockage
    }
}
puts "route_finish: [finish_route] violations left after repair"
