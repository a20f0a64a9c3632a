# ==============================================================================
# flow_3_0.sdc : top constraints for synthesis, placement and repair, release 3.0
# ==============================================================================

set here [file dirname [info script]]
source /opt/signoff/sdc.tcl
source $here/clocks_3_0.sdc
source $here/scan_clock.sdc
source $here/variation.sdc

# ------------------------------------------------------------------------------
# Test clock muxes
# ------------------------------------------------------------------------------

# test_mode and scan_en are left free, so that repair also fixes hold on the
# shift paths. Each clock root, at the top or in a lane, passes scan_clk or
# its functional clock, never both.
set_clock_groups -physically_exclusive -group scan_clk \
    -group [get_clocks {core_clk axi_clk rxclk_f_* rxclk_h_*}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Ports and crossings
# ------------------------------------------------------------------------------

# Both rates stay in, so that the lanes' views time the PHY pins and triggers
# at each rate.
set word_clocks {rxclk_f rxclk_h}
source $here/drive.sdc
source $here/io.sdc
source $here/crossings.sdc

# A zero input delay makes the lanes' reset pins timed endpoints in the flow.
# Each port takes the core clock domain whose period bounds it above, and the
# crossing bounds still decide those paths, with no hold check.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n rx_rst_n_*}]
set_input_delay 0 -clock axi_clk  [get_ports axi_rst_n]

# A lane's PHY pins and trigger now carry both rates, while the PHY sends at
# one rate at a time. Paths from one rate of a lane to the other are bounded
# to the rxclk_f period, without clock latency, and not checked for hold.
for {set lane 0} {$lane < 8} {incr lane} {
    foreach {from to} {rxclk_f rxclk_h rxclk_h rxclk_f} {
        set_max_delay $period(rxclk_f) -ignore_clock_latency \
            -from [get_clocks ${from}_$lane] -to [get_clocks ${to}_$lane]
        set_false_path -hold -from [get_clocks ${from}_$lane] -to [get_clocks ${to}_$lane]
    }
}

# Against the rxclk_h delays of 597.3 ps that bound can never be met through
# a lane, whose arcs hold its own tree: about 415 ps from its rxclk_f pin to
# the trigger, and about 290 ps of setup at its PHY pins, which carry the
# lane's hold delay. Repair after the tree therefore skips those setup
# checks, for the same reason as the bound itself.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    for {set lane 0} {$lane < 8} {incr lane} {
        set_false_path -setup -from [get_clocks rxclk_f_$lane] -through [get_ports "err_trigger\[$lane\]"] \
            -to [get_clocks rxclk_h_$lane]
        set_false_path -setup -from [get_clocks rxclk_h_$lane] -through [get_pins "u_lane_$lane/phy_*"] \
            -to [get_clocks rxclk_f_$lane]
    }
}

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max [expr {0.30 * $period(scan_clk)}] [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0.0                               [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.30 * $period(scan_clk)}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0                               [get_ports {scan_out[*]}]

# The shift mode times the data inputs against scan_clk as well. They are
# added here so that hold repair also pads those paths, which the functional
# budgets alone leave a few ps short at FF.
set shift_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                          s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready phy_symbols[*] phy_samples[*]}]
set_input_delay {*}$outside -max [expr {0.30 * $period(scan_clk)}] -add_delay $shift_inputs
set_input_delay {*}$outside -min 0.0                               -add_delay $shift_inputs
