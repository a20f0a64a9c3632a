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
foreach script $::env(TREE_SDC_EXTRA) {
    source $script
}

estimate_parasitics -placement
set report_stage 4_tree
source $::env(FLOW_SCRIPTS)/stage_report.tcl

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report_stage 4_cts
source $::env(FLOW_SCRIPTS)/stage_report.tcl
