# ==============================================================================
# eco_picture.tcl : picture of the cells that the change added
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Added cells from the change's record, fill left out
set names {}
set stream [open $::env(PICTURE_CHANGES)]
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "added" && ![string match ECO_FILL* [lindex $line 1]]} {
        lappend names [lindex $line 1]
    }
}
close $stream

# Highlight and the area around them
set xs {}
set ys {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_picture: $name is not in the layout"
    }
    gui::highlight_inst $name 0
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set dbu [$block getDbUnitsPerMicron]
set margin 5.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - $margin}] \
               [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + $margin}] \
               [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $margin}]]

# Wires, supply grid, blockages and fill left out
set options {}
foreach option {"Instances/Physical/Fill cell" Nets/Power Nets/Ground Blockages/Routing Blockages/Placement Misc/Instances/Pins} {
    lappend options -display_option [list $option false]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -resolution 0.04 {*}$options $::env(PICTURE_PNG)
puts "eco_picture: [llength $names] added cells in $area"
exit
