# ==============================================================================
# tapcell.tcl : well taps, and taps at the ends of strip rows
# ==============================================================================

set tap_master_name $::env(TAP_CELL_NAME)

# ------------------------------------------------------------------------------
# Kit step
# ------------------------------------------------------------------------------

tapcell \
    -distance 25 \
    -tapcell_master $tap_master_name \
    -endcap_master $tap_master_name \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ------------------------------------------------------------------------------
# Short rows
# ------------------------------------------------------------------------------

# Rows under 14 um, as in the logic strips between SRAM macros, get no taps
# from the kit step. Every such row gets a tap at its west end, which covers
# the whole row within the 25 um tap distance.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $tap_master_name]
set short_limit [expr {14 * $dbu}]

set taps_by_row {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $short_limit} {
        continue
    }
    set covered 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set covered 1
            }
        }
    }
    if {$covered} {
        continue
    }
    set tap [odb::dbInst_create $block $tap_master "TAP_STRIP_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
}
puts "Strip taps: $added added in rows under 14 um"
