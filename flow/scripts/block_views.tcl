# ==============================================================================
# block_views.tcl : timing view of a routed block at one corner
# ==============================================================================

# One corner a session: with several loaded, each view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# The view leaves out the port drivers, whose delay would count into every
# arc, and the tree is built, so the rate mux clocks are defined.
set ::lane_view 1
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# The top derates the lane's arcs by its own OCV, so the view carries none.
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_NAME) \
    $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

report_clock_latency -digits 1 > $::env(VIEW_DIR)/$::env(VIEW_CORNER)_clocks.txt
