# ==============================================================================
# change_procs.tcl : procedures of the change stages on a routed database
# ==============================================================================

# Shared by the stages from release 1.3 on. The stage scripts of releases 1.1
# and 1.2 keep their own copies, since their layouts are released.
# ::change_name names the stage in messages and file names.

# ------------------------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------------------------

proc extract_corners {} {
    set spef $::env(RESULTS_DIR)/5_4_$::change_name.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

# Worst setup and hold by corner into the table, and the ends that miss, as
# {check corner pin}.
proc check_violations {table label} {
    set violations {}
    set out [open $table a]
    puts $out $label
    puts $out [format "  %-6s %12s %12s %10s %10s" corner setup_ps hold_ps setup_ends hold_ends]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set row [list $corner]
        foreach side {max min} {
            set slack [worst_slack -$side -corner $corner]
            lappend row [expr {$slack > 1e29 ? "-" : [format %.1f $slack]}]
        }
        foreach {check side} {setup max hold min} {
            set ends {}
            foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max -1e-6 \
                              -group_path_count 100000 -endpoint_path_count 1] {
                lappend ends [get_full_name [get_property $path endpoint]]
            }
            foreach end [lsort -unique $ends] {
                lappend violations [list $check $corner $end]
            }
            lappend row [llength [lsort -unique $ends]]
        }
        puts $out [format "  %-6s %12s %12s %10s %10s" {*}$row]
    }
    foreach {check count} [list slew [sta::max_slew_violation_count] \
                               capacitance [sta::max_capacitance_violation_count] \
                               fanout [sta::max_fanout_violation_count]] {
        for {set i 0} {$i < $count} {incr i} {
            lappend violations [list $check - ?]
        }
        puts $out [format "  max %-12s %6d" $check $count]
    }
    close $out
    puts "$::change_name: $label: [llength $violations] violations"
    return $violations
}

# Slack of the paths through given pins, worst by corner, as {corner setup
# hold} rows for the record.
proc pin_slacks {pins} {
    set rows {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set row [list $corner]
        foreach side {max min} {
            set worst 1e30
            foreach pin $pins {
                set path [find_timing_paths -through [get_pins $pin] -path_delay $side -corner $corner]
                if {[llength $path] > 0} {
                    set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
                }
            }
            lappend row [expr {$worst > 1e29 ? "-" : [format %.1f $worst]}]
        }
        lappend rows $row
    }
    return $rows
}

# ------------------------------------------------------------------------------
# States of cells and nets
# ------------------------------------------------------------------------------

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Every cell, fill included, by name: {master x y orient}.
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Nets whose pins differ from a state before.
proc changed_nets {block nets_before} {
    set nets {}
    dict for {name pins} [net_pins $block] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            lappend nets $name
        }
    }
    return $nets
}

# Cells by state against a state before, as lines of the record.
proc cell_changes {before after} {
    set lines {}
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend lines "removed  $name [lindex $state 0]"
        } elseif {[lindex [dict get $after $name] 0] ne [lindex $state 0]} {
            lappend lines "resized  $name [lindex $state 0] [lindex [dict get $after $name] 0]"
        } elseif {[dict get $after $name] ne $state} {
            lappend lines "moved    $name [lindex $state 0]"
        }
    }
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend lines "added    $name [lindex $state 0]"
        }
    }
    return $lines
}

# Nets of the cells that are new since a state before, or stand elsewhere or
# on another footprint. A change of flavour alone keeps the wires.
proc moved_cell_nets {block cells_before} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            continue
        }
        set name [$inst getName]
        set state [list [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells_before $name]} {
            set before [dict get $cells_before $name]
            lset before 0 [regsub {_(R|L|SL)$} [lindex $before 0] {}]
            if {$before eq $state} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}

# Every cell but fill by name: {master x y orient}.
proc cell_states_without_fill {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} {
            dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $states
}

proc fill_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            incr count
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------

# The wires of the changed nets go and the router takes them again, with the
# SRAM pin edges blocked on their pin layer as in the route stage, so that it
# reaches those pins from outside the macro. Fails on any marker left.
proc route_changed {block nets} {
    puts "$::change_name: [llength $nets] nets to route again"
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::change_name.rpt

    set blockages {}
    if {[info exists ::env(MACRO_PIN_MASTERS)] && $::env(MACRO_PIN_MASTERS) ne ""} {
        set layer [[[ord::get_db] getTech] findLayer $::env(MACRO_PIN_LAYER)]
        set depth [expr {round($::env(MACRO_PIN_DEPTH) * [$block getDbUnitsPerMicron])}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $::env(MACRO_PIN_MASTERS)} {
                continue
            }
            set box [$inst getBBox]
            if {[$inst getOrient] eq "MY"} {
                set left [expr {[$box xMax] - $depth}]
                set right [$box xMax]
            } else {
                set left [$box xMin]
                set right [expr {[$box xMin] + $depth}]
            }
            lappend blockages [odb::dbObstruction_create $block $layer $left [$box yMin] $right [$box yMax]]
        }
    }
    eco_route -output_drc $::env(REPORTS_DIR)/5_4_$::change_name\_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
    set left [routing_violations]
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    if {$left > 0} {
        orfs_write_db $::env(RESULTS_DIR)/5_4_$::change_name\_failed.odb
        error "$::change_name: $left routing violations left"
    }
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# A free site is one that fill holds. The runs of fill in each row are kept
# in ::free_runs as {left right orient} in dbu by row bottom, and the row
# pitch in ::site_width, ::row_height and ::row_origin.
proc read_free_sites {block} {
    set row [lindex [$block getRows] 0]
    set ::site_width [[$row getSite] getWidth]
    set ::row_height [[$row getSite] getHeight]
    set ::row_origin [lindex [$row getOrigin] 1]
    set runs [dict create]
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            set box [$inst getBBox]
            dict lappend runs [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient]]
        }
    }
    set ::free_runs [dict create]
    dict for {y row_runs} $runs {
        set merged {}
        foreach run [lsort -integer -index 0 $row_runs] {
            lassign $run left right orient
            if {[llength $merged] > 0 && [lindex $merged end 1] == $left} {
                lset merged end 1 $right
            } else {
                lappend merged $run
            }
        }
        dict set ::free_runs $y $merged
    }
}

# Nearest free place to a target origin for a cell of a given width, with
# pad sites kept free on both sides. Returns {x y orient} or {}.
proc find_place {target_x target_y width pad} {
    set best {}
    set best_distance 1e30
    dict for {y runs} $::free_runs {
        set dy [expr {abs($y - $target_y)}]
        if {$dy >= $best_distance} {
            continue
        }
        foreach run $runs {
            lassign $run left right orient
            set low [expr {$left + $pad * $::site_width}]
            set high [expr {$right - $width - $pad * $::site_width}]
            if {$high < $low} {
                continue
            }
            set x [expr {min(max($target_x, $low), $high)}]
            set x [expr {$left + (($x - $left) / $::site_width) * $::site_width}]
            set distance [expr {abs($x - $target_x) + $dy}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $x $y $orient]
            }
        }
    }
    return $best
}

proc take_sites {x y width} {
    set runs {}
    foreach run [dict get $::free_runs $y] {
        lassign $run left right orient
        if {$right <= $x || $left >= $x + $width} {
            lappend runs $run
            continue
        }
        if {$left < $x} {
            lappend runs [list $left $x $orient]
        }
        if {$right > $x + $width} {
            lappend runs [list [expr {$x + $width}] $right $orient]
        }
    }
    dict set ::free_runs $y $runs
}

proc place_cell {inst place} {
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    take_sites $x $y [[$inst getMaster] getWidth]
}

# Free width in the rows of a square window, in dbu, counting only runs that
# hold a gate of a group with a site free on each side.
proc free_width {x y half} {
    set width 0
    set row [expr {$::row_origin + (($y - $half - $::row_origin) / $::row_height) * $::row_height}]
    for {} {$row <= $y + $half} {incr row $::row_height} {
        if {![dict exists $::free_runs $row]} {
            continue
        }
        foreach run [dict get $::free_runs $row] {
            lassign $run left right
            if {$right - $left < 12 * $::site_width} {
                continue
            }
            set width [expr {$width + max(0, min($right, $x + $half) - max($left, $x - $half))}]
        }
    }
    return $width
}

# Fill that no longer lies wholly in a free run stands under a new cell and
# goes; smaller fill closes what is left. Returns the count taken out.
proc remove_fill_under_cells {block prefix} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} {
            continue
        }
        set box [$inst getBBox]
        set runs [expr {[dict exists $::free_runs [$box yMin]] ? [dict get $::free_runs [$box yMin]] : {}}]
        set free 0
        foreach run $runs {
            if {[lindex $run 0] <= [$box xMin] && [lindex $run 1] >= [$box xMax]} {
                set free 1
                break
            }
        }
        if {!$free} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    filler_placement -prefix $prefix $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    return $removed
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# Standard-cell registers, clock gates and latches included, spares aside,
# as {name x y} by cell centre.
proc register_centres {block} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $registers
}

# Centres are chosen farthest first, from the register nearest the middle
# of all registers, until every register lies within the planning reach of
# one and there are at least the given count of groups.
proc plan_group_centres {registers plan_reach groups_min} {
    set middle_x [expr {[tcl::mathop::+ {*}[lmap register $registers {lindex $register 1}]] / [llength $registers]}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap register $registers {lindex $register 2}]] / [llength $registers]}]
    set nearest {}
    foreach register $registers {
        lappend nearest [expr {abs([lindex $register 1] - $middle_x) + abs([lindex $register 2] - $middle_y)}]
    }
    set centres {}
    while 1 {
        set far_index 0
        set far_distance -1
        for {set i 0} {$i < [llength $nearest]} {incr i} {
            if {[lindex $nearest $i] > $far_distance} {
                set far_distance [lindex $nearest $i]
                set far_index $i
            }
        }
        if {[llength $centres] > 0 && $far_distance <= $plan_reach && [llength $centres] >= $groups_min} {
            break
        }
        lassign [lindex $registers $far_index] - centre_x centre_y
        lappend centres [list $centre_x $centre_y]
        for {set i 0} {$i < [llength $nearest]} {incr i} {
            set distance [expr {abs([lindex $registers $i 1] - $centre_x) + abs([lindex $registers $i 2] - $centre_y)}]
            if {$distance < [lindex $nearest $i]} {
                lset nearest $i $distance
            }
        }
    }
    return $centres
}

# A group stands where a window round its centre has room for it and a
# quarter more, the nearest such window when the centre itself has none.
proc group_anchor {centre_x centre_y need} {
    set half [expr {12 * $::row_height}]
    set step [expr {8 * $::row_height}]
    set anchors {}
    for {set dx -12} {$dx <= 12} {incr dx} {
        for {set dy -12} {$dy <= 12} {incr dy} {
            lappend anchors [list [expr {abs($dx) + abs($dy)}] [expr {$centre_x + $dx * $step}] [expr {$centre_y + $dy * $step}]]
        }
    }
    foreach anchor [lsort -integer -index 0 $anchors] {
        lassign $anchor - x y
        if {[free_width $x $y $half] >= 1.25 * $need} {
            return [list $x $y]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    error "$::change_name: no room for a group near [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] um"
}

# The kinds of a group, {kind master} each, stand in ::spare_kinds. Cells go
# widest first into the free sites nearest the anchor, a site apart from
# their neighbours, named spare_gNN_KIND_K. Every input of the group takes
# its TIELO; the TIEHI stands by for a change that needs a one.
proc place_group {index centre_x centre_y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set entries [lsort -decreasing -command {apply {{a b} {
        expr {[[[ord::get_db] findMaster [lindex $a 1]] getWidth] - [[[ord::get_db] findMaster [lindex $b 1]] getWidth]}
    }}} $::spare_kinds]
    set need 0
    foreach entry $entries {
        incr need [expr {[[$db findMaster [lindex $entry 1]] getWidth] + 2 * $::site_width}]
    }
    lassign [group_anchor $centre_x $centre_y $need] anchor_x anchor_y

    set prefix [format "spare_g%02d_" $index]
    set counts [dict create]
    set members {}
    foreach entry $entries {
        lassign $entry kind master_name
        set master [$db findMaster $master_name]
        set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$number + 1}]
        set inst [odb::dbInst_create $block $master $prefix${kind}_$number]
        set place [find_place [expr {$anchor_x - [$master getWidth] / 2}] \
                       [expr {$anchor_y - $::row_height / 2}] [$master getWidth] 1]
        if {$place eq {}} {
            error "$::change_name: no free site for [$inst getName]"
        }
        place_cell $inst $place
        lappend members $inst
    }

    set net [odb::dbNet_create $block ${prefix}tielo]
    [[$block findInst ${prefix}tielo_0] findITerm L] connect $net
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
    }
    $net setDoNotTouch 1
    set spread 0
    foreach inst $members {
        $inst setDoNotTouch 1
        set box [$inst getBBox]
        set spread [expr {max($spread, abs(([$box xMin] + [$box xMax]) / 2 - $anchor_x)
                                        + abs(([$box yMin] + [$box yMax]) / 2 - $anchor_y))}]
    }
    puts [format "%s: group %02d for %.2f %.2f um at %.2f %.2f um, cells within %.2f um" $::change_name $index \
              [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
              [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}] [expr {$spread / double($dbu)}]]
}

# Distance from each register to its nearest group, as the largest distance
# to one of the group's cells. Returns {worst register}.
proc group_reach {block registers} {
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_g[0-9]+_)} [$inst getName] - prefix]} {
            set box [$inst getBBox]
            dict lappend members $prefix [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set worst 0
    set worst_register {}
    foreach register $registers {
        lassign $register name x y
        set best 1e30
        dict for {prefix centres} $members {
            set far 0
            foreach centre $centres {
                set far [expr {max($far, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
                if {$far >= $best} {
                    break
                }
            }
            set best [expr {min($best, $far)}]
        }
        if {$best > $worst} {
            set worst $best
            set worst_register $register
        }
    }
    return [list $worst $worst_register]
}

# ------------------------------------------------------------------------------
# Placement rounds
# ------------------------------------------------------------------------------

# Fill cells as {name master x y orient}. A repair round takes the fill out
# before repair, since hold buffers find no room in filled rows, and puts it
# back after.
proc fill_record {block} {
    set fill {}
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $fill
}

# The cells of a state before that stand PLACED are locked. Returns them.
proc lock_cells {block cells_before} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Cells new since a state before are legalized, with every cell of that
# state locked.
proc place_new_cells {block cells_before} {
    set locked [lock_cells $block $cells_before]
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    unlock_cells $locked
}

# Recorded fill goes back, under its own name, where no new, moved or
# resized cell stands, and new fill closes the gaps. Returns the count of
# fill cells that stay out.
proc restore_fill {block fill cells_before prefix} {
    set boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]
            || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set removed 0
    foreach entry $fill {
        lassign $entry name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set top [expr {$y + [$master getHeight]}]
        set overlaps 0
        foreach box $boxes {
            lassign $box box_left box_bottom box_right box_top
            if {$x < $box_right && $right > $box_left && $y < $box_top && $top > $box_bottom} {
                set overlaps 1
                break
            }
        }
        if {$overlaps} {
            incr removed
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    filler_placement -prefix $prefix $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    return $removed
}
