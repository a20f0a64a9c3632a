# ==============================================================================
# place_repair.tcl : setup repair on the placed netlist
# ==============================================================================

# Ideal clocks still. Hold waits for the tree, since the PHY inputs need
# delay against the built insertion.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

set report_stage 3_repair
source $::env(FLOW_SCRIPTS)/stage_report.tcl
