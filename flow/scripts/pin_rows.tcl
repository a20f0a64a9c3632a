# ==============================================================================
# pin_rows.tcl : place rows of pins along one edge
# ==============================================================================

proc port_bits {pattern} {
    set names {}
    foreach port [get_ports -quiet $pattern] {
        lappend names [get_name $port]
    }
    return [lsort -dictionary $names]
}

# Places names evenly from begin to end (um) along one die edge.
proc place_pin_row {names edge begin end} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set die_top [expr {double([$die yMax]) / $dbu}]
    set die_right [expr {double([$die xMax]) / $dbu}]

    set count [llength $names]
    if {$count == 0} {
        return
    }
    set pitch [expr {($end - $begin) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$begin + ($index + 0.5) * $pitch}]
        switch $edge {
            south { place_pin -pin_name $name -layer M5 -location [list $along 0] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer M5 -location [list $along $die_top] -force_to_die_boundary }
            west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $die_right $along] -force_to_die_boundary }
        }
        incr index
    }
}
