# ==============================================================================
# lane_pins.tcl : lane pins from the data flow
# ==============================================================================

source $::env(FLOW_SCRIPTS)/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set middle [expr {$die_width / 2}]
set edge_keepout 1.0

# ------------------------------------------------------------------------------
# South edge: PHY data, clocks and trigger
# ------------------------------------------------------------------------------

# Each of the eight samples sits beside the six symbols that it belongs to,
# so the capture flops of one slice of the word stay together. The PHY
# clocks, the rx reset and the trigger sit in the middle of the edge.
set south {}
for {set sample 0} {$sample < 8} {incr sample} {
    if {$sample == 4} {
        lappend south rxclk_f rx_rst_n err_trigger rxclk_h
    }
    for {set bit [expr {12 * $sample}]} {$bit < 12 * $sample + 12} {incr bit} {
        lappend south "phy_symbols\[$bit\]"
    }
    for {set bit [expr {6 * $sample}]} {$bit < 6 * $sample + 6} {incr bit} {
        lappend south "phy_samples\[$bit\]"
    }
}
place_pin_row $south south $edge_keepout [expr {$die_width - $edge_keepout}]

# ------------------------------------------------------------------------------
# North edge: register bus west, core clocks in the middle, samples east
# ------------------------------------------------------------------------------

set register_bus [concat csr_sel csr_write [port_bits csr_addr*] [port_bits csr_wdata*] \
                         [port_bits csr_rdata*] csr_ack csr_err]
set core_clocks {axi_clk axi_rst_n core_rst_n core_clk}
set sample_bus [concat smp_valid [port_bits smp_data*]]

set clock_span 2.0
place_pin_row $register_bus north $edge_keepout [expr {$middle - $clock_span}]
place_pin_row $core_clocks north [expr {$middle - $clock_span}] [expr {$middle + $clock_span}]
place_pin_row $sample_bus north [expr {$middle + $clock_span}] [expr {$die_width - $edge_keepout}]

# ------------------------------------------------------------------------------
# West and east edges: scan
# ------------------------------------------------------------------------------

# Chain k runs west to east through the k-th band of the lane from the
# south, so scan_in[k] and scan_out[k] stand at the middle of band k.
set chains [llength [port_bits scan_in*]]
set band [expr {$die_height / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set along [expr {($chain + 0.5) * $band}]
    place_pin_row [list "scan_in\[$chain\]"] west [expr {$along - 0.5}] [expr {$along + 0.5}]
    place_pin_row [list "scan_out\[$chain\]"] east [expr {$along - 0.5}] [expr {$along + 0.5}]
}

set scan_controls {scan_clk scan_en test_mode}
set half [expr {$die_height / 2}]
place_pin_row $scan_controls west [expr {$half + 0.6}] [expr {$half + 2.4}]
