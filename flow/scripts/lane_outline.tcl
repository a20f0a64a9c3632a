# ==============================================================================
# lane_outline.tcl : lane outline held at a released height
# ==============================================================================

source $::env(FLOW_SCRIPTS)/lane_floorplan.tcl

# ------------------------------------------------------------------------------
# Released height
# ------------------------------------------------------------------------------

# A later release is a drop-in for the lane it replaces, so its die keeps the
# released height whatever its cell area, and the rows fill the core.
set die_height $::env(LANE_DIE_HEIGHT)
set core_height [expr {$die_height - 2 * $margin}]
if {abs([snap_up $core_height [plan row_height]] - $core_height) > 1e-6} {
    error "lane outline: core height $core_height um is not a whole number of rows"
}

puts [format "Lane outline held: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
