# ==============================================================================
# scan_swap.tcl : replace flip-flops by their scan twins
# ==============================================================================

source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

# The swap rebuilds each flop under its own name with the same clock, data and
# output nets. SE joins scan_en now. SI stays open until the chains are
# stitched after global placement.
set swapped 0
foreach pair [scan_candidates $block] {
    lassign $pair inst twin
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setOrient $orient
    $scan setLocation {*}$location
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "Scan swap: $swapped flops now scan flops, $plain flops stay plain"
