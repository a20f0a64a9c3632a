# ==============================================================================
# crossings.sdc : top reset ports
# ==============================================================================

# A reset is asserted at once and released through a reset synchronizer in
# each domain that it clears, at the top or inside a lane. Its port is bounded
# to one period of the fastest of those clocks, up to the top's synchronizers
# and up to each lane's reset pin, and has no removal check. Paths between the
# clocks of a lane and the core clocks lie inside the lane.
foreach {port clock} {
    core_rst_n core_clk
    axi_rst_n  axi_clk
} {
    set_max_delay $period($clock) -ignore_clock_latency -from [get_ports $port]
    set_max_delay $period($clock) -ignore_clock_latency -from [get_ports $port] \
        -to [get_pins u_lane_?/$port]
    set_false_path -hold -from [get_ports $port]
}
for {set lane 0} {$lane < 8} {incr lane} {
    set_max_delay $period(core_clk) -ignore_clock_latency -from [get_ports rx_rst_n_$lane] \
        -to [get_pins u_lane_$lane/rx_rst_n]
    set_false_path -hold -from [get_ports rx_rst_n_$lane]
}
