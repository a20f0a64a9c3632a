# ==============================================================================
# mode_sdc.tcl : one mode's constraints written out flat
# ==============================================================================

# The slow corner alone is loaded. With both, each driving cell is written
# with the slow library's name, which the fast corner does not know.
read_db $::env(MODE_DB)
foreach lib $::env(MODE_LIBS) {
    read_liberty $lib
}

# The clock arrivals that place the port budgets need the extracted wires,
# and the port loads that the constraints set need them read again.
read_spef $::env(MODE_SPEF)
set ::clock_tree_built 1
source $::env(MODE_SDC)
read_spef $::env(MODE_SPEF)

write_sdc -digits 4 $::env(MODE_OUT)
