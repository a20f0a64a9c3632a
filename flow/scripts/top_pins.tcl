# ==============================================================================
# top_pins.tcl : top pins from the data flow
# ==============================================================================

source $::env(FLOW_SCRIPTS)/floorplan_plan.tcl
source $::env(FLOW_SCRIPTS)/pin_rows.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

set lane_master [$db findMaster redshank_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set lane_bottom [expr {$core_bottom + [plan port_strip]}]

# Centre of a lane pin, relative to the lane's origin.
proc lane_pin_centre {master pin} {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
        error "top_pins: the lane view has no pin $pin"
    }
    set box [$mterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ------------------------------------------------------------------------------
# South edge: each lane's PHY pins straight under the lane's own pins
# ------------------------------------------------------------------------------

for {set lane 0} {$lane < [plan lane_count]} {incr lane} {
    set lane_left [expr {$core_left + $lane * ($lane_width + [plan lane_gap])}]
    set pairs [list rxclk_f rxclk_f_$lane rxclk_h rxclk_h_$lane rx_rst_n rx_rst_n_$lane \
                    err_trigger "err_trigger\[$lane\]"]
    for {set bit 0} {$bit < 96} {incr bit} {
        lappend pairs "phy_symbols\[$bit\]" "phy_symbols\[[expr {96 * $lane + $bit}]\]"
    }
    for {set bit 0} {$bit < 48} {incr bit} {
        lappend pairs "phy_samples\[$bit\]" "phy_samples\[[expr {48 * $lane + $bit}]\]"
    }
    foreach {lane_pin top_pin} $pairs {
        set x [expr {$lane_left + [lindex [lane_pin_centre $lane_master $lane_pin] 0]}]
        place_pin -pin_name $top_pin -layer M5 -location [list $x 0] -force_to_die_boundary
    }
}

# ------------------------------------------------------------------------------
# North edge: AXI4-Lite and core clocks at the centre
# ------------------------------------------------------------------------------

# Write channels west of the clocks, read channels east, so the clock pins
# stand at the middle of the edge.
set write_side [concat [port_bits s_axi_aw*] [port_bits s_axi_w*] [port_bits s_axi_b*]]
set clock_side {core_rst_n core_clk axi_clk axi_rst_n}
set read_side [concat [port_bits s_axi_ar*] [port_bits s_axi_r*]]

set middle [expr {$die_width / 2}]
set pitch 0.25
set write_begin [expr {$middle - 1.0 - $pitch * [llength $write_side]}]
set read_end [expr {$middle + 1.0 + $pitch * [llength $read_side]}]
place_pin_row $write_side north $write_begin [expr {$middle - 1.0}]
place_pin_row $clock_side north [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_pin_row $read_side north [expr {$middle + 1.0}] $read_end

# ------------------------------------------------------------------------------
# West edge: scan
# ------------------------------------------------------------------------------

# Inputs level with lane 0's own scan pins, outputs beside the select band,
# where the chains end after returning through the top's flops.
foreach pin [concat scan_clk scan_en test_mode [port_bits scan_in*]] {
    set y [expr {$lane_bottom + [lindex [lane_pin_centre $lane_master $pin] 1]}]
    place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
}
set band_bottom [expr {$lane_bottom + $lane_height + 1.0}]
place_pin_row [port_bits scan_out*] west $band_bottom [expr {$band_bottom + [plan select_band] - 2.0}]
