# ==============================================================================
# congestion_picture.tcl : global-route congestion grid of a placed DEF
# ==============================================================================

# The grid comes from this tool's own global route of the saved placement,
# on the layers and capacity settings of the flow's global route stage. It
# is written as a table, with the outlines of the blocks and macros, and
# drawn by heatmap_png.py.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

source $::env(FLOW_SCRIPTS)/grt_setup.tcl
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $::env(PICTURE_STEM).rpt

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(PICTURE_STEM).csv

# Outlines in um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(PICTURE_STEM).boxes w]
set die [$block getDieArea]
puts $handle [format "die %.3f %.3f %.3f %.3f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $handle [format "block %.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {expr {$value / double($dbu)}}]]
    }
}
close $handle
exit
