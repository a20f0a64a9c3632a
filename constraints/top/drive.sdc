# ==============================================================================
# drive.sdc : top port drivers and loads
# ==============================================================================

# Clock drivers follow the data drivers, which they replace on the clock ports.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
    [get_ports {core_clk axi_clk rxclk_f_* rxclk_h_* scan_clk}]
set_load 4.0 [all_outputs]
