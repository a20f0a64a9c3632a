# ==============================================================================
# spare_picture.tcl : whole layout with the spare groups highlighted
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Spares by name
set count 0
foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_PATTERN) [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
        incr count
    }
}
if {$count == 0} {
    error "spare_picture: no cell matches $::env(PICTURE_PATTERN)"
}

# Wires, supply grid, blockages and fill left out
set options {}
foreach option {"Instances/Physical/Fill cell" Nets/Power Nets/Ground Blockages/Routing Blockages/Placement Misc/Instances/Pins} {
    lappend options -display_option [list $option false]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
# The whole die, or the area given in um
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area $::env(PICTURE_AREA)
}
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
puts "spare_picture: $count spare cells"
exit
