# ==============================================================================
# drive.sdc : lane port drivers and loads
# ==============================================================================

# Clock drivers follow the data drivers, which they replace on the clock ports.
# A Liberty view of the lane is written with ::lane_view set, because the view
# would otherwise count the clock port's driver into every arc.
if {![info exists ::lane_view] || !$::lane_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
        [get_ports {core_clk axi_clk rxclk_f rxclk_h scan_clk}]
}
set_load 4.0 [all_outputs]
