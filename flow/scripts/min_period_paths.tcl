# ==============================================================================
# min_period_paths.tcl : paths that set a view's minimum periods
# ==============================================================================

# Run on a routed block with the view's own setting (block_views.tcl): the
# minimum period that the timing view gives each clock, and the register
# paths within core_clk and axi_clk that need the most of it, and the
# half-cycle checks that set the word clocks' minimum periods. scan_clk's minimum period
# is set by the same paths, clocked by scan_clk with its larger setup
# uncertainty.
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
set ::lane_view 1
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_clock_min_period -clocks [get_clocks {core_clk axi_clk rxclk_f rxclk_h scan_clk}]

# ------------------------------------------------------------------------------
# Register paths within each clock
# ------------------------------------------------------------------------------

foreach clock {core_clk axi_clk} {
    set clock_period [get_property [get_clocks $clock] period]
    set shown 0
    foreach path [find_timing_paths -path_delay max -from [all_registers -clock $clock] \
                      -to [all_registers -data_pins] -group_path_count 200 -endpoint_path_count 1] {
        if {[get_name [$path source_clk]] ne $clock || [get_name [$path target_clk]] ne $clock
            || [$path check_role] ne "setup"} {
            continue
        }
        puts [format "%-8s needs %7.1f ps, slack %6.1f ps: %s -> %s" $clock \
            [expr {$clock_period - [get_property $path slack]}] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {[incr shown] == 3} {
            break
        }
    }
}

# ------------------------------------------------------------------------------
# Half-cycle checks of the word clocks
# ------------------------------------------------------------------------------

# The rate mux's enable flops launch on the falling edge into the mux's AND
# gates, whose gating check falls on the next rising edge. Such a path
# needs twice its share of the half period.
foreach clock {rxclk_f rxclk_h} {
    set clock_period [get_property [get_clocks $clock] period]
    foreach path [find_timing_paths -path_delay max -from [get_clocks $clock] -to [get_clocks $clock] \
                      -group_path_count 50 -endpoint_path_count 1] {
        if {[$path check_role] ne "clock gating setup"} {
            continue
        }
        puts [format "%-8s needs %7.1f ps, gating slack %6.1f ps: %s -> %s" $clock \
            [expr {$clock_period - 2 * [get_property $path slack]}] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        break
    }
}

