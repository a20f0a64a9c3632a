# ==============================================================================
# scan_clock.sdc : top scan shift clock
# ==============================================================================

set period(scan_clk) 10000.0
create_clock -name scan_clk -period $period(scan_clk) [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold    8.0 [get_clocks scan_clk]
