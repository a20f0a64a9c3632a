# ==============================================================================
# shift.sdc : top constraints for scan shift
# ==============================================================================

set here [file dirname [info script]]
source /opt/signoff/sdc.tcl
source $here/scan_clock.sdc
source $here/variation.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every test clock mux passes scan_clk and the scan flops load SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset released while it shifts. The resets are
# timed, with their removal checks, in both functional modes.
set_case_analysis 1 [get_ports {core_rst_n axi_rst_n rx_rst_n_*}]

# The functional clocks stop at the test clock muxes. The lanes' views have no
# test_mode arcs and take the clock pins as they come, so the functional
# clock ports are held low to stop them there too.
set_case_analysis 0 [get_ports {core_clk axi_clk rxclk_f_* rxclk_h_*}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Ports, on scan_clk
# ------------------------------------------------------------------------------

# Data ports other than the chains' own are timed against scan_clk too. The
# flops ignore them while shifting, and the loose budget keeps every port
# constrained without an exception.
source $here/drive.sdc
set outside [at_mean_arrival scan_clk]
set inputs  [get_ports {scan_in[*] s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                        s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready
                        phy_symbols[*] phy_samples[*]}]
set outputs [get_ports {scan_out[*] s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                        s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid err_trigger[*]}]
set_input_delay  {*}$outside -max [expr {0.30 * $period(scan_clk)}] $inputs
set_input_delay  {*}$outside -min 0.0                               $inputs
set_output_delay {*}$outside -max [expr {0.30 * $period(scan_clk)}] $outputs
set_output_delay {*}$outside -min 0.0                               $outputs
