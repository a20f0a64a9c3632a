# ==============================================================================
# gating_case.tcl : the rate mux's clock-gating checks, and a bad enable
# ==============================================================================

# Run in the timer from the project's root, on the routed lane in one mode
# and corner. Both AND gates of the rate mux must carry a clock-gating setup
# and hold check in the mode, with slack of at least 0. Then each enable's
# net is given a delay that lets the enable change while its clock is high
# (more than half the clock's period), and each check must fail: the mode
# sees an enable that would let a runt pulse through the mux.
#
# Environment: GATING_LIBS, GATING_NETLIST, GATING_SPEF, GATING_SDC,
# GATING_OUT (report file).

foreach lib $::env(GATING_LIBS) {
    read_liberty $lib
}
read_verilog $::env(GATING_NETLIST)
link_design redshank_lane
read_spef $::env(GATING_SPEF)
set ::clock_tree_built 1
source $::env(GATING_SDC)

set report [open $::env(GATING_OUT) w]
set failures 0

# Worst gating slack at a gate's enable pin, or "none" without a check.
proc gating_slack {gate kind} {
    set pin [get_pins u_clock.u_switch.$gate/B]
    set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
        return none
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

foreach {gate clock} {u_gate_f rxclk_f u_gate_h rxclk_h} {
    foreach kind {max min} {
        set slack [gating_slack $gate $kind]
        set check [expr {$kind eq "max" ? "setup" : "hold"}]
        if {$slack eq "none" || $slack < 0} {
            puts $report "FAIL $gate gating $check slack $slack ps"
            incr failures
        } else {
            puts $report "ok   $gate gating $check slack $slack ps"
        }
    }
}

# A bad enable: its net delayed by 0.55 of its clock's period, so that it
# changes after its clock has risen.
foreach {gate clock} {u_gate_f rxclk_f u_gate_h rxclk_h} {
    set load [get_pins u_clock.u_switch.$gate/B]
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    set delay [expr {0.55 * [get_property [get_clocks $clock] period]}]
    set_assigned_delay -net -from $driver -to $load $delay
    set slack [gating_slack $gate max]
    if {$slack eq "none" || $slack >= 0} {
        puts $report "FAIL $gate with [format %.1f $delay] ps on its enable: setup slack $slack ps, not negative"
        incr failures
    } else {
        puts $report "ok   $gate with [format %.1f $delay] ps on its enable: setup slack $slack ps"
    }
    set_assigned_delay -net -from $driver -to $load 0
}

puts $report [expr {$failures == 0 ? "PASS" : "FAIL"}]
close $report
