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
