# ==============================================================================
# top_place_names.tcl : top port net names, then the placement report
# ==============================================================================

# Synthesis named the net of lane 7's scan outputs after the top's scan_out
# ports. Stitching hung each port on the last top flop of its chain, so a
# netlist writer would join the two nets by their common name. The old nets
# are renamed.
set block [ord::get_db_block]
set renamed 0
foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && [$port getNet] ne $net} {
        $net rename "scan_lane_[string map {[ _ ] {}} $name]"
        incr renamed
    }
}
puts "Port net names: $renamed nets renamed"

source $::env(FLOW_SCRIPTS)/place_report.tcl
