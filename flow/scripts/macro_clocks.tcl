# ==============================================================================
# macro_clocks.tcl : take the SRAM clock pins off the tree builder
# ==============================================================================

# The tree builder gathers macro clock pins into a tree of their own, which
# clocks the SRAMs well before the registers that feed them. Their pins are
# taken off their nets here and put back once the tree stands, so that each
# SRAM hangs behind its clock gate on the register tree.
set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CTS_DETACH_MASTERS)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
            continue
        }
        lappend ::detached_clock_pins [list $iterm $net]
        $iterm disconnect
    }
}
puts "macro_clocks: [llength $::detached_clock_pins] SRAM clock pins taken off their nets"
