# ==============================================================================
# scan_stitch.tcl : stitch the scan chains by placed location
# ==============================================================================

# Runs after the first global placement. Chain k starts at port scan_in[k] and
# ends at port scan_out[k]. In a lane the chains run west to east through
# eight bands from the south. At the top, chain k first passes the lanes from
# west to east, with a lockup latch behind each lane, and then returns west
# through the top's own flops to scan_out[k] on the west edge.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# First global placement
# ------------------------------------------------------------------------------

# All pins are fixed by the floorplan, so the flow skips this placement. The
# chains need locations, so place here without timing.
global_placement -skip_io -density [place_density_with_lb_addon]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc chain_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [chain_net "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [chain_net "scan_port_$name"]
        $bterm connect $net
    }
    return $net
}

# Tie cells and buffers that drive nothing any longer.
proc remove_dangling_cells {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set used 1
                }
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in columns of a few um, up one column and down the next, with
# the columns from west to east or from east to west.
proc serpentine {insts direction} {
    set column_width [expr {4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set column [expr {$x / $column_width}]
        if {$direction eq "west"} {
            set column [expr {-$column}]
        }
        set along [expr {($column % 2 == 0) ? $y : -$y}]
        lappend keyed [list $column $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Splits flops into bands of equal count from south to north.
proc bands {insts count} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [lindex [centre $inst] 1] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set result {}
    set total [llength $sorted]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        lappend result [lrange $sorted $first $last]
    }
    return $result
}

# Clock ports that reach a flop's clock pin, back through gates and clock
# gates (their clock pin only), never through another register.
proc clock_ports {inst} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {[dict exists $::clock_port_cache $clock_net]} {
        return [dict get $::clock_port_cache $clock_net]
    }
    set ports {}
    set seen {}
    set nets [list $clock_net]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set master [[$driver getMaster] getName]
                if {[string match ICG* $master]} {
                    lappend next [[$driver findITerm CLK] getNet]
                } elseif {![regexp {^(S?DFF|SDF|DLL|DHL|ASYNC)} $master]} {
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal]} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    dict set ::clock_port_cache $clock_net [lsort -unique $ports]
    return [lsort -unique $ports]
}
set ::clock_port_cache {}

# Moves the first and last flops of a chain that a clock of SCAN_END_CLOCKS
# reaches to the chain's ends, so that scan_in and scan_out are timed
# against the same clocks whatever the placement.
proc keep_ends {ordered} {
    set ends {}
    set index 0
    foreach flop $ordered {
        foreach port [clock_ports $flop] {
            if {$port in $::env(SCAN_END_CLOCKS)} {
                lappend ends $index
                break
            }
        }
        incr index
    }
    if {[llength $ends] == 0} {
        error "scan_stitch: no flop of a chain is clocked by $::env(SCAN_END_CLOCKS)"
    }
    set first [lindex $ends 0]
    set last [lindex $ends end]
    set head [lindex $ordered $first]
    set tail [lindex $ordered $last]
    if {$first != 0 || $last != [llength $ordered] - 1} {
        puts "scan_stitch: chain ends moved from positions $first and $last of [llength $ordered]"
    }
    if {$first == $last} {
        return [concat [list $head] [lreplace $ordered $first $first]]
    }
    set middle [lreplace [lreplace $ordered $last $last] $first $first]
    return [concat [list $head] $middle [list $tail]]
}

# ------------------------------------------------------------------------------
# Chain members
# ------------------------------------------------------------------------------

set scan_flops {}
set lanes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
        lappend scan_flops $inst
    } elseif {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
        lappend lanes $inst
    }
}
set chain_count [llength [get_ports scan_in*]]
set direction [expr {[llength $lanes] > 0 ? "west" : "east"}]

# Lanes from west to east.
set keyed {}
foreach lane $lanes {
    lappend keyed [list [lindex [$lane getLocation] 0] $lane]
}
set lanes {}
foreach item [lsort -integer -index 0 $keyed] {
    lappend lanes [lindex $item 1]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set latches 0
set lengths {}
set chain_index 0
foreach members [bands $scan_flops $chain_count] {
    set previous [port_net "scan_in\[$chain_index\]"]

    foreach lane $lanes {
        attach [$lane findITerm "scan_in\[$chain_index\]"] $previous
        set lane_out [$lane findITerm "scan_out\[$chain_index\]"]
        set segment_end [$lane_out getNet]
        if {$segment_end eq "NULL"} {
            set segment_end [chain_net "scan_[$lane getName]_out_$chain_index"]
            $lane_out connect $segment_end
        }

        # The lane's last flop launches on the rising edge of the scan clock.
        # The latch holds its bit through the high phase, so the next lane's
        # first flop, whose clock may come earlier, still takes the old bit.
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_[$lane getName]_$chain_index"]
        attach [$latch findITerm D] $segment_end
        attach [$latch findITerm CLK] [[$lane findITerm scan_clk] getNet]
        set lane_box [$lane getBBox]
        $latch setLocation [$lane_box xMax] [expr {[$lane_box yMax] + $dbu}]
        $latch setPlacementStatus PLACED
        set previous [output_net $latch Q]
        incr latches
    }

    set ordered [serpentine $members $direction]
    if {[llength $lanes] == 0 && [info exists ::env(SCAN_END_CLOCKS)]} {
        set ordered [keep_ends $ordered]
    }
    foreach flop $ordered {
        attach [$flop findITerm SI] $previous
        set previous [output_net $flop QN]
    }

    # The RTL ties scan_out low. The tie cell is left without a load and goes
    # with the other constant cells below.
    set out_bterm [$block findBTerm "scan_out\[$chain_index\]"]
    if {[$out_bterm getNet] ne "NULL"} {
        $out_bterm disconnect
    }
    $out_bterm connect $previous

    lappend lengths [llength $members]
    incr chain_index
}

set removed [remove_dangling_cells]

# The lockup latches join the supply nets by the grid's rules.
global_connect
puts "Scan chains: $chain_index chains of [join $lengths {, }] flops, $latches lockup latches, $removed constant cells removed"
