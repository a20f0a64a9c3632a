# ==============================================================================
# grt_report.tcl : timing on the global routes
# ==============================================================================

estimate_parasitics -global_routing
set report_stage 5_grt
source $::env(FLOW_SCRIPTS)/stage_report.tcl
