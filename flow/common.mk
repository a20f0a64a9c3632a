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

# Thin and fractional drives crowd pins. SDF* come only from the scan swap,
# ICG* only from the RTL. DFFHQx4 and DFFLQx4 have no scan twin.
export FLOW_DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# ------------------------------------------------------------------------------
# Timing setup for every stage
# ------------------------------------------------------------------------------

export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/corner.tcl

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
