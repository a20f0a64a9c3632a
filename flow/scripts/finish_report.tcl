# ==============================================================================
# finish_report.tcl : timing on extracted wires, each corner its own
# ==============================================================================

# The flow reads the extracted file once for all corners, so each corner
# reads it again under its own name.
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
set report_stage 6_final
source $::env(FLOW_SCRIPTS)/stage_report.tcl
