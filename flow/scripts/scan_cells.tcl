# ==============================================================================
# scan_cells.tcl : scan twins of the kit's flip-flops
# ==============================================================================

# DFFHQNxN and DFFLQNxN have the scan twins SDFHxN and SDFLxN, with the same
# clock, data and QN pins. Flops with an asynchronous set or clear have none,
# and the clock switch's enable flops stay plain on purpose: they must keep
# their state while the chains shift.

set ::scan_plain_patterns {u_clock.u_switch.*}

proc scan_twin_name {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
        return SDF${edge}x${drive}_ASAP7_75t_${vt}
    }
    return ""
}

proc scan_stays_plain {inst_name} {
    foreach pattern $::scan_plain_patterns {
        if {[string match $pattern $inst_name]} {
            return 1
        }
    }
    return 0
}

# Flops that the swap turns into scan flops, as {inst twin_master}.
proc scan_candidates {block} {
    set db [ord::get_db]
    set result {}
    foreach inst [$block getInsts] {
        set twin [scan_twin_name [[$inst getMaster] getName]]
        if {$twin eq "" || [scan_stays_plain [$inst getName]]} {
            continue
        }
        lappend result [list $inst [$db findMaster $twin]]
    }
    return $result
}

# Standard-cell area with every candidate counted at its scan twin's size.
proc scan_cell_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set twins {}
    foreach pair [scan_candidates $block] {
        lassign $pair inst master
        dict set twins [$inst getName] $master
    }
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[dict exists $twins [$inst getName]]} {
            set master [dict get $twins [$inst getName]]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}
