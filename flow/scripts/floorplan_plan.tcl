# ==============================================================================
# floorplan_plan.tcl : sizes shared by the lane and top floorplans
# ==============================================================================

# Sizes in um. Rows are 0.27 um and sites 0.054 um wide.
set ::plan [dict create \
    site_width        0.054 \
    row_height        0.27 \
    core_margin       1.08 \
    macro_width       8.36 \
    macro_height      33.6 \
    strip_width       8.0 \
    pair_gap          1.0 \
    pair_count        16 \
    lane_count        8 \
    lane_gap          2.0 \
    port_strip        2.16 \
    select_band       9.18 \
    macro_halo        1.0 \
]

proc plan {key} {
    return [dict get $::plan $key]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_near {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# The macro row sets the width of the block: 16 pairs, each a macro, a strip
# and a macro, 1 um between pairs.
proc macro_row_width {} {
    set pair [expr {2 * [plan macro_width] + [plan strip_width]}]
    return [expr {[plan pair_count] * $pair + ([plan pair_count] - 1) * [plan pair_gap]}]
}

# The lane is as wide as its share of the macro row, on whole sites.
proc lane_die_width {} {
    set share [expr {([macro_row_width] - ([plan lane_count] - 1) * [plan lane_gap]) / [plan lane_count]}]
    return [snap_up $share [plan site_width]]
}

# A third of M7 stays free for the chip's PHY control routes: one vertical
# routing blockage of a third of the period in every period from the core's
# west edge. The top's M7 straps stand in the other two thirds.
dict set ::plan m7_period   10.8
dict set ::plan m7_reserved 3.6
dict set ::plan m7_strap_offset 6.0
