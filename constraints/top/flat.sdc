# ==============================================================================
# flat.sdc : lane constraints added for flat timing at the top
# ==============================================================================

# Sourced after a top mode SDC, with the lanes read as netlists. The lane's
# own clocks are named by lane here, so its mode and crossing rules are
# repeated for each lane with those names.

# ------------------------------------------------------------------------------
# Rate mux
# ------------------------------------------------------------------------------

# The applied rate is stated as the lane's own mode SDCs state it. Release
# 3.0's modes (rate_gating_checks set) stop the idle rate's clock at the
# output of its AND gate, so that both gates' clock-gating checks are timed;
# the modes of releases 1.0 to 2.0 hold the inputs of the AND gates. In
# shift test_mode passes scan_clk after the mux.
if {[info exists word_clocks] && [llength $word_clocks] == 1} {
    set other [expr {$word_clocks eq "rxclk_f" ? "rxclk_h" : "rxclk_f"}]
    set used  [string index $word_clocks end]
    set idle  [string index $other end]
    for {set lane 0} {$lane < 8} {incr lane} {
        if {[info exists rate_gating_checks] && $rate_gating_checks} {
            set_sense -type clock -stop_propagation -clocks [get_clocks ${other}_$lane] \
                [get_pins u_lane_$lane/u_clock.u_switch.u_gate_$idle/Y]
        } else {
            set_case_analysis 1 [get_pins u_lane_$lane/u_clock.u_switch.u_gate_$used/B]
            set_case_analysis 0 [get_pins u_lane_$lane/u_clock.u_switch.u_gate_$idle/B]
        }
    }
}

# ------------------------------------------------------------------------------
# Crossings inside each lane
# ------------------------------------------------------------------------------

# The lane's crossing rule with the lane's clock names: a lane's word clocks
# are asynchronous to each other and to the core pair, and every path between
# them ends in a synchronizer, a Gray-coded pointer or handshake-held data.
if {[llength [get_clocks -quiet {core_clk axi_clk}]] == 2} {
    for {set lane 0} {$lane < 8} {incr lane} {
        foreach {from to} {
            rxclk_f  rxclk_h
            rxclk_h  rxclk_f
            rxclk_f  core_clk
            core_clk rxclk_f
            rxclk_f  axi_clk
            axi_clk  rxclk_f
            rxclk_h  core_clk
            core_clk rxclk_h
            rxclk_h  axi_clk
            axi_clk  rxclk_h
        } {
            set bound [expr {min($period($from), $period($to))}]
            set from_clock [get_clocks [expr {[string match rxclk_* $from] ? "${from}_$lane" : $from}]]
            set to_clock   [get_clocks [expr {[string match rxclk_* $to] ? "${to}_$lane" : $to}]]
            set_max_delay $bound -ignore_clock_latency -from $from_clock -to $to_clock
            set_false_path -hold -from $from_clock -to $to_clock
        }
    }
}

# ------------------------------------------------------------------------------
# Lane resets
# ------------------------------------------------------------------------------

# The top bounds each reset port up to the lane's pin by one core period,
# and the lane bounds its pin to its synchronizers by another, with no
# removal check. The lane's pin is no endpoint once the lane is a netlist,
# so the flat bound from the port to the lane is the sum of the two.
if {[llength [get_clocks -quiet core_clk]] == 1} {
    for {set lane 0} {$lane < 8} {incr lane} {
        set_max_delay [expr {2 * $period(core_clk)}] -ignore_clock_latency \
            -from [get_ports [list core_rst_n axi_rst_n rx_rst_n_$lane]] -to [get_cells u_lane_$lane/*]
    }
}

# ------------------------------------------------------------------------------
# Scan chain links
# ------------------------------------------------------------------------------

# The top's functional modes cut each lane's scan_out pins, which are no leaf
# pins once the lanes are netlists. The same links are cut here at the lockup
# latches behind the lanes, which only the shift mode uses.
if {[llength [get_clocks -quiet core_clk]] == 1} {
    set_disable_timing [get_cells scan_lockup_*]
}
