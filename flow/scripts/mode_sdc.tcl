# ==============================================================================
# mode_sdc.tcl : one mode's constraints written out flat
# ==============================================================================

# Both corners are loaded, because an SDC keeps one reference pin for a
# port's -min and -max delays alike. The port budgets then count from the
# register nearest the mean clock arrival at each corner.
define_corners {*}$::env(MODE_CORNERS)
foreach corner $::env(MODE_CORNERS) {
    foreach lib $::env(MODE_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

# Hand-off netlist
read_verilog $::env(MODE_NETLIST)
link_design $::env(MODE_DESIGN)

# The clock arrivals that place the port budgets need the extracted wires,
# and the port loads that the constraints set need them read again.
read_spef $::env(MODE_SPEF)
set ::clock_tree_built 1
source $::env(MODE_SDC)
read_spef $::env(MODE_SPEF)

write_sdc -no_timestamp -digits 4 $::env(MODE_OUT)
