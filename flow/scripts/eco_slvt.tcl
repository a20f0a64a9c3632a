# ==============================================================================
# eco_slvt.tcl : SLVT share brought under its limit
# ==============================================================================

# Share of SLVT cells among the logic cells, as the layout check counts it.
proc slvt_share {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match {TAPCELL*} [$master getName]]
            || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
            continue
        }
        incr cells
        if {[string match {*_SL} [$master getName]]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / max($cells, 1)}]
}

# Worst setup and hold slack over every corner.
proc worst_slacks {} {
    set setup 1e30
    set hold 1e30
    foreach scene [sta::scenes] {
        set setup [expr {min($setup, [worst_slack -max -corner [$scene name]])}]
        set hold [expr {min($hold, [worst_slack -min -corner [$scene name]])}]
    }
    return [list $setup $hold]
}

# Hold buffers are SLVT after the tree, and with the port buffers they took
# the top past the 25% limit (25.7%, run top_signoff_03). Data buffers with
# the most setup slack go to LVT of the same size and footprint, so no wire
# moves. Each batch stays only while setup and hold keep the flow's margins
# at every corner, or do not get worse where they were below them.
proc limit_slvt_share {block limit} {
    set share [slvt_share $block]
    puts [format "eco: SLVT share %.2f%%, %s%% at most" $share $limit]
    if {$share <= $limit} {
        return 0
    }
    set db [ord::get_db]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(BUF\w+_ASAP7_75t)_SL$} $name -> stem]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set lvt [$db findMaster ${stem}_L]
        if {$lvt eq "NULL"} {
            continue
        }
        if {[string match {clk*} [$inst getName]]} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/Y]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e29 || $slack < $::env(ECO_SLVT_SLACK)} {
            continue
        }
        lappend candidates [list $slack $inst $lvt]
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    puts "eco: [llength $candidates] SLVT data buffers with at least $::env(ECO_SLVT_SLACK) ps of setup slack"

    lassign [worst_slacks] setup_before hold_before
    set setup_floor [expr {min($setup_before, $::env(SETUP_SLACK_MARGIN))}]
    set hold_floor [expr {min($hold_before, 0.0)}]
    set swapped 0
    set batch_size 50
    for {set first 0} {$first < [llength $candidates] && [slvt_share $block] > $limit} {incr first $batch_size} {
        set batch [lrange $candidates $first [expr {$first + $batch_size - 1}]]
        set undo {}
        foreach candidate $batch {
            lassign $candidate slack inst lvt
            lappend undo [list $inst [$inst getMaster]]
            $inst swapMaster $lvt
        }
        lassign [worst_slacks] setup hold
        if {$setup < $setup_floor || $hold < $hold_floor} {
            foreach item $undo {
                [lindex $item 0] swapMaster [lindex $item 1]
            }
            puts [format "eco: batch at %d taken back, setup %.1f ps, hold %.1f ps" $first $setup $hold]
            continue
        }
        incr swapped [llength $batch]
    }
    set share [slvt_share $block]
    puts [format "eco: %d buffers to LVT, SLVT share now %.2f%%" $swapped $share]
    if {$share > $limit} {
        error [format "eco: SLVT share %.2f%% stays over %s%%" $share $limit]
    }
    return $swapped
}
