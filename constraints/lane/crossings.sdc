# ==============================================================================
# crossings.sdc : lane clock crossings and reset ports
# ==============================================================================

# ------------------------------------------------------------------------------
# Between asynchronous clocks
# ------------------------------------------------------------------------------

# rxclk_f, rxclk_h and the core pair are asynchronous to one another. Every
# path between them ends in a synchronizer, a Gray-coded FIFO pointer or data
# held by a handshake, so it is bounded to the shorter period, without clock
# latency, and is not checked for hold. The patterns take in the rate mux
# clocks of the flow.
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
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from*] -to [get_clocks $to*]
    set_false_path -hold -from [get_clocks $from*] -to [get_clocks $to*]
}

# ------------------------------------------------------------------------------
# Reset ports
# ------------------------------------------------------------------------------

# A reset is asserted at once and released through a reset synchronizer in
# each domain that it clears. Its port is bounded to one period of the fastest
# of those clocks and has no removal check.
foreach {port clock} {
    rx_rst_n   core_clk
    core_rst_n core_clk
    axi_rst_n  axi_clk
} {
    set_max_delay $period($clock) -ignore_clock_latency -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}
