# ==============================================================================
# func_112.sdc : lane constraints at 56.25 GBd, release 3.0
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

# The rate mux passes rxclk_f. rxclk_h still runs and clocks its own side of
# the mux, up to its AND gate, so the clock-gating setup and hold checks of
# both enables at the mux's AND gates are timed; it is stopped at its gate's
# output, so that only rxclk_f clocks the word domain.
set_sense -type clock -stop_propagation -clocks [get_clocks rxclk_h] [get_pins u_clock.u_switch.u_gate_h/Y]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Ports and crossings
# ------------------------------------------------------------------------------

set word_clocks rxclk_f
source $here/drive.sdc
source $here/io.sdc
source $here/crossings.sdc
source $here/scan_idle.sdc
