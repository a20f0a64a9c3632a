# ==============================================================================
# grt_repair.tcl : repair on the global routes, hold without cost to setup
# ==============================================================================

# The flow's own repair here fixes setup and hold in one call. Its hold part
# moved cells to make room in the full strips and took the increment path
# from +25.8 ps to -58.9 ps (run top_grt_02). Setup is repaired again after
# hold instead, and hold buffers are SLVT as after the tree.
estimate_parasitics -global_routing
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

set_dont_use $::env(HOLD_DONT_USE)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_use $::env(HOLD_DONT_USE)

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
set report_stage 5_grt
source $::env(FLOW_SCRIPTS)/stage_report.tcl
