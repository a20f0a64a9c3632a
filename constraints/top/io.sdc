# ==============================================================================
# io.sdc : top port budgets by interface
# ==============================================================================

# ------------------------------------------------------------------------------
# AXI4-Lite, on axi_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$outside -max 890.0 $axi_inputs
set_input_delay  {*}$outside -min   0.0 $axi_inputs
set_output_delay {*}$outside -max 890.0 $axi_outputs
set_output_delay {*}$outside -min   0.0 $axi_outputs

# ------------------------------------------------------------------------------
# PHY data and triggers, on each lane's word clock
# ------------------------------------------------------------------------------

# The PHY launches at the edge on the lane's clock pin, so these delays count
# from the ideal edge and not from a mean register arrival. Lane k takes
# phy_symbols[96k +: 96] and phy_samples[48k +: 48].
for {set lane 0} {$lane < 8} {incr lane} {
    set phy_inputs {}
    for {set bit 0} {$bit < 96} {incr bit} {
        lappend phy_inputs "phy_symbols\[[expr {96 * $lane + $bit}]\]"
    }
    for {set bit 0} {$bit < 48} {incr bit} {
        lappend phy_inputs "phy_samples\[[expr {48 * $lane + $bit}]\]"
    }
    set phy_inputs [get_ports $phy_inputs]
    set trigger [get_ports "err_trigger\[$lane\]"]
    foreach rate $word_clocks {
        set clock ${rate}_$lane
        set outside [expr {0.35 * $period($rate)}]
        set_input_delay  -clock $clock -max $outside -add_delay $phy_inputs
        set_input_delay  -clock $clock -min 0.0      -add_delay $phy_inputs
        set_output_delay -clock $clock -max $outside -add_delay $trigger
        set_output_delay -clock $clock -min 0.0      -add_delay $trigger
    }
}
