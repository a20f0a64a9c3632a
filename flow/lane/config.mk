# ==============================================================================
# config.mk : lane partition flow settings
# ==============================================================================

export DESIGN_NAME       = redshank_lane
export DESIGN_NICKNAME   = lane

include $(REPO)/flow/common.mk

export SDC_FILE          = $(REPO)/constraints/lane/flow.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The floorplan hook turns this into the lane outline, with the width set by
# the top's macro row.
export CORE_UTILIZATION  = 58
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/lane_floorplan.tcl
export FOOTPRINT_TCL     = $(FLOW_SCRIPTS)/lane_pins.tcl
export PDN_TCL           = $(FLOW_SCRIPTS)/lane_pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY     = 0.66
export MAX_ROUTING_LAYER = M6
