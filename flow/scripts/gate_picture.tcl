# ==============================================================================
# gate_picture.tcl : lane clock gates and their registers highlighted
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Gates whose name matches (group 0) and the registers on their clock
# outputs (group 1)
set gates 0
set registers 0
set distances {}
foreach inst [$block getInsts] {
    if {![string match $::env(PICTURE_GATES) [$inst getName]]} {
        continue
    }
    gui::highlight_inst [$inst getName] 0
    incr gates
    set sinks {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set cell [$sink getInst]
            if {[[$sink getMTerm] getName] eq "CLK"} {
                gui::highlight_inst [$cell getName] 1
                lappend sinks [$cell getLocation]
                incr registers
            } elseif {[string match BUF* [[$cell getMaster] getName]]} {
                # the tree's buffers below the gate
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
    }

    # Distance from the gate to the middle of its registers
    if {[llength $sinks] > 0} {
        set x [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 0}]] / double([llength $sinks])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 1}]] / double([llength $sinks])}]
        lassign [$inst getLocation] gate_x gate_y
        lappend distances [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / [$block getDbUnitsPerMicron]}]
    }
}
if {$gates == 0} {
    error "gate_picture: no cell matches $::env(PICTURE_GATES)"
}

# Supply grid, blockages, fill and wires left out
set options {}
foreach option {"Instances/Physical/Fill cell" Nets/Power Nets/Ground Nets/Signal Nets/Clock Blockages/Routing Blockages/Placement Misc/Instances/Pins} {
    lappend options -display_option [list $option false]
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
puts [format "gate_picture: %d gates, %d registers, gate to the middle of its registers %.2f um on average, %.2f um at most" \
    $gates $registers [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
exit
