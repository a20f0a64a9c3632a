# ==============================================================================
# metal_change.tcl : metal-only change of a routed database, made from spares
# ==============================================================================

# The released database (5_0_start) keeps every cell where it is, fill
# included. The change's logic (METAL_MAP) is made from unused spare gates:
# their inputs leave the tie net for the logic's nets, their outputs drive
# new nets, and the pins that the change moves leave their old nets. Only
# the nets whose pins change are routed again. Timing is mended with spare
# buffers and routing alone, at the ends that miss.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_TOOL_TCL)
source $::env(ECO_NETLIST_TCL)
set ::change_name metal
source $::env(FLOW_SCRIPTS)/change_procs.tcl
load_design 5_0_start.odb 5_0_start.sdc

set table  $::env(REPORTS_DIR)/5_4_metal.txt
set map    $::env(REPORTS_DIR)/5_4_metal_map.txt
set start  [clock seconds]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
file delete -force $table $map $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_metal_failed.odb

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)

extract_corners
check_violations $table "released database"
set cells_start [cell_states $block]
set nets_start [net_pins $block]

source $::env(FLOW_SCRIPTS)/grt_setup.tcl
global_route -start_incremental

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# The map names cells as synthesis wrote them; the database may hold the
# brackets escaped.
proc find_inst {name} {
    foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "metal_change: no cell $name"
}

proc find_net {name} {
    foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$::block findNet $form]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "metal_change: no net $name"
}

proc find_iterm {reference} {
    set slash [string last / $reference]
    set inst [find_inst [string range $reference 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "metal_change: no pin $reference"
    }
    return $iterm
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Function of a spare's master, as the inventory gives it: NAND2, INV, HB1.
proc spare_function {master} {
    regsub {_ASAP7_.*$} $master {} base
    regexp {^(.+?)x(p?[0-9]+(p[0-9]+)?)[A-Za-z]*$} $base - base
    return $base
}

# ------------------------------------------------------------------------------
# Spares and registers
# ------------------------------------------------------------------------------

# A spare is unused while each input is on its group's tie net and its
# output on no net.
proc spare_unused {inst} {
    regexp {^spare_g([0-9]+)_} [$inst getName] - group
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni [list spare_g${group}_tielo spare_g${group}_tiehi]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

set spares [dict create]
set kinds_planned {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_([a-z0-9_]+)_([0-9]+)$} [$inst getName] - group kind number]} {
        set box [$inst getBBox]
        dict set spares [$inst getName] [list $group $kind \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [spare_unused $inst]]
        if {$kind ni {tielo tiehi}} {
            lappend kinds_planned $kind
        }
    }
}
set kinds_planned [lsort -unique $kinds_planned]

set registers {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Unused spares of a group by kind.
proc group_unused {group} {
    set unused [dict create]
    dict for {name spare} $::spares {
        lassign $spare spare_group kind x y free
        if {$spare_group eq $group && $free && $kind ni {tielo tiehi}} {
            dict lappend unused $kind $name
        }
    }
    return $unused
}

proc group_complete {group} {
    set unused [group_unused $group]
    foreach kind $::kinds_planned {
        if {![dict exists $unused $kind]} {
            return 0
        }
    }
    return 1
}

proc groups {} {
    set names {}
    dict for {name spare} $::spares {
        lappend names [lindex $spare 0]
    }
    return [lsort -unique $names]
}

# Reach of a register to a group: the largest distance to one of the group's
# cells, as the spare check measures it.
set reach_table [dict create]
foreach group [groups] {
    set centres {}
    dict for {name spare} $spares {
        if {[lindex $spare 0] eq $group} {
            lappend centres [lrange $spare 2 3]
        }
    }
    set column {}
    foreach register $registers {
        lassign $register name x y
        set far 0
        foreach centre $centres {
            set far [expr {max($far, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
        }
        lappend column $far
    }
    dict set reach_table $group $column
}

# Worst reach over the registers to the complete groups, with some groups
# taken out. Returns {dbu register}.
proc worst_reach {taken} {
    set columns {}
    foreach group [groups] {
        if {$group ni $taken && [group_complete $group]} {
            lappend columns [dict get $::reach_table $group]
        }
    }
    if {[llength $columns] == 0} {
        return [list 1e30 -]
    }
    set worst 0
    set worst_name -
    set index 0
    foreach register $::registers {
        set best 1e30
        foreach column $columns {
            set best [expr {min($best, [lindex $column $index])}]
        }
        if {$best > $worst} {
            set worst $best
            set worst_name [lindex $register 0]
        }
        incr index
    }
    return [list $worst $worst_name]
}

# ------------------------------------------------------------------------------
# The change's map
# ------------------------------------------------------------------------------

# A piece is a few gates from one group: {NAME KIND {PIN NET ...}} each, and
# the pins that leave their nets, {CELL PIN NET}. NET is a net's name,
# @CELL/PIN for the net on that pin before the change, or =NAME for the
# output of the piece's gate NAME.
set pieces {}
proc metal_piece {name gates cuts} {
    lappend ::pieces [list $name $gates $cuts]
}
source $::env(METAL_MAP)

proc resolve {reference} {
    switch -glob -- $reference {
        @* { return [[[find_iterm [string range $reference 1 end]] getNet] getName] }
        =* { return metal_[string range $reference 1 end] }
        default { return [[find_net $reference] getName] }
    }
}

# ------------------------------------------------------------------------------
# Group of each piece
# ------------------------------------------------------------------------------

# A piece takes its spares from one group near the cells whose pins it moves.
# Among the groups within METAL_NEAR of them, the nearest one is taken that
# leaves every register within SPARE_REACH of a complete group. Where none
# does, timing comes first: the group within METAL_NEAR that leaves the
# smallest worst reach, and the nearest group where none is that near.
set taken {}
set choice [dict create]
set out [open $table a]
foreach piece $pieces {
    lassign $piece piece_name gates cuts
    set need [dict create]
    foreach gate $gates {
        dict incr need [lindex $gate 1]
    }
    set sum_x 0
    set sum_y 0
    foreach cut $cuts {
        set box [[find_inst [lindex $cut 0]] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set anchor_x [expr {$sum_x / [llength $cuts]}]
    set anchor_y [expr {$sum_y / [llength $cuts]}]

    set candidates {}
    foreach group [groups] {
        set unused [group_unused $group]
        set enough 1
        dict for {kind count} $need {
            if {![dict exists $unused $kind] || [llength [dict get $unused $kind]] < $count} {
                set enough 0
            }
        }
        if {!$enough} {
            continue
        }
        set box_x {}
        set box_y {}
        dict for {name spare} $spares {
            if {[lindex $spare 0] eq $group} {
                lappend box_x [lindex $spare 2]
                lappend box_y [lindex $spare 3]
            }
        }
        set centre_x [expr {([tcl::mathfunc::min {*}$box_x] + [tcl::mathfunc::max {*}$box_x]) / 2}]
        set centre_y [expr {([tcl::mathfunc::min {*}$box_y] + [tcl::mathfunc::max {*}$box_y]) / 2}]
        set distance [expr {abs($centre_x - $anchor_x) + abs($centre_y - $anchor_y)}]
        lassign [worst_reach [concat $taken $group]] reach register
        lappend candidates [list $group $distance $reach $register]
    }
    if {[llength $candidates] == 0} {
        error "metal_change: no group has the spares of piece $piece_name"
    }
    set near [expr {round($::env(METAL_NEAR) * $dbu)}]
    set limit [expr {round($::env(SPARE_REACH) * $dbu)}]
    set best {}
    foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate group distance reach
        if {$distance <= $near && $reach <= $limit} {
            set best $candidate
            break
        }
    }
    if {$best eq {}} {
        foreach candidate [lsort -real -index 2 [lsort -real -index 1 $candidates]] {
            if {[lindex $candidate 1] <= $near} {
                set best $candidate
                break
            }
        }
    }
    if {$best eq {}} {
        set best [lindex [lsort -real -index 1 $candidates] 0]
    }
    lassign $best group distance reach register
    lappend taken $group
    dict set choice $piece_name $group
    set line [format "piece %-10s group %s, %.1f um from its cells; worst reach to a complete group then %.2f um (%s)" \
        $piece_name $group [expr {$distance / double($dbu)}] [expr {$reach / double($dbu)}] [plain $register]]
    puts "metal_change: $line"
    puts $out $line
    foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate other other_distance other_reach
        puts $out [format "  candidate group %s  %6.1f um  reach %6.2f um" $other \
            [expr {$other_distance / double($dbu)}] [expr {$other_reach / double($dbu)}]]
    }
}
close $out

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Slack through the pins that the change moves, before it
set moved_pins {}
foreach piece $pieces {
    foreach cut [lindex $piece 2] {
        set iterm [find_iterm [lindex $cut 0]/[lindex $cut 1]]
        lappend moved_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
set slacks_before [lmap pin $moved_pins {pin_slacks [list $pin]}]

# Every reference is read before any pin moves.
set used [dict create]
set plan {}
foreach piece $pieces {
    lassign $piece piece_name gates cuts
    set group [dict get $choice $piece_name]
    set unused [group_unused $group]
    foreach gate $gates {
        lassign $gate gate_name kind pins
        set inst_name [lindex [lsort [dict get $unused $kind]] 0]
        dict set unused $kind [lrange [lsort [dict get $unused $kind]] 1 end]
        dict set used $gate_name $inst_name
        set nets {}
        foreach {pin reference} $pins {
            lappend nets $pin [resolve $reference]
        }
        lappend plan [list gate $inst_name $nets metal_$gate_name]
    }
    foreach cut $cuts {
        lassign $cut cell pin reference
        set iterm [find_iterm $cell/$pin]
        lappend plan [list cut $iterm [[$iterm getNet] getName] [resolve $reference]]
    }
}

# Spares and their tie nets are dont_touch: the mark comes off for the move
# and goes back on.
proc move_iterm {iterm net} {
    set old [$iterm getNet]
    set marked {}
    foreach other [list $old $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
            lappend marked $other
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach other $marked {
        $other setDoNotTouch 1
    }
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

set lines {}
foreach step $plan {
    if {[lindex $step 0] eq "gate"} {
        lassign $step - inst_name nets output
        set inst [find_inst $inst_name]
        regexp {^spare_g([0-9]+)_} $inst_name - group
        set connections {}
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                move_iterm $iterm [net_named $output]
                lappend connections $pin=$output
            } elseif {[$iterm isInputSignal]} {
                if {[dict exists $nets $pin]} {
                    move_iterm $iterm [net_named [dict get $nets $pin]]
                }
                lappend connections $pin=[plain [[$iterm getNet] getName]]
            }
        }
        $inst setDoNotTouch 1
        set master [[$inst getMaster] getName]
        lappend lines [format "spare  %-22s %s  %-7s %-24s %s" $inst_name $group [spare_function $master] $master [join $connections " "]]
        dict set spares $inst_name [lreplace [dict get $spares $inst_name] 4 4 0]
    } else {
        lassign $step - iterm old new
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        move_iterm $iterm [net_named $new]
        lappend lines [format "cut    %-40s %s  %s" [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] "[plain $old] $new"]
    }
}

# ------------------------------------------------------------------------------
# Routing, timing and the hold repair from spares
# ------------------------------------------------------------------------------

route_changed $block [changed_nets $block $nets_start]
orfs_write_db $::env(RESULTS_DIR)/5_4_metal_routed.odb
extract_corners
set violations [check_violations $table "after the change"]

# An end that misses hold takes an unused hold buffer of the nearest group
# ahead of its pin. A setup miss cannot be mended here: the stage fails.
set hold_number 0
for {set round 1} {[llength $violations] > 0 && $round <= $::env(METAL_REPAIR_ROUNDS)} {incr round} {
    if {[lsearch -not -index 0 $violations hold] >= 0} {
        break
    }
    set nets_round [net_pins $block]
    global_route -start_incremental
    foreach end [lsort -unique [lmap violation $violations {lindex $violation 2}]] {
        set iterm [find_iterm $end]
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best {}
        set best_distance 1e30
        dict for {name spare} $spares {
            lassign $spare group kind spare_x spare_y free
            if {$free && $kind eq "hold"} {
                set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
                if {$distance < $best_distance} {
                    set best $name
                    set best_distance $distance
                }
            }
        }
        if {$best eq {}} {
            error "metal_change: no hold buffer left for $end"
        }
        set inst [find_inst $best]
        set old [$iterm getNet]
        set new [net_named metal_hold_$hold_number]
        incr hold_number
        $inst setDoNotTouch 0
        move_iterm [$inst findITerm A] $old
        move_iterm [$inst findITerm Y] $new
        $inst setDoNotTouch 1
        move_iterm $iterm $new
        regexp {^spare_g([0-9]+)_} $best - group
        lappend lines [format "spare  %-22s %s  %-7s %-24s %s" $best $group HB1 [[$inst getMaster] getName] \
            "A=[plain [$old getName]] Y=[$new getName]"]
        lappend lines [format "cut    %-40s %s  %s" [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] \
            "[plain [$old getName]] [$new getName]"]
        dict set spares $best [lreplace [dict get $spares $best] 4 4 0]
        puts "metal_change: hold buffer $best ahead of $end"
    }
    route_changed $block [changed_nets $block $nets_round]
    extract_corners
    set violations [check_violations $table "after hold repair round $round"]
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_metal_antennas.log

set out [open $table a]
puts $out "worst slack through each moved pin, ps"
puts $out [format "  %-40s %-6s %12s %12s %12s %12s" pin corner setup_before setup_after hold_before hold_after]
foreach pin $moved_pins rows $slacks_before {
    foreach before $rows after [pin_slacks [list $pin]] {
        puts $out [format "  %-40s %-6s %12s %12s %12s %12s" [plain $pin] [lindex $before 0] [lindex $before 1] \
            [lindex $after 1] [lindex $before 2] [lindex $after 2]]
    }
}
close $out

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

# The change's table: spares used with every pin, moved pins, and the new
# nets with their pins.
set out [open $map w]
puts $out "# Metal-only change of [$block getName], made from spares"
puts $out "# Generated by flow/scripts/metal_change.tcl from [file tail $::env(METAL_MAP)], not to be edited"
puts $out "#"
puts $out "# spare  instance               group  kind    master                   pin=net ..."
puts $out "# cut    instance                                 pin  old-net  new-net"
puts $out "# net    name   driver  loads ..."
foreach line $lines {
    if {[string match spare* $line]} {
        puts $out $line
    }
}
foreach line $lines {
    if {[string match cut* $line]} {
        puts $out $line
    }
}
foreach net [lsort [lmap net [$block getNets] {$net getName}]] {
    if {![string match metal_* $net]} {
        continue
    }
    set driver -
    set loads {}
    foreach iterm [[$block findNet $net] getITerms] {
        set pin [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set driver $pin
        } else {
            lappend loads $pin
        }
    }
    puts $out "net    $net  $driver  [join [lsort $loads] { }]"
}
close $out

set changes [cell_changes $cells_start [cell_states $block]]
lassign [worst_reach {}] reach register
set unused_count 0
dict for {name spare} $spares {
    if {[lindex $spare 4] && [lindex $spare 1] ni {tielo tiehi}} {
        incr unused_count
    }
}
set out [open $table a]
puts $out "cells added, removed, resized or moved, fill included: [llength $changes]"
foreach line $changes {
    puts $out "  $line"
}
puts $out [format "unused spare gates %d; worst reach to a complete group %.2f um (%s)" \
    $unused_count [expr {$reach / double($dbu)}] [plain $register]]
close $out
puts "metal_change: [expr {[clock seconds] - $start}] s"

if {[llength $changes] > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_metal_failed.odb
    error "metal_change: [llength $changes] cells changed: [lindex $changes 0]"
}
if {[llength $violations] > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_metal_failed.odb
    foreach violation [lrange $violations 0 19] {
        puts "metal_change: left: $violation"
    }
    error "metal_change: [llength $violations] violations left"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
