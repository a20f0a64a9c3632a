# ==============================================================================
# func_56.sdc : lane constraints at 28.125 GBd, release 3.0
# ==============================================================================

set here [file dirname [info script]]
source /opt/signoff/sdc.tcl
source $here/clocks_3_0.sdc
source $here/variation.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: every test clock mux passes its functional clock and the
# scan flops load D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The rate mux passes rxclk_h. Its enables come from flops, so the applied
# rate is stated on the inputs of its AND gates.
set_case_analysis 1 [get_pins u_clock.u_switch.u_gate_h/B]
set_case_analysis 0 [get_pins u_clock.u_switch.u_gate_f/B]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Ports and crossings
# ------------------------------------------------------------------------------

set word_clocks rxclk_h
source $here/drive.sdc
source $here/io.sdc
source $here/crossings.sdc
source $here/scan_idle.sdc
