# ==============================================================================
# eco.tcl : last timing fixes on the routed database
# ==============================================================================

# The router's database stays as it is, and the result goes to the name that
# the finish stage reads. The tool's hook gives the repair options and the
# detailed routing of the changed nets (::eco_repair_options, eco_route).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_TOOL_TCL)
source $::env(FLOW_SCRIPTS)/eco_slvt.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set routed_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set eco_db    $::env(RESULTS_DIR)/5_route.odb
set failed_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
set spef      $::env(RESULTS_DIR)/5_4_eco.spef
set table     $::env(REPORTS_DIR)/5_4_eco.txt
set start     [clock seconds]

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# As after the tree: the port delays go first, because those read again add
# to them.
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# ------------------------------------------------------------------------------
# Extraction and checks
# ------------------------------------------------------------------------------

# The rules have one model, so every corner reads the same file.
proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

# Returns the violations as {check corner pin} and writes one block of the
# table. Slack above 1e29 means that no path is timed.
proc check_violations {label table} {
    set violations {}
    set out [open $table a]
    puts $out "$label"
    puts $out [format "  %-6s %12s %12s %10s %10s" corner setup_ps hold_ps setup_ends hold_ends]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set row [list $corner]
        foreach {check side} {setup max hold min} {
            set slack [worst_slack -$side -corner $corner]
            lappend row [expr {$slack > 1e29 ? "-" : [format %.1f $slack]}]
        }
        foreach {check side} {setup max hold min} {
            # An endpoint can come once for each path group that reaches it.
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

    # Limit violators are read from the report, and the count of the timer
    # must agree, so that no line goes unread.
    foreach {check flag count} [list slew -max_slew [sta::max_slew_violation_count] \
                                    capacitance -max_capacitance [sta::max_capacitance_violation_count] \
                                    fanout -max_fanout [sta::max_fanout_violation_count]] {
        set pins {}
        if {$count > 0} {
            with_output_to_variable text {report_check_types $flag -violators -no_line_splits}
            foreach line [split $text "\n"] {
                set name [lindex [split [string trim $line]] 0]
                if {$name ne "" && [llength [get_pins -quiet $name]] + [llength [get_ports -quiet $name]] > 0} {
                    lappend pins $name
                }
            }
            set pins [lsort -unique $pins]
            if {[llength $pins] != $count} {
                close $out
                error "eco: $count $check violations counted, [llength $pins] pins read from the report"
            }
        }
        foreach pin $pins {
            lappend violations [list $check - $pin]
        }
        puts $out [format "  max %-12s %6d" $check $count]
    }
    close $out

    set setup_ends [llength [lsearch -all -index 0 $violations setup]]
    set hold_ends [llength [lsearch -all -index 0 $violations hold]]
    puts "eco: $label: [llength $violations] violations ($setup_ends setup and $hold_ends hold endpoints by corner)"
    return $violations
}

file delete -force $table $eco_db $failed_db
extract_corners $spef
set violations [check_violations "before ECO" $table]

set block [ord::get_db_block]
if {[llength $violations] == 0} {
    if {[limit_slvt_share $block $::env(ECO_SLVT_PERCENT)] == 0} {
        file copy -force $routed_db $eco_db
        puts "eco: no violation, database unchanged"
    } else {
        check_violations "after Vt swap" $table
        orfs_write_db $eco_db
        puts "eco: no violation, buffers swapped to LVT"
    }
    puts "eco: [expr {[clock seconds] - $start}] s"
    exit
}

# ------------------------------------------------------------------------------
# Sizing and hold buffers
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# Cell masters and places, and the pins of every signal net, before the edits.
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

remove_fillers
source $::env(FLOW_SCRIPTS)/grt_setup.tcl
global_route -start_incremental

set cells_before [cell_states $block]
set nets_before [net_pins $block]

# Only the side that fails is repaired, so that the ECO stays small. The
# margins are those after the tree, and cover the changed nets, which are
# timed on estimates here and routed afterwards. Setup is repaired again
# where hold buffers broke it, as on the global routes.
set_dont_use $::env(DONT_USE_CELLS)
if {[lsearch -index 0 $violations setup] >= 0} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::eco_repair_options
}
if {[lsearch -index 0 $violations hold] >= 0} {
    set_dont_use $::env(HOLD_DONT_USE)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::eco_repair_options
    unset_dont_use $::env(HOLD_DONT_USE)
}
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::eco_repair_options
}

# Unchanged cells are locked, so that only new and resized cells move.
set cells_repaired [cell_states $block]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [dict get $cells_repaired $name]} {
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
check_placement -verbose

# ------------------------------------------------------------------------------
# Incremental routing of the changed nets
# ------------------------------------------------------------------------------

# A net is changed where its pins differ or one of its cells was added,
# resized or moved. Its wires go, and the router lays them again.
set cells_after [cell_states $block]
set nets_after [net_pins $block]
set changed_cells {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        lappend changed_cells $name
    }
}
set changed_nets {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set changed_nets $name 1
    }
}
foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] 1
        }
    }
}
foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed_cells] cells added, resized or moved, [dict size $changed_nets] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The SRAM pin edges are blocked for the router as in the route stage, and
# the blockages go again once the nets are routed.
set dbu [$block getDbUnitsPerMicron]
set blockages {}
if {$::env(MACRO_PIN_MASTERS) ne ""} {
    set layer [[[ord::get_db] getTech] findLayer $::env(MACRO_PIN_LAYER)]
    set depth [expr {round($::env(MACRO_PIN_DEPTH) * $dbu)}]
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

eco_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# ------------------------------------------------------------------------------
# Checks after the ECO
# ------------------------------------------------------------------------------

extract_corners $spef
set violations [check_violations "after ECO" $table]

# Each waiver line names a check (setup, hold, slew, capacitance, fanout), a
# corner or -, a pin pattern and the reason.
set waiver_file $::env(ECO_WAIVERS)
set waivers {}
if {[file exists $waiver_file]} {
    set stream [open $waiver_file]
    foreach line [split [read $stream] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] < 4} {
            error "eco: waiver without a reason in $waiver_file: $line"
        }
        lappend waivers [lrange $line 0 2]
    }
    close $stream
}
set unwaived {}
foreach violation $violations {
    lassign $violation check corner pin
    set waived 0
    foreach waiver $waivers {
        lassign $waiver waiver_check waiver_corner pattern
        if {$waiver_check eq $check && ($waiver_corner eq $corner || $waiver_corner eq "-")
            && [string match $pattern $pin]} {
            set waived 1
            break
        }
    }
    if {!$waived} {
        lappend unwaived $violation
    }
}

if {[llength $unwaived] == 0 && [limit_slvt_share $block $::env(ECO_SLVT_PERCENT)] > 0} {
    set unwaived [check_violations "after Vt swap" $table]
}

puts "eco: [expr {[clock seconds] - $start}] s"
if {[llength $unwaived] > 0} {
    orfs_write_db $failed_db
    foreach violation [lrange $unwaived 0 19] {
        puts "eco: left: $violation"
    }
    error "eco: [llength $unwaived] violations left without a waiver"
}
if {[llength $violations] == 0} {
    puts "eco: no violation left"
} else {
    puts "eco: [llength $violations] violations left, all waived in $waiver_file"
}
orfs_write_db $eco_db
