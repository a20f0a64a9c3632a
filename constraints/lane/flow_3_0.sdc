# ==============================================================================
# flow_3_0.sdc : lane constraints for synthesis, placement and repair, release 3.0
# ==============================================================================

set here [file dirname [info script]]
source /opt/signoff/sdc.tcl
source $here/clocks_3_0.sdc
source $here/scan_clock.sdc
source $here/variation.sdc

# ------------------------------------------------------------------------------
# Rate mux
# ------------------------------------------------------------------------------

# Both rates pass the rate mux, as two clocks on its output, so that repair
# sees the word clock domain at each rate. The tree builder stops at two
# clocks on one pin, so they are created only once the tree is built. Before
# that rxclk_f and rxclk_h both pass the mux, and the crossing bounds cover
# the mixed pairs.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set word_pin [get_pins u_clock.u_switch.u_merge/Y]
    create_generated_clock -name rxclk_f_mux -source [get_ports rxclk_f] -master_clock rxclk_f \
        -divide_by 1 -combinational $word_pin
    create_generated_clock -name rxclk_h_mux -source [get_ports rxclk_h] -master_clock rxclk_h \
        -divide_by 1 -combinational -add $word_pin
    # The glitch-free mux passes one rate at a time.
    set_clock_groups -physically_exclusive -group rxclk_f_mux -group rxclk_h_mux
}

# ------------------------------------------------------------------------------
# Test clock muxes
# ------------------------------------------------------------------------------

# test_mode and scan_en are left free, so that repair also fixes hold on the
# shift paths. Each clock root passes scan_clk or its functional clock, never
# both.
set_clock_groups -physically_exclusive -group scan_clk \
    -group [get_clocks {core_clk axi_clk rxclk_f* rxclk_h*}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Ports and crossings
# ------------------------------------------------------------------------------

set word_clocks {rxclk_f rxclk_h}
source $here/drive.sdc
source $here/io.sdc
source $here/crossings.sdc

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max [expr {0.30 * $period(scan_clk)}] [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0.0                               [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.30 * $period(scan_clk)}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0                               [get_ports {scan_out[*]}]

# The shift mode times the data inputs against scan_clk as well. They are
# added here so that hold repair also pads those paths, which the functional
# budgets alone leave a few ps short at FF.
set shift_inputs [get_ports {phy_symbols[*] phy_samples[*] csr_sel csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$outside -max [expr {0.30 * $period(scan_clk)}] -add_delay $shift_inputs
set_input_delay {*}$outside -min 0.0                               -add_delay $shift_inputs

# ------------------------------------------------------------------------------
# Cross-rate PHY inputs
# ------------------------------------------------------------------------------

# The crossing bound times a PHY input launched by rxclk_h (597.3 ps of
# delay) against rxclk_f (853.3 ps), which leaves 256 ps for a path that
# needs about 380 ps of hold delay. The PHY sends at one rate at a time and
# the mode constraints time each rate alone, so repair after the tree skips
# that setup check. The lane's timing views are written without it.
if {[info exists ::clock_tree_built] && $::clock_tree_built
    && !([info exists ::lane_view] && $::lane_view)} {
    set_false_path -setup -from [get_clocks rxclk_h] -through [get_ports {phy_symbols[*] phy_samples[*]}] \
        -to [get_clocks rxclk_f*]
}
