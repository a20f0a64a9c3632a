# ==============================================================================
# clocks.sdc : top clocks and their uncertainty
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clocks
# ------------------------------------------------------------------------------

# core_clk and axi_clk come from one PLL at 2:1 with rising edges aligned, so
# paths between them are timed as ordinary single-cycle paths.
set period(core_clk)  888.9
set period(axi_clk)  1777.8
create_clock -name core_clk -period $period(core_clk) [get_ports core_clk]
create_clock -name axi_clk  -period $period(axi_clk)  [get_ports axi_clk]

set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -setup 53.3 [get_clocks axi_clk]
set_clock_uncertainty -hold   8.0 [get_clocks {core_clk axi_clk}]

# ------------------------------------------------------------------------------
# PHY word clocks, one pair per lane
# ------------------------------------------------------------------------------

set period(rxclk_f)   903.5
set period(rxclk_h)  1807.0
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name rxclk_f_$lane -period $period(rxclk_f) [get_ports rxclk_f_$lane]
    create_clock -name rxclk_h_$lane -period $period(rxclk_h) [get_ports rxclk_h_$lane]
}

set_clock_uncertainty -setup 27.1 [get_clocks rxclk_f_*]
set_clock_uncertainty -setup 54.2 [get_clocks rxclk_h_*]
set_clock_uncertainty -hold   8.0 [get_clocks {rxclk_f_* rxclk_h_*}]
