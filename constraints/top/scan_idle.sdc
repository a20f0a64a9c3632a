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

# A lane's view has no scan_en pin and shows its chains as paths of the
# functional clocks, so its scan pins are cut while the chains are idle.
set_disable_timing [get_pins {u_lane_*/scan_in[*] u_lane_*/scan_out[*]}]
