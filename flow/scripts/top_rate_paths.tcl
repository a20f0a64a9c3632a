# ==============================================================================
# top_rate_paths.tcl : flow-only cut of cross-rate lane port paths
# ==============================================================================

# The flow SDC bounds paths from one rate of a lane to the other to 903.5 ps,
# without clock latency. The lane's arcs hold its own tree: about 415 ps from
# its rxclk_f pin to the trigger, and about 290 ps of setup at its PHY pins,
# which carry the lane's hold delay. Against the rxclk_h delays of 632.5 ps
# the bound can never be met. The PHY works at one rate at a time and the
# mode SDCs time each rate alone, so the flow cuts these setup checks until
# the flow SDC does.
for {set lane 0} {$lane < 8} {incr lane} {
    set_false_path -setup -from [get_clocks rxclk_f_$lane] -through [get_ports "err_trigger\[$lane\]"] \
        -to [get_clocks rxclk_h_$lane]
    set_false_path -setup -from [get_clocks rxclk_h_$lane] -through [get_pins "u_lane_$lane/phy_*"] \
        -to [get_clocks rxclk_f_$lane]
}
