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

# ------------------------------------------------------------------------------
# Repair after placement
# ------------------------------------------------------------------------------

export PLACE_SETUP_MARGIN = 10
export TNS_END_PERCENT    = 100

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The word clock passes the rate mux and two test muxes, about 115 ps, before
# its tree of 6,750 sinks. With RVT buffers it reached 442 ps at SS, over the
# 350 ps limit, so the tree is built from SLVT buffers. Skew is held to 60 ps
# of the 80 ps limit, the rest left to routing.
export CTS_ARGS           = -max_skew 60 -root_buf BUFx24_ASAP7_75t_SL \
                            -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

export GRT_LAYER_ADJUSTMENTS = M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.25

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

export OR_SEED           = 1
