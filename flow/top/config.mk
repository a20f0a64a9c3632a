# ==============================================================================
# config.mk : top level flow settings
# ==============================================================================

export DESIGN_NAME       = redshank
export DESIGN_NICKNAME   = top

include $(REPO)/flow/common.mk

export SDC_FILE          = $(REPO)/constraints/top/flow.sdc

# ------------------------------------------------------------------------------
# Views of the lane and of the SRAM macro
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS   = $(LANE_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS   = $(LANE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY   = fake.*|redshank_lane

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Standard cells and SRAM macros over the core less the lane outlines.
export CORE_UTILIZATION    = 52
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/top_floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/m7_reserve.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62

# The lane view has no checks on its reset and test_mode pins, and the top
# SDC gives those ports no delay, so their endpoints are listed, not fatal,
# until the constraints time them.
export PLACE_OPEN_ENDPOINTS = 1
export MAX_ROUTING_LAYER = M7
