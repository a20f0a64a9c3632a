# ==============================================================================
# trigger_budget.tcl : the lane's trigger path against its budget
# ==============================================================================

# Run in the timer from the project's root on the routed lane, one mode at
# one corner (TRIGGER_MODE, TRIGGER_CORNER). The report gives the trigger
# output's slack, the word clock's arrival at the trigger flop and the
# delay from that flop's clock pin to the lane's pin.

set mode   $::env(TRIGGER_MODE)
set corner $::env(TRIGGER_CORNER)

foreach lib $::env(TRIGGER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TRIGGER_NETLIST)
link_design redshank_lane
read_spef $::env(TRIGGER_SPEF)

set ::clock_tree_built 1
source constraints/lane/$mode.sdc

# ------------------------------------------------------------------------------
# Trigger path
# ------------------------------------------------------------------------------

set path [lindex [find_timing_paths -path_delay max -to [get_ports err_trigger] -group_path_count 1] 0]
if {$path eq ""} {
    error "trigger_budget: no path to err_trigger in $mode"
}
set start   [get_property [lindex [get_property $path points] 0] pin]
set flop    [get_full_name [$start instance]]
set arrival [sta::time_sta_ui [$path data_arrival_time]]

with_output_to_variable text {
    report_checks -path_delay max -to [get_ports err_trigger] -format full_clock_expanded -digits 1
}
regexp -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+\^\s+\S+/CLK \(} $text -> clock_arrival

set handle [open $::env(TRIGGER_OUT) w]
puts $handle [format "%-8s %-3s %-34s %8s %8s %8s %8s" mode corner flop clock_ps output_ps pin_ps slack_ps]
puts $handle [format "%-8s %-3s %-34s %8.1f %8.1f %8.1f %8.1f" $mode $corner $flop $clock_arrival \
    [expr {$arrival - $clock_arrival}] $arrival [get_property $path slack]]
close $handle
puts $text
