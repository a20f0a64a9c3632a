# ==============================================================================
# lane_rate_paths.tcl : flow-only cut of cross-rate PHY input paths
# ==============================================================================

# The flow SDC lets both rates reach the capture flops, and its crossing
# bound then times a PHY input with its rxclk_h delay (632.5 ps) against
# rxclk_f (903.5 ps), which leaves 250 ps for a path that needs about 380 ps
# of hold delay. The PHY sends at one rate at a time and the mode SDCs time
# each rate alone, so the flow cuts that setup check until the flow SDC does.
set_false_path -setup -from [get_clocks rxclk_h] -through [get_ports {phy_symbols[*] phy_samples[*]}] \
    -to [get_clocks rxclk_f*]
