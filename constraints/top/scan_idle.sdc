# ==============================================================================
# scan_idle.sdc : top scan ports in the functional modes
# ==============================================================================

# With scan_en at 0 no flop loads its scan input, so the chains carry nothing.
# Their ports are bounded to one core period like asynchronous ports, with no
# hold check, in place of a scan_clk budget.
set_max_delay $period(core_clk) -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay $period(core_clk) -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# A lane's view has no scan_en pin and shows its chain outputs as paths of
# the lane's functional clocks, which would reach the next lane's chain as
# crossings between unrelated clocks. The idle chains are cut at those pins.
set_disable_timing [get_pins {u_lane_?/scan_out[*]}]
