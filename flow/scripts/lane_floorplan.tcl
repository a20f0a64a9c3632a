# ==============================================================================
# lane_floorplan.tcl : lane outline from the synthesized cell area
# ==============================================================================

source $::env(FLOW_SCRIPTS)/floorplan_plan.tcl
source $::env(FLOW_SCRIPTS)/scan_cells.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The width follows from the top's macro row. The height holds the cell area,
# scan flops included, at CORE_UTILIZATION.
set block [ord::get_db_block]
set cell_area [scan_cell_area $block]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin [plan core_margin]

set die_width [lane_die_width]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [snap_up [expr {$cell_area / $utilization / $core_width}] [plan row_height]]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Lane outline: cell area %.1f um2 with scan flops, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)
