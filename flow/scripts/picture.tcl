# ==============================================================================
# picture.tcl : layout picture of cells, macros and blocks
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Wires, supply grid, blockages and fill left out
set options {}
foreach option {"Instances/Physical/Fill cell" Nets/Power Nets/Ground Nets/Signal Nets/Clock
                Blockages/Routing Blockages/Placement Misc/Instances/Pins Misc/Instances/Blockages} {
    lappend options -display_option [list $option false]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
    lappend options -display_option [list Layers/$layer false]
}

set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
