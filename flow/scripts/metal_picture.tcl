# ==============================================================================
# metal_picture.tcl : area of a metal-only change, used spares highlighted
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
    foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "metal_picture: no cell $name"
}

# Spares in use (group 0), the cells whose pins moved (group 1) and the new
# nets (group 2), read from the change's table.
set boxes {}
set handle [open $::env(PICTURE_MAP)]
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        spare -
        cut {
            set inst [find_inst [lindex $words 1]]
            gui::highlight_inst [$inst getName] [expr {[lindex $words 0] eq "spare" ? 0 : 1}]
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        net {
            gui::highlight_net [lindex $words 1] 2
        }
    }
}
close $handle
if {[llength $boxes] == 0} {
    error "metal_picture: no spare or cut in $::env(PICTURE_MAP)"
}

# The box of the change and a margin round it
set margin [expr {$::env(PICTURE_MARGIN) * $dbu}]
set left [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]
set bottom [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]
set right [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]
set top [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]
set die [$block getDieArea]
set area [list [expr {max($left, [$die xMin]) / double($dbu)}] [expr {max($bottom, [$die yMin]) / double($dbu)}] \
              [expr {min($right, [$die xMax]) / double($dbu)}] [expr {min($top, [$die yMax]) / double($dbu)}]]

# Supply grid, blockages and fill left out, and every net's wires but the
# highlighted ones
set options {}
foreach option {"Instances/Physical/Fill cell" Nets/Power Nets/Ground Nets/Signal Nets/Clock Blockages/Routing Blockages/Placement Misc/Instances/Pins} {
    lappend options -display_option [list $option false]
}
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
puts "metal_picture: [llength $boxes] cells, area $area um"
exit
