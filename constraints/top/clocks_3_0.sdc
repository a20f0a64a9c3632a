# ==============================================================================
# clocks_3_0.sdc : top clocks and uncertainty of release 3.0
# ==============================================================================

# Release 3.0 runs the lanes at up to 56.25 GBd and the core at 1.2 GHz
# (specification, section 13). Setup uncertainty is 3% of each period and
# hold uncertainty 8 ps, as in release 2.0.

# ------------------------------------------------------------------------------
# Core clocks
# ------------------------------------------------------------------------------

# core_clk and axi_clk come from one PLL at 2:1 with rising edges aligned, so
# paths between them are timed as ordinary single-cycle paths. axi_clk's
# period is exactly twice core_clk's.
set period(core_clk)  833.3
set period(axi_clk)  1666.6
create_clock -name core_clk -period $period(core_clk) [get_ports core_clk]
create_clock -name axi_clk  -period $period(axi_clk)  [get_ports axi_clk]

set_clock_uncertainty -setup 25.0 [get_clocks core_clk]
set_clock_uncertainty -setup 50.0 [get_clocks axi_clk]
set_clock_uncertainty -hold   8.0 [get_clocks {core_clk axi_clk}]

# ------------------------------------------------------------------------------
# PHY word clocks, one pair per lane
# ------------------------------------------------------------------------------

set period(rxclk_f)   853.3
set period(rxclk_h)  1706.6
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name rxclk_f_$lane -period $period(rxclk_f) [get_ports rxclk_f_$lane]
    create_clock -name rxclk_h_$lane -period $period(rxclk_h) [get_ports rxclk_h_$lane]
}

set_clock_uncertainty -setup 25.6 [get_clocks rxclk_f_*]
set_clock_uncertainty -setup 51.2 [get_clocks rxclk_h_*]
set_clock_uncertainty -hold   8.0 [get_clocks {rxclk_f_* rxclk_h_*}]
