# ==============================================================================
# place_report.tcl : timing and checks after global placement
# ==============================================================================

set report_dir $::env(REPORTS_DIR)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing with ideal clocks
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/place_hold_paths.rpt

report_wns -digits 1 > $report_dir/place_timing.txt
report_tns -digits 1 >> $report_dir/place_timing.txt
report_worst_slack -min -digits 1 >> $report_dir/place_timing.txt

set handle [open $report_dir/place_clocks.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    if {[llength $paths] > 0} {
        set slack [get_property [lindex $paths 0] slack]
        set period [get_property $clock period]
        puts $handle [format "%-12s period %7.1f ps  worst slack %7.1f ps  %6.1f%% of the period" \
            $name $period $slack [expr {100.0 * $slack / $period}]]
    }
}
close $handle

# ------------------------------------------------------------------------------
# Checks that stop the flow
# ------------------------------------------------------------------------------

# Every endpoint is timed, but for those that the level's settings name in
# PLACE_OPEN_ENDPOINTS with their reason. The other gaps of the constraints
# are listed.
check_setup -verbose -no_input_delay -no_output_delay -no_clock -generated_clocks \
    > $report_dir/place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report_dir/place_unconstrained.rpt
set open_patterns [expr {[info exists ::env(PLACE_OPEN_ENDPOINTS)] ? $::env(PLACE_OPEN_ENDPOINTS) : {}}]
set open_count 0
set untimed {}
set handle [open $report_dir/place_unconstrained.rpt]
foreach line [split [read $handle] \n] {
    set endpoint [string trim $line]
    if {$endpoint eq "" || [string match "Warning:*" $endpoint]} {
        continue
    }
    set listed 0
    foreach pattern $open_patterns {
        if {[string match $pattern $endpoint]} {
            set listed 1
        }
    }
    if {$listed} {
        incr open_count
    } else {
        lappend untimed $endpoint
    }
}
close $handle
puts "place_report: $open_count unconstrained endpoints named in PLACE_OPEN_ENDPOINTS"
if {[llength $untimed] > 0} {
    error "place_report: [llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4], see $report_dir/place_unconstrained.rpt"
}

# Every macro is locked inside the core.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIXED LOCKED} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place_report: macro [$inst getName] is not locked inside the core"
    }
}

# Every cell's supply pins are on a supply net.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "place_report: $unconnected supply pins on no net"
}
