# ==============================================================================
# route_setup.tcl : guides and pin blockages for detailed routing
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Guides with room in the select band
# ------------------------------------------------------------------------------

# The band between the lane row and the SRAM row is full of cell pins and
# carries the lane buses and each slot's far read data. With the die-wide
# share alone, detailed routing left 183 markers there (run top_route_02).
# The guides are routed again with a larger share held back in the band,
# which moves the through traffic onto the macro row. Repair has already
# run on the routes of the global route stage.
if {$::env(ROUTE_BAND_ADJUSTMENTS) ne ""} {
    set band_bottom 0
    set band_top [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $::env(ROUTE_BAND_BELOW)} {
            set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
        } elseif {$master eq $::env(ROUTE_BAND_ABOVE)} {
            set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
        }
    }
    set die [$block getDieArea]
    set region [list [expr {double([$die xMin]) / $dbu}] [expr {double($band_bottom) / $dbu}] \
                     [expr {double([$die xMax]) / $dbu}] [expr {double($band_top) / $dbu}]]
    source $::env(FLOW_SCRIPTS)/grt_setup.tcl
    foreach {layer share} $::env(ROUTE_BAND_ADJUSTMENTS) {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $share
    }

    # Over the SRAMs the straps and via arrays of their own grid take more of
    # M5 and M6 than global routing counts, and the markers left after
    # detailed routing gathered there (runs top_route_09 and top_route_12).
    if {[info exists ::env(ROUTE_MACRO_ADJUSTMENTS)] && $::env(ROUTE_MACRO_ADJUSTMENTS) ne ""} {
        set macro_bottom [[$block getDieArea] yMax]
        set macro_top 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $::env(ROUTE_BAND_ABOVE)} {
                set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
                set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
            }
        }
        set macro_row [list [expr {double([$die xMin]) / $dbu}] [expr {double($macro_bottom) / $dbu}] \
                            [expr {double([$die xMax]) / $dbu}] [expr {double($macro_top) / $dbu}]]
        foreach {layer share} $::env(ROUTE_MACRO_ADJUSTMENTS) {
            set_global_routing_region_adjustment $macro_row -layer $layer -adjustment $share
        }
    }

    # Without slacks the router sent a late net of the lane select round the
    # band (-110.1 ps on core_clk, run top_route_07), so it routes with the
    # timing of the routes that repair closed on.
    estimate_parasitics -global_routing
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_route_guides.rpt
}

# ------------------------------------------------------------------------------
# SRAM pin edges
# ------------------------------------------------------------------------------

# The SRAM's pins are 24 nm squares on M4 at its edge, 24 nm from the ends of
# its M4 supply bars and 100 nm from its M4 obstruction. A via dropped on
# such a pin brings M4 metal that breaks spacing to both (12,797 markers in
# run top_route_02). M5 is blocked over each pin edge for the router, so the
# pins are reached on M4 from outside the macro. The blockages go again once
# the nets are routed.
set ::macro_pin_blockages {}
if {$::env(MACRO_PIN_MASTERS) ne ""} {
    set layer [[[ord::get_db] getTech] findLayer $::env(MACRO_PIN_LAYER)]
    set depth [expr {round($::env(MACRO_PIN_DEPTH) * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(MACRO_PIN_MASTERS)} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set left [expr {[$box xMax] - $depth}]
            set right [$box xMax]
        } else {
            set left [$box xMin]
            set right [expr {[$box xMin] + $depth}]
        }
        lappend ::macro_pin_blockages [odb::dbObstruction_create $block $layer $left [$box yMin] $right [$box yMax]]
    }
}
puts "route_setup: [llength $::macro_pin_blockages] SRAM pin edges blocked"
