# ==============================================================================
# eco_change.tcl : functional change on the released routed database
# ==============================================================================

# The released database (5_0_start) takes the changed logic. New cells go
# into free sites next to the logic that they join, with fill taken out only
# under them, and only the nets whose pins changed are routed again. Timing
# is repaired in the same stage. The hooks of the tools give the netlist
# update (take_netlist) and the detailed routing (eco_route).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_TOOL_TCL)
source $::env(ECO_NETLIST_TCL)
source $::env(FLOW_SCRIPTS)/eco_slvt.tcl
load_design 5_0_start.odb 5_0_start.sdc

set eco_db    $::env(RESULTS_DIR)/5_route.odb
set failed_db $::env(RESULTS_DIR)/5_4_change_failed.odb
set spef      $::env(RESULTS_DIR)/5_4_change.spef
set table     $::env(REPORTS_DIR)/5_4_change.txt
set changes   $::env(REPORTS_DIR)/5_4_change_cells.txt
set start     [clock seconds]
set block     [ord::get_db_block]
file delete -force $table $changes $eco_db $failed_db

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# ------------------------------------------------------------------------------
# Extraction, checks and states
# ------------------------------------------------------------------------------

proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

# Setup and hold by corner, with the failing endpoints, and the limit
# violations, as {check corner pin}.
proc check_violations {label table} {
    set violations {}
    set out [open $table a]
    puts $out "$label"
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
            set ends [lsort -unique $ends]
            foreach end $ends {
                lappend violations [list $check $corner $end]
            }
            lappend row [llength $ends]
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
    puts "eco_change: $label: [llength $violations] violations"
    return $violations
}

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

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

extract_corners $spef
check_violations "released database" $table
set cells_start [cell_states $block]
set nets_start [net_pins $block]

source $::env(FLOW_SCRIPTS)/grt_setup.tcl
global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

take_netlist $::env(ECO_UNION)

# A new register takes the clock net of the nearest released register of
# its module, a leaf of the tree.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_start $name] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set module [join [lrange [split $name .] 0 end-1] .]
    set clock_pin [$inst findITerm CLK]
    set best ""
    set best_distance 1e30
    lassign [$inst getLocation] x y
    foreach other [$block getInsts] {
        set other_name [$other getName]
        if {![dict exists $cells_start $other_name] || ![string match "$module.*" $other_name]
            || ![[$other getMaster] isSequential] || [$other findITerm CLK] eq "NULL"} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_change: no released register of $module for the clock of $name"
    }
    set clock_net [[$best findITerm CLK] getNet]
    $clock_pin disconnect
    $clock_pin connect $clock_net
    puts "eco_change: $name clocked from [$clock_net getName], as [$best getName]"
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Released cells are locked, so that only new cells move into free sites.
proc place_new_cells {block cells_start} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells_start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Fill cells as {name master x y orient}.
proc fill_record {block} {
    set fill {}
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $fill
}

# Released fill goes back, under its own name, where no new, moved or
# resized cell stands, and new fill closes the gaps. Returns the names of
# the fill cells that stay out.
proc restore_fill {block fill cells_before prefix} {
    set db [ord::get_db]
    set boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]
            || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set removed {}
    foreach entry $fill {
        lassign $entry name master_name x y orient
        set master [$db findMaster $master_name]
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
            lappend removed $name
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

# Fill is taken out, and put back after placement wherever no new cell
# stands.
set fill [fill_record $block]
remove_fillers
place_new_cells $block $cells_start
set fill_removed [restore_fill $block $fill $cells_start ECO_FILL_]
puts "eco_change: [llength $fill_removed] fill cells taken out under new cells"

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------

# A net is routed again where its pins differ from the released database or
# one of its cells is new, resized or moved.
proc changed_nets {block cells_before nets_before} {
    set nets [dict create]
    dict for {name pins} [net_pins $block] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set nets $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_fill $inst]} {
            continue
        }
        set state [list [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells_before $name]
            || [lreplace [dict get $cells_before $name] 0 0 [regsub {_(R|L|SL)$} [lindex [dict get $cells_before $name] 0] {}]] ne $state} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] 1
                }
            }
        }
    }
    return [dict keys $nets]
}

# The SRAM pin edges are blocked on M5 as in the route stage, so that their
# pins are reached on M4 from outside the macro. Without the blockages, two
# read data nets that the incremental global route had taken up came back
# with 8 spacing markers against the macro.
proc route_changed {block nets} {
    puts "eco_change: [llength $nets] nets to route again"
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_change.rpt

    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $::env(MACRO_PIN_LAYER)]
    set depth [expr {round($::env(MACRO_PIN_DEPTH) * $dbu)}]
    set blockages {}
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
    eco_route -output_drc $::env(REPORTS_DIR)/5_4_change_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
    set left [routing_violations]
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    if {$left > 0} {
        orfs_write_db $::env(RESULTS_DIR)/5_4_change_failed.odb
        error "eco_change: $left routing violations left"
    }
}

route_changed $block [changed_nets $block $cells_start $nets_start]
orfs_write_db $::env(RESULTS_DIR)/5_4_change_routed.odb

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

extract_corners $spef
set violations [check_violations "after the change" $table]

# Only the failing side is repaired, by sizing and buffers, and new and
# resized cells are placed as the new cells were.
set db [ord::get_db]
for {set round 1} {[llength $violations] > 0 && $round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
    set cells_round [cell_states $block]
    set nets_round [net_pins $block]
    set fill [fill_record $block]
    remove_fillers
    global_route -start_incremental
    set_dont_use $::env(DONT_USE_CELLS)
    if {[lsearch -index 0 $violations setup] >= 0} {
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::eco_setup_options
    }
    if {[lsearch -index 0 $violations hold] >= 0} {
        set_dont_use $::env(HOLD_DONT_USE)
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::eco_hold_options
        unset_dont_use $::env(HOLD_DONT_USE)
    }
    if {[lsearch -index 0 $violations slew] >= 0 || [lsearch -index 0 $violations capacitance] >= 0} {
        repair_design
    }
    place_new_cells $block $cells_round
    lappend fill_removed {*}[restore_fill $block $fill $cells_round ECO_FILL_${round}_]
    route_changed $block [changed_nets $block $cells_round $nets_round]
    extract_corners $spef
    set violations [check_violations "after repair round $round" $table]
}

if {[llength $violations] == 0 && [limit_slvt_share $block $::env(ECO_SLVT_PERCENT)] > 0} {
    set violations [check_violations "after Vt swap" $table]
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_change_antennas.log

# ------------------------------------------------------------------------------
# Record of the change
# ------------------------------------------------------------------------------

set out [open $changes w]
set cells_end [cell_states $block]
dict for {name state} $cells_start {
    if {![dict exists $cells_end $name]} {
        puts $out "removed  $name [lindex $state 0]"
    } elseif {[lindex [dict get $cells_end $name] 0] ne [lindex $state 0]} {
        puts $out "resized  $name [lindex $state 0] [lindex [dict get $cells_end $name] 0]"
    } elseif {[dict get $cells_end $name] ne $state} {
        puts $out "moved    $name [lindex $state 0]"
    }
}
dict for {name state} $cells_end {
    if {![dict exists $cells_start $name]} {
        puts $out "added    $name [lindex $state 0]"
    }
}
close $out

puts "eco_change: [expr {[clock seconds] - $start}] s"
if {[llength $violations] > 0} {
    orfs_write_db $failed_db
    foreach violation [lrange $violations 0 19] {
        puts "eco_change: left: $violation"
    }
    error "eco_change: [llength $violations] violations left"
}
orfs_write_db $eco_db
