# ==============================================================================
# stage_report.tcl : timing, clocks and area after a stage
# ==============================================================================

# Sourced by the hooks with report_stage set to the stage's name. The tables
# go to reports/<stage>_timing.txt, the worst paths beside them.

set report_dir $::env(REPORTS_DIR)
set table [open $report_dir/${report_stage}_timing.txt w]

# ------------------------------------------------------------------------------
# Slack by clock and corner
# ------------------------------------------------------------------------------

puts $table [format "%-14s %-6s %10s %10s %10s" clock corner setup_ps hold_ps period_ps]
foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set slacks {}
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -path_group $name -group_path_count 1 -corner $corner]
            if {[llength $paths] > 0} {
                lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
            } else {
                lappend slacks -
            }
        }
        puts $table [format "%-14s %-6s %10s %10s %10.1f" $name $corner {*}$slacks [get_property $clock period]]
    }
}

puts $table ""
foreach {label side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts $table [format "%-5s WNS %8.1f ps  TNS %10.1f ps" $label [expr {min($worst, 0.0)}] $total]
}
close $table

# ------------------------------------------------------------------------------
# Clock trees, paths and area
# ------------------------------------------------------------------------------

# Latency and skew by corner, since the extremes over all corners mix a fast
# early arrival with a slow late one.
set clocks [open $report_dir/${report_stage}_clocks.txt w]
foreach scene [sta::scenes] {
    set corner [$scene name]
    puts $clocks "Corner $corner\n"
    foreach command [list "report_clock_latency -scenes $corner -digits 1" \
                         "report_clock_skew -scenes $corner -digits 1" \
                         "report_clock_skew -hold -scenes $corner -digits 1"] {
        with_output_to_variable text $command
        puts $clocks $text
    }
}
close $clocks

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/${report_stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -digits 1 > $report_dir/${report_stage}_hold_paths.rpt

report_design_area > $report_dir/${report_stage}_area.txt
report_cell_usage >> $report_dir/${report_stage}_area.txt
