# ==============================================================================
# io.sdc : lane port budgets by interface
# ==============================================================================

# ------------------------------------------------------------------------------
# PHY data and trigger, on the word clock
# ------------------------------------------------------------------------------

# The PHY launches at the edge on the lane's clock pin, so these delays count
# from the ideal edge and not from the mean register arrival. Data may change
# at that edge, and the lane meets hold by its own delay cells.
set phy_inputs [get_ports {phy_symbols[*] phy_samples[*]}]
foreach clock $word_clocks {
    set outside [expr {0.35 * $period($clock)}]
    set_input_delay  -clock $clock -max $outside -add_delay $phy_inputs
    set_input_delay  -clock $clock -min 0.0      -add_delay $phy_inputs
    set_output_delay -clock $clock -max $outside -add_delay [get_ports err_trigger]
    set_output_delay -clock $clock -min 0.0      -add_delay [get_ports err_trigger]
}

# ------------------------------------------------------------------------------
# Register bus, on axi_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival axi_clk]
set csr_inputs  [get_ports {csr_sel csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_rdata[*] csr_ack csr_err}]
set_input_delay  {*}$outside -max [expr {0.70 * $period(axi_clk)}] $csr_inputs
set_input_delay  {*}$outside -min 0.0                              $csr_inputs
set_output_delay {*}$outside -max [expr {0.70 * $period(axi_clk)}] $csr_outputs
set_output_delay {*}$outside -min 0.0                              $csr_outputs

# ------------------------------------------------------------------------------
# Sample bus, on core_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]
set smp_outputs [get_ports {smp_data[*] smp_valid}]
set_output_delay {*}$outside -max [expr {0.60 * $period(core_clk)}] $smp_outputs
set_output_delay {*}$outside -min 0.0                               $smp_outputs
