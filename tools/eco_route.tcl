# ==============================================================================
# eco_route.tcl : ECO repair options and routing of changed nets
# ==============================================================================

# Repair on a routed database sizes and buffers only: moved cells and a
# placement done again would send many more nets back to the router.
set ::eco_repair_options {-skip_cell_moves -skip_placing_again}

# detailed_route can stop with DRT-1231 (a pin without an access point) on a
# net that the ECO did not touch. The wires of the nets that the message
# names go, and the route runs again; where it names none, every signal wire
# goes and the guides stay.
proc eco_route {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route {*}$args} message]} {
            break
        }
        if {![string match *DRT-1231* $message] || $attempt > 3} {
            error $message
        }
        set nets {}
        foreach word [regsub -all {[^A-Za-z0-9_./\[\]\\$]+} $message " "] {
            set net [$block findNet $word]
            if {$net eq "NULL"} {
                set iterm [$block findITerm $word]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
        if {[llength $nets] == 0} {
            foreach net [$block getNets] {
                if {[$net getSigType] ni {POWER GROUND}} {
                    lappend nets $net
                }
            }
        }
        set nets [lsort -unique $nets]
        puts "eco_route: DRT-1231 in attempt $attempt, wires of [llength $nets] nets go"
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "eco_route: [finish_route] violations left after mending"
}
