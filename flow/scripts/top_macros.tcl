# ==============================================================================
# top_macros.tcl : lane row and SRAM pairs
# ==============================================================================

source $::env(FLOW_SCRIPTS)/floorplan_plan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

proc fix_macro {name location orientation} {
    place_macro -macro_name $name -location $location -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

# ------------------------------------------------------------------------------
# Lane row
# ------------------------------------------------------------------------------

# Lane k is the k-th from the west, above the port strip.
set lane_master [$db findMaster redshank_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set lane_bottom [expr {$core_bottom + [plan port_strip]}]
set lanes 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $lane_master} {
        continue
    }
    if {![regexp {^u_lane_(\d+)$} [$inst getName] -> index]} {
        error "top_macros: unexpected lane instance [$inst getName]"
    }
    set x [expr {$core_left + $index * ($lane_width + [plan lane_gap])}]
    fix_macro [$inst getName] [list $x $lane_bottom] R0
    incr lanes
}

# ------------------------------------------------------------------------------
# SRAM pairs
# ------------------------------------------------------------------------------

# Slot i owns pairs 2i and 2i+1. In each pair the even bank is mirrored (MY),
# with its pins on the east edge, and the odd bank stands in R0 with its pins
# on the west edge, so both pin edges face the logic strip between them.
set sram_master [$db findMaster fakeregfile_128x64]
set macro_width [plan macro_width]
set pair_width [expr {2 * $macro_width + [plan strip_width]}]
set row_left [snap_down [expr {$core_left + ($core_width - [macro_row_width]) / 2}] [plan site_width]]
set row_bottom [expr {$lane_bottom + $lane_height + [plan select_band]}]

set srams 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} {
        continue
    }
    set plain_name [string map {\\ {}} [$inst getName]]
    if {![regexp {g_slot\[(\d+)\]\.u_slot\.g_bank\[(\d+)\]} $plain_name -> slot bank]} {
        error "top_macros: unexpected SRAM instance [$inst getName]"
    }
    set pair [expr {2 * $slot + $bank / 2}]
    set pair_left [expr {$row_left + $pair * ($pair_width + [plan pair_gap])}]
    if {$bank % 2 == 0} {
        fix_macro [$inst getName] [list $pair_left $row_bottom] MY
    } else {
        fix_macro [$inst getName] [list [expr {$pair_left + $macro_width + [plan strip_width]}] $row_bottom] R0
    }
    incr srams
}
puts "Macro placement: $lanes lanes, $srams SRAMs in [expr {$srams / 2}] pairs"
