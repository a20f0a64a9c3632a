# ==============================================================================
# picture.tcl : layout picture of a placed DEF
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE_PNG)
