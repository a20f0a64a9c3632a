# ==============================================================================
# common.mk : flow settings shared by the lane and the top
# ==============================================================================

export PLATFORM          = asap7
export FLOW_SCRIPTS      = $(REPO)/flow/scripts

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# RVT first: it gives the flops, clock buffers and taps. Synthesis mixes all
# three, SLVT at most a quarter of the cells.
export ASAP7_USE_VT      = RVT LVT SLVT
export CORNER            = WC

# Setup is repaired at the slow corner and hold at both. Views of macros and
# blocks come from the level's config (BLOCK_SLOW_LIBS, BLOCK_FAST_LIBS).
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(BLOCK_FAST_LIBS)

# Thin and fractional drives crowd pins. SDF* come only from the scan swap,
# ICG* only from the RTL. DFFHQx4 and DFFLQx4 have no scan twin.
export FLOW_DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# ------------------------------------------------------------------------------
# Timing setup for every stage
# ------------------------------------------------------------------------------

export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/corner.tcl

# The flow keeps its own flattened copy of the SDC, and the hooks read the
# source again once the tree is built.
export FLOW_SDC          = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL        = $(FLOW_SCRIPTS)/tapcell.tcl
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_report.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4

# ------------------------------------------------------------------------------
# Repair after placement
# ------------------------------------------------------------------------------

export POST_RESIZE_TCL   = $(FLOW_SCRIPTS)/place_repair.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Repair runs in the hook, on constraints read again against the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(FLOW_SCRIPTS)/cts_repair.tcl

# Hold repair after the tree buffers with SLVT cells alone.
export HOLD_DONT_USE     = BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Repair on the global routes runs in the hook.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The router's own mending follows detailed routing as a hook of the tools
# (tools/tools.mk).
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_SCRIPTS)/route_setup.tcl
export ROUTE_BAND_ADJUSTMENTS ?=
export ROUTE_MACRO_ADJUSTMENTS ?=
export MACRO_PIN_MASTERS     ?=

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Rerouted guides and detailed wires move the clock trees, and the top's
# shift paths lost their hold on the way (-72.6 ps at FF in run
# top_route_04). The ECO repairs with the margins and hold cells of the
# clock tree stage. Violations that it leaves fail the stage unless this
# file lists them with a reason.
export ECO_WAIVERS           = $(REPO)/flow/$(DESIGN_NICKNAME)/eco_waivers.txt

# The specification allows 25% of the cells in SLVT. Buffers with 30 ps of
# setup slack or more go to LVT until the share is half a point under it.
export ECO_SLVT_PERCENT      = 24.5
export ECO_SLVT_SLACK        = 30

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/finish_report.tcl
