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

# The lane comes routed, with a timing view per corner. The SRAM has a
# typical view only, which stands in at both corners.
SRAM_LIB                 = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS   = $(LANE_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS   = $(LANE_VIEWS)/redshank_lane_SS.lib $(SRAM_LIB)
export BLOCK_SLOW_LIBS   = $(LANE_VIEWS)/redshank_lane_SS.lib $(SRAM_LIB)
export BLOCK_FAST_LIBS   = $(LANE_VIEWS)/redshank_lane_FF.lib $(SRAM_LIB)
export ADDITIONAL_GDS    = $(LANE_GDS)
export GDS_ALLOW_EMPTY   = fake.*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Standard cells and SRAM macros over the core less the lane outlines.
export CORE_UTILIZATION    = 52
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/top_floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/top_pdn.tcl
# The M7 reservation stands before the grid is built, so that the straps
# that join the SRAM grids to M7 keep out of it (12 did, run top_route_06).
export PRE_PDN_TCL         = $(FLOW_SCRIPTS)/m7_reserve.tcl
# Rows stop two rows short of a lane or SRAM edge above or below, where no
# pin needs the room, so that the port strip and the select band keep their
# rows with less height.
export MACRO_ROWS_HALO_Y   = 0.54

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62

# test_mode is held by case analysis in every mode and left free in the flow,
# so that repair pads the shift paths. The lane view checks only hold on its
# test_mode pin, which is therefore never a timed endpoint.
export PLACE_OPEN_ENDPOINTS = u_lane_*/test_mode

export MAX_ROUTING_LAYER = M7

# The scan_out ports are stitched to the chain ends, and the nets that took
# their names in synthesis are renamed before the placement report.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place_names.tcl

# ------------------------------------------------------------------------------
# Repair after placement
# ------------------------------------------------------------------------------

export PLACE_SETUP_MARGIN = 10
export TNS_END_PERCENT    = 100

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree reaches each lane's core_clk and axi_clk pins early by the lane's
# own latency, which the lane's view gives. Each SRAM clock pin stays on its
# clock gate's net, so no macro tree forms: taken off the tree builder and
# put back, they came 195 ps late behind an unbuffered gate (run top_cts_01).
# SLVT buffers keep the trunk from the north edge to the far lanes within the
# top's 400 ps share.
export CTS_ARGS           = -max_skew 60 -root_buf BUFx24_ASAP7_75t_SL \
                            -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The select band carries the lanes' buses and each slot's read data from
# its far pair of SRAMs, east to west on M2, M4 and M6. With a quarter of
# every layer held back it overflowed by 2,553 tracks (run top_grt_01); the
# detailed router needs far less, since the lane routed clean from 29% use.
export GRT_LAYER_ADJUSTMENTS = M2 0.15 M3 0.1 M4 0.1 M5 0.1 M6 0.05 M7 0.1

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

export OR_SEED            = 1

# The guides are routed again with more held back in the select band, and
# the SRAM pins are reached on M4 from outside the macro (run top_route_02).
# With the top's logic in the band and the strips, the shares of 0.4, 0.4
# and 0.3 pushed the through traffic onto M5 and M6 over the middle SRAMs,
# where 169 markers stayed against their grid (run top_route_09).
export ROUTE_BAND_ADJUSTMENTS = M2 0.25 M4 0.25 M6 0.15
# Over the SRAMs their own grid takes more of M5 and M6 than global routing
# counts. Without a share held back there, a change of one M6 strap brought
# 217 markers back over the middle SRAMs (run top_route_12).
export ROUTE_MACRO_ADJUSTMENTS = M5 0.3 M6 0.5
export ROUTE_BAND_BELOW   = redshank_lane
export ROUTE_BAND_ABOVE   = fakeregfile_128x64
export MACRO_PIN_MASTERS  = fakeregfile_128x64
export MACRO_PIN_LAYER    = M5
export MACRO_PIN_DEPTH    = 0.1
