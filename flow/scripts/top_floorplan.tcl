# ==============================================================================
# top_floorplan.tcl : top die from the lane row and macro row
# ==============================================================================

source $::env(FLOW_SCRIPTS)/floorplan_plan.tcl
source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Lane and macro sizes, from their views
# ------------------------------------------------------------------------------

set lane_master [$db findMaster redshank_lane]
set sram_master [$db findMaster fakeregfile_128x64]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
if {abs($sram_width - [plan macro_width]) > 0.001 || abs($sram_height - [plan macro_height]) > 0.001} {
    error "top_floorplan: SRAM view is $sram_width x $sram_height um, the plan has [plan macro_width] x [plan macro_height]"
}

set sram_count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram_master} {
        incr sram_count
    }
}
set sram_area [expr {$sram_count * $sram_width * $sram_height}]
set cell_area [scan_cell_area $block]

# ------------------------------------------------------------------------------
# Width: the lane row or the macro row, whichever is wider
# ------------------------------------------------------------------------------

set margin [plan core_margin]
set lane_row [expr {[plan lane_count] * $lane_width + ([plan lane_count] - 1) * [plan lane_gap]}]
set core_width [snap_up [expr {max($lane_row, [macro_row_width])}] [plan site_width]]

# ------------------------------------------------------------------------------
# Height: port strip, lanes, select band, macro row
# ------------------------------------------------------------------------------

# The core is as tall as cells and SRAMs at CORE_UTILIZATION of the core less
# the lane outlines, to the nearest row, and never shorter than the regions
# below. The top's own logic has no strip of its own above the macros: it
# stands in the select band, the macro strips and the rows under the north
# edge.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set macro_row [expr {$sram_height + [plan macro_halo]}]
set fixed_height [expr {[plan port_strip] + $lane_height + [plan select_band] + $macro_row}]
set lane_area [expr {[plan lane_count] * $lane_width * $lane_height}]
set needed_height [expr {(($cell_area + $sram_area) / $utilization + $lane_area) / $core_width}]
set core_height [expr {max([snap_up $fixed_height [plan row_height]], [snap_near $needed_height [plan row_height]])}]

# A release that must keep an earlier release's outline names its core
# height, which must be whole rows and hold the regions.
if {[info exists ::env(TOP_CORE_HEIGHT)] && $::env(TOP_CORE_HEIGHT) ne ""} {
    set kept $::env(TOP_CORE_HEIGHT)
    set rows [expr {$kept / [plan row_height]}]
    if {abs($rows - round($rows)) > 1e-6 || $kept < [snap_up $fixed_height [plan row_height]]} {
        error "top_floorplan: TOP_CORE_HEIGHT $kept um is not whole rows of [plan row_height] um over $fixed_height um"
    }
    puts [format "Top outline: core height kept at %.3f um (%.3f um from the cell area)" $kept $core_height]
    set core_height $kept
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set free_area [expr {$core_width * $core_height - $lane_area}]

puts [format "Top outline: cells %.1f um2 with scan flops, %d SRAMs %.1f um2, lanes %.3f x %.3f um" \
    $cell_area $sram_count $sram_area $lane_width $lane_height]
puts [format "Top outline: core %.3f x %.3f um, %.2f um over the regions, utilization %.1f%% of the core less the lanes" \
    $core_width $core_height [expr {$core_height - $fixed_height}] [expr {100.0 * ($cell_area + $sram_area) / $free_area}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)
