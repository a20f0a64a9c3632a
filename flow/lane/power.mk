# ==============================================================================
# power.mk : release 2.0 lane flow settings
# ==============================================================================

include $(REPO)/flow/lane/config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Release 1.3's die is 49.572 x 170.91 um. The clock gates add cells, which
# at the stock utilization would make the die one row taller, so the height
# is held and the utilization rises instead.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/lane_outline.tcl
export LANE_DIE_HEIGHT   = 170.91
