# ==============================================================================
# shift.sdc : lane constraints for scan shift
# ==============================================================================

set here [file dirname [info script]]
source /opt/signoff/sdc.tcl
source $here/scan_clock.sdc
source $here/variation.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every test clock mux passes scan_clk and the scan flops load SI.
# The functional clocks stop at the muxes and are left undefined.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset released while it shifts. The resets are
# timed, with their removal checks, in both functional modes.
set_case_analysis 1 [get_ports {rx_rst_n core_rst_n axi_rst_n}]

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
set inputs  [get_ports {scan_in[*] phy_symbols[*] phy_samples[*] csr_sel csr_write csr_addr[*]
                        csr_wdata[*]}]
set outputs [get_ports {scan_out[*] err_trigger smp_data[*] smp_valid csr_rdata[*] csr_ack
                        csr_err}]
set_input_delay  {*}$outside -max [expr {0.30 * $period(scan_clk)}] $inputs
set_input_delay  {*}$outside -min 0.0                               $inputs
set_output_delay {*}$outside -max [expr {0.30 * $period(scan_clk)}] $outputs
set_output_delay {*}$outside -min 0.0                               $outputs
