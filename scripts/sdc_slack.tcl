# ==============================================================================
# sdc_slack.tcl : worst slack of a netlist under one SDC
# ==============================================================================

# One mode at one corner. SLACK_SOURCE=1 reads the project's mode SDC as
# sign-off does, with the tree built; 0 reads a written SDC by itself.
foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_DESIGN)
read_spef $::env(SLACK_SPEF)

if {$::env(SLACK_SOURCE)} {
    set ::clock_tree_built 1
    source $::env(SLACK_SDC)
} else {
    read_sdc $::env(SLACK_SDC)
}
read_spef $::env(SLACK_SPEF)

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set figures [list \
    setup_wns [sta::format_time [sta::worst_slack_cmd max] 3] \
    hold_wns  [sta::format_time [sta::worst_slack_cmd min] 3] \
    setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    hold_tns  [sta::format_time [sta::total_negative_slack_cmd min] 3] \
    clocks    [llength [all_clocks]]]

set handle [open $::env(SLACK_OUT) w]
foreach {name value} $figures {
    puts $handle "$name $value"
}
puts $handle "# complete"
close $handle
