# ==============================================================================
# flat_timing.tcl : lanes and top timed flat, one mode and corner
# ==============================================================================

# Run in the timer from the project's root. FLAT_TOP_SPEF may be empty
# before the top is routed, and CLOCK_TREES lists the trees to measure.

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stem   $::env(FLAT_OUT)/${mode}_$corner
file mkdir $::env(FLAT_OUT)
file delete -force $stem.txt
set start [clock seconds]

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design redshank

set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
    if {[get_cells -quiet u_lane_$lane] eq ""} {
        error "flat_timing: no instance u_lane_$lane"
    }
    lappend lanes u_lane_$lane
}
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------

# The mode SDCs cut arcs of the lanes' timing views. Read as netlists, the
# lanes are hierarchical instances, which set_disable_timing refuses, so those
# cuts are dropped and the rate mux case analysis of flat.sdc takes their place.
rename set_disable_timing set_disable_timing_leaf
proc set_disable_timing {args} {
    set objects [lindex $args end]
    set leaves [lmap object $objects {
        if {[get_property $object is_hierarchical]} continue
        set object
    }]
    if {[llength $leaves] < [llength $objects]} {
        puts "flat_timing: [expr {[llength $objects] - [llength $leaves]}] lane view arcs left in"
    }
    if {[llength $leaves] > 0} {
        set_disable_timing_leaf {*}[lrange $args 0 end-1] $leaves
    }
}

set ::clock_tree_built 1
source scripts/clock_trees.tcl
source constraints/top/$mode.sdc
source constraints/top/flat.sdc
puts "flat_timing: design and constraints read after [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set result [open $stem.txt w]
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    if {abs($worst) > 1e20} {
        set worst none
    } else {
        set worst [format %.1f $worst]
    }
    puts $result [format "%s %s %s %s %.1f %d" $mode $corner $check $worst $total $failing]
}
puts $result "# complete"
close $result

report_checks -path_delay max -group_path_count 3 -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $stem.hold.rpt
puts "flat_timing: $mode $corner done after [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

measure_clock_trees $mode $corner $::env(CLOCK_TREES) $stem
puts "flat_timing: clock trees done after [expr {[clock seconds] - $start}] s"
