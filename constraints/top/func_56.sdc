# ==============================================================================
# func_56.sdc : top constraints at 28.125 GBd, release 3.0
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

# scan_clk stops at the test clock muxes. The lanes' views have no test_mode
# arcs and take their scan_clk pins as they come, so the port is held low.
set_case_analysis 0 [get_ports scan_clk]

# Every lane runs on rxclk_h. A lane's Liberty view has no pins for its rate
# mux enables, so the arcs of rxclk_f are cut at the view's clock pin. Left
# in, they would time the PHY pins and the trigger at the wrong rate.
set_disable_timing -from rxclk_f [get_cells {u_lane_?}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Ports and crossings
# ------------------------------------------------------------------------------

# Flat timing (flat.sdc) times the lanes' rate mux gating checks, as the
# lane's own modes of this release do.
set rate_gating_checks 1
set word_clocks rxclk_h
source $here/drive.sdc
source $here/io.sdc
source $here/crossings.sdc
source $here/scan_idle.sdc
