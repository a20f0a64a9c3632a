# ==============================================================================
# top_views.tcl : timing view of the routed top at one corner
# ==============================================================================

# One corner a session, as for the lane: with several loaded, each view takes
# the slow corner's clock-to-output, which hides hold misses in the chip.
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# The view leaves out the port drivers, whose delay would count into every
# arc. The top's constraints set them unconditionally, so the command does
# nothing while they are read.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
read_spef $::env(VIEW_SPEF)

# The chip derates the block's arcs by its own OCV. Only the SRAM keeps the
# surplus derate of its typical view, which stands in at every corner.
unset_timing_derate
set macro [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.95 $macro
set_timing_derate -cell_delay -late  1.05 $macro
set_timing_derate -cell_check -early 1.05 $macro
set_timing_derate -cell_check -late  1.05 $macro
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_NAME) \
    $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib

report_clock_latency -digits 1 > $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER)_clocks.txt
