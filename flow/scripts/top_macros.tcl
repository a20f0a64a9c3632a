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

# Centre of the first signal pin with a shape on a layer, in the master's
# own coordinates turned to the orientation.
proc pin_centre {master layer orientation} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$orientation eq "MY"} {
                    set x [expr {[$master getWidth] - $x}]
                }
                return [list $x $y]
            }
        }
    }
    return {}
}

# Shift, under half a pitch, that puts a coordinate on a layer's tracks, and
# the pitch, for the case that the shift would leave the core.
proc track_shift {coordinate layer axis} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set shift [expr {($origin - $coordinate) % $pitch}]
    return [list [expr {$shift > $pitch / 2 ? $shift - $pitch : $shift}] $pitch]
}

# Moves a start coordinate by the shift, or by the shift and a pitch where
# the shift alone would leave the span from low to high.
proc shifted {start size shift pitch low high} {
    set moved [expr {$start + $shift}]
    if {$moved < $low} {
        incr moved $pitch
    } elseif {$moved + $size > $high} {
        incr moved [expr {-$pitch}]
    }
    return $moved
}

# Pins of the SRAM and the lane sit at their edges, one track wide. A pin
# off the tracks can only be reached from inside the macro, where the wire
# breaks spacing to its obstruction and supply bars, so each macro moves by
# under half a pitch until its M4 pins lie on the M4 tracks and their
# centres, or its M5 pins, on the M5 tracks.
# A positive side moves up only and a negative one down only, so that the
# select band between the rows never grows past its plan.
proc fix_macro {name location orientation {side 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[$block findInst $name] getMaster]
    set x [expr {round([lindex $location 0] * $dbu)}]
    set y [expr {round([lindex $location 1] * $dbu)}]
    set vertical [pin_centre $master M5 $orientation]
    if {$vertical eq ""} {
        set vertical [pin_centre $master M4 $orientation]
    }
    set horizontal [pin_centre $master M4 $orientation]
    set core [$block getCoreArea]
    if {$vertical ne ""} {
        lassign [track_shift [expr {$x + [lindex $vertical 0]}] M5 x] shift pitch
        set x [shifted $x [$master getWidth] $shift $pitch [$core xMin] [$core xMax]]
    }
    if {$horizontal ne ""} {
        lassign [track_shift [expr {$y + [lindex $horizontal 1]}] M4 y] shift pitch
        if {$side > 0 && $shift < 0} {
            incr shift $pitch
        } elseif {$side < 0 && $shift > 0} {
            incr shift [expr {-$pitch}]
        }
        set y [shifted $y [$master getHeight] $shift $pitch [$core yMin] [$core yMax]]
    }
    place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orientation
    [$block findInst $name] setPlacementStatus LOCKED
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
    fix_macro [$inst getName] [list $x $lane_bottom] R0 1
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
        fix_macro [$inst getName] [list $pair_left $row_bottom] MY -1
    } else {
        fix_macro [$inst getName] [list [expr {$pair_left + $macro_width + [plan strip_width]}] $row_bottom] R0 -1
    }
    incr srams
}
puts "Macro placement: $lanes lanes, $srams SRAMs in [expr {$srams / 2}] pairs"
