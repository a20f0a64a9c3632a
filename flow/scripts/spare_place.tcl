# ==============================================================================
# spare_place.tcl : spare groups laid into a routed database
# ==============================================================================

# The released database (5_0_start) takes its spare groups in free sites. No
# released cell moves: spares go where fill stands, the fill under them goes,
# and only the tie nets are routed again. Timing is repaired in the same
# stage, at the ends that miss.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_TOOL_TCL)
source $::env(ECO_NETLIST_TCL)
set ::change_name spare
source $::env(FLOW_SCRIPTS)/change_procs.tcl
load_design 5_0_start.odb 5_0_start.sdc

set table   $::env(REPORTS_DIR)/5_4_spare.txt
set changes $::env(REPORTS_DIR)/5_4_spare_cells.txt
set start   [clock seconds]
set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
file delete -force $table $changes $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_spare_failed.odb

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)

extract_corners
check_violations $table "released database"
set cells_start [cell_states_without_fill $block]
set nets_start [net_pins $block]
set fill_start [fill_count $block]

source $::env(FLOW_SCRIPTS)/grt_setup.tcl
global_route -start_incremental

# ------------------------------------------------------------------------------
# Group plan
# ------------------------------------------------------------------------------

set ::spare_kinds {}
set logic_per_group 0
foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] kind master_name
    if {[$db findMaster $master_name] eq "NULL"} {
        error "spare_place: no master $master_name"
    }
    lappend ::spare_kinds [list $kind $master_name]
    if {![string match {tie*} $kind]} {
        incr logic_per_group
    }
}

read_free_sites $block
set registers [register_centres $block]
set groups_min [expr {int(ceil(double($::env(SPARE_CELLS_MIN)) / $logic_per_group))}]
set centres [plan_group_centres $registers [expr {round($::env(SPARE_PLAN_REACH) * $dbu)}] $groups_min]
puts "spare_place: [llength $centres] groups for [llength $registers] registers, $groups_min for the count"

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

set index 0
foreach centre [lsort -integer -index 1 [lsort -integer -index 0 $centres]] {
    place_group $index {*}$centre
    incr index
}

# A register still out of reach gets a group of its own.
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
for {set extra 0} {$extra < 10} {incr extra} {
    lassign [group_reach $block $registers] worst register
    if {$worst <= $reach} {
        break
    }
    puts "spare_place: [lindex $register 0] at [format %.2f [expr {$worst / double($dbu)}]] um, one more group"
    place_group $index [lindex $register 1] [lindex $register 2]
    incr index
}
global_connect

set fill_removed [remove_fill_under_cells $block SPARE_FILL_]
puts "spare_place: $fill_removed fill cells taken out"

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------

proc nets_to_route {block cells_before nets_before} {
    return [lsort -unique [concat [changed_nets $block $nets_before] [moved_cell_nets $block $cells_before]]]
}

route_changed $block [nets_to_route $block $cells_start $nets_start]
orfs_write_db $::env(RESULTS_DIR)/5_4_spare_routed.odb

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

extract_corners
set violations [check_violations $table "after the change"]

# Only the failing side is repaired, by sizing and buffers.
for {set round 1} {[llength $violations] > 0 && $round <= $::env(SPARE_REPAIR_ROUNDS)} {incr round} {
    set cells_round [cell_states_without_fill $block]
    set nets_round [net_pins $block]
    set fill [fill_record $block]
    remove_fillers
    global_route -start_incremental
    set_dont_use $::env(DONT_USE_CELLS)
    if {[lsearch -index 0 $violations setup] >= 0} {
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::eco_setup_options
    }
    # Hold repair resizes unlocked released buffers about their centres and
    # shifts their neighbours, so released cells are locked for it and hold is
    # mended with new buffers.
    if {[lsearch -index 0 $violations hold] >= 0} {
        set locked [lock_cells $block $cells_start]
        set_dont_use $::env(HOLD_DONT_USE)
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::eco_hold_options
        unset_dont_use $::env(HOLD_DONT_USE)
        unlock_cells $locked
    }
    if {[lsearch -index 0 $violations slew] >= 0 || [lsearch -index 0 $violations capacitance] >= 0} {
        repair_design
    }
    place_new_cells $block $cells_round
    incr fill_removed [restore_fill $block $fill $cells_round SPARE_FILL_R${round}_]
    route_changed $block [nets_to_route $block $cells_round $nets_round]
    extract_corners
    set violations [check_violations $table "after repair round $round"]
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_spare_antennas.log

# ------------------------------------------------------------------------------
# Record of the change
# ------------------------------------------------------------------------------

# Cells by state against the released database, fill aside. Setup repair
# may resize a released cell, which keeps its centre in its row, but no
# released cell moves.
set cells_end [cell_states_without_fill $block]
set moved {}
set resized 0
dict for {name state} $cells_start {
    if {![dict exists $cells_end $name]} {
        continue
    }
    lassign $state master x y orient
    lassign [dict get $cells_end $name] master_end x_end y_end orient_end
    set footprint [expr {[regsub {_(R|L|SL)$} $master {}] eq [regsub {_(R|L|SL)$} $master_end {}]}]
    if {$y_end != $y || $orient_end ne $orient || ($footprint && $x_end != $x)} {
        lappend moved $name
    }
    if {$master_end ne $master} {
        incr resized
    }
}
set out [open $changes w]
foreach line [cell_changes $cells_start $cells_end] {
    puts $out $line
}
puts $out "fill     $fill_start before, [fill_count $block] after, $fill_removed taken out under new cells"
close $out

set spare_cells 0
set spare_gates 0
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        incr spare_cells
        if {![string match TIE* [[$inst getMaster] getName]]} {
            incr spare_gates
        }
    }
}
lassign [group_reach $block $registers] worst register
set lines [list "$index groups, $spare_cells cells, $spare_gates gates without ties, $::env(SPARE_CELLS_MIN) wanted" \
               "farthest register [lindex $register 0] at [format %.2f [expr {$worst / double($dbu)}]] um" \
               "released cells resized $resized, moved [llength $moved]"]
set out [open $table a]
foreach line $lines {
    puts "spare_place: $line"
    puts $out $line
}
close $out
puts "spare_place: [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set faults {}
if {$spare_gates < $::env(SPARE_CELLS_MIN)} {
    lappend faults "$spare_gates spare gates, $::env(SPARE_CELLS_MIN) wanted"
}
if {$worst > $reach} {
    lappend faults "a register lies farther than $::env(SPARE_REACH) um from every group"
}
if {[llength $moved] > 0} {
    lappend faults "[llength $moved] released cells moved, [lindex $moved 0] first"
}
if {[llength $violations] > 0} {
    foreach violation [lrange $violations 0 19] {
        puts "spare_place: left: $violation"
    }
    lappend faults "[llength $violations] violations left"
}
if {[llength $faults] > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_spare_failed.odb
    error "spare_place: [join $faults {; }]"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
