# ==============================================================================
# lane_clocks.tcl : lane word clock trees, one mode and corner
# ==============================================================================

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set stem   $::env(CLOCK_OUT)/${mode}_$corner
file mkdir $::env(CLOCK_OUT)
file delete -force $stem.clocks.txt $stem.slews.txt

# ------------------------------------------------------------------------------
# Routed lane
# ------------------------------------------------------------------------------

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design redshank_lane
read_spef $::env(CLOCK_SPEF)

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source scripts/clock_trees.tcl
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
    source $::env(CLOCK_SDC)
} else {
    source constraints/lane/$mode.sdc
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

measure_clock_trees $mode $corner $::env(CLOCK_TREES) $stem
