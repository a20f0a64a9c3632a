# ==============================================================================
# eco_dump.tcl : cells and connections of the changed netlist
# ==============================================================================

# Links the synthesized netlist of the changed RTL and writes one line per
# instance (I), pin (P) and port (B), for the ECO's netlist merge.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]

foreach inst [$block getInsts] {
    puts $out [list I [$inst getName] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        puts $out [list P [$inst getName] [[$iterm getMTerm] getName] [$net getName] $direction]
    }
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        puts $out [list B [$bterm getName] [$net getName] [string tolower [$bterm getIoType]]]
    }
}
close $out
