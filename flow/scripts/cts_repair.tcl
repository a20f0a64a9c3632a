# ==============================================================================
# cts_repair.tcl : constraints on the built tree, then repair
# ==============================================================================

# The port budgets count from the registers' mean clock arrival, and the rate
# mux clocks exist only once the tree stands, so the constraints are read
# again before repair. The port delays from before the tree go first: those
# read again add to them and would leave the ideal edge timed as well.
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement
set report_stage 4_tree
source $::env(FLOW_SCRIPTS)/stage_report.tcl

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
# Hold delay has to track the SLVT tree from FF to SS. RVT buffers slow down
# 2.5 times from FF to SS against 1.4 times for the tree, so the 220 ps that
# the PHY inputs need at FF became 560 ps at SS and broke setup.
set_dont_use $::env(HOLD_DONT_USE)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_use $::env(HOLD_DONT_USE)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report_stage 4_cts
source $::env(FLOW_SCRIPTS)/stage_report.tcl
