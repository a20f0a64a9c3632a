# ==============================================================================
# spare_change.tcl : spare cells and scan change on a routed database
# ==============================================================================

# The released database (5_0_start) takes spare groups in free sites and, at
# the top, the scan swap of one register. No released cell moves: spares go
# where fill stands, the fill under them goes, and only the tie nets and the
# nets of the swapped register are routed again. Timing is repaired in the
# same stage, at the ends that miss.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_TOOL_TCL)
source $::env(ECO_NETLIST_TCL)
load_design 5_0_start.odb 5_0_start.sdc

set table   $::env(REPORTS_DIR)/5_4_spare.txt
set changes $::env(REPORTS_DIR)/5_4_spare_cells.txt
set start   [clock seconds]
set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
file delete -force $table $changes $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_spare_failed.odb

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# ------------------------------------------------------------------------------
# Extraction, timing and states
# ------------------------------------------------------------------------------

proc extract_corners {} {
    set spef $::env(RESULTS_DIR)/5_4_spare.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

# Worst setup and hold by corner into the table, and the ends that miss, as
# {check corner pin}.
proc check_violations {label} {
    set violations {}
    set out [open $::table a]
    puts $out $label
    puts $out [format "  %-6s %12s %12s %10s %10s" corner setup_ps hold_ps setup_ends hold_ends]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set row [list $corner]
        foreach side {max min} {
            set slack [worst_slack -$side -corner $corner]
            lappend row [expr {$slack > 1e29 ? "-" : [format %.1f $slack]}]
        }
        foreach {check side} {setup max hold min} {
            set ends {}
            foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max -1e-6 \
                              -group_path_count 100000 -endpoint_path_count 1] {
                lappend ends [get_full_name [get_property $path endpoint]]
            }
            foreach end [lsort -unique $ends] {
                lappend violations [list $check $corner $end]
            }
            lappend row [llength [lsort -unique $ends]]
        }
        puts $out [format "  %-6s %12s %12s %10s %10s" {*}$row]
    }
    foreach {check count} [list slew [sta::max_slew_violation_count] \
                               capacitance [sta::max_capacitance_violation_count] \
                               fanout [sta::max_fanout_violation_count]] {
        for {set i 0} {$i < $count} {incr i} {
            lappend violations [list $check - ?]
        }
        puts $out [format "  max %-12s %6d" $check $count]
    }
    close $out
    puts "spare_change: $label: [llength $violations] violations"
    return $violations
}

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} {
            dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $states
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

extract_corners
check_violations "released database"
set cells_start [cell_states $block]
set nets_start [net_pins $block]
set fill_start [llength [lsearch -all -inline -not [lmap inst [$block getInsts] {is_fill $inst}] 0]]

source $::env(FLOW_SCRIPTS)/grt_setup.tcl
global_route -start_incremental

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# A free site is one that fill holds. Runs of fill in a row are gaps, kept
# as {left right orient} in dbu by row bottom.
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gaps [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        set box [$inst getBBox]
        dict lappend gaps [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient]]
    }
}
dict for {y runs} $gaps {
    set merged {}
    foreach run [lsort -integer -index 0 $runs] {
        lassign $run left right orient
        if {[llength $merged] > 0 && [lindex $merged end 1] == $left} {
            lset merged end 1 $right
        } else {
            lappend merged $run
        }
    }
    dict set gaps $y $merged
}

# Nearest free place to a target origin for a cell of a given width, with
# pad sites kept free on both sides. Returns {x y orient} or {}.
proc find_place {target_x target_y width pad} {
    set best {}
    set best_distance 1e30
    dict for {y runs} $::gaps {
        set dy [expr {abs($y - $target_y)}]
        if {$dy >= $best_distance} {
            continue
        }
        foreach run $runs {
            lassign $run left right orient
            set low [expr {$left + $pad * $::site_width}]
            set high [expr {$right - $width - $pad * $::site_width}]
            if {$high < $low} {
                continue
            }
            set x [expr {min(max($target_x, $low), $high)}]
            set x [expr {$left + (($x - $left) / $::site_width) * $::site_width}]
            set distance [expr {abs($x - $target_x) + $dy}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $x $y $orient]
            }
        }
    }
    return $best
}

# Takes a placed cell's sites out of the gaps.
proc take_sites {x y width} {
    set runs {}
    foreach run [dict get $::gaps $y] {
        lassign $run left right orient
        if {$right <= $x || $left >= $x + $width} {
            lappend runs $run
            continue
        }
        if {$left < $x} {
            lappend runs [list $left $x $orient]
        }
        if {$right > $x + $width} {
            lappend runs [list [expr {$x + $width}] $right $orient]
        }
    }
    dict set ::gaps $y $runs
}

proc place_cell {inst place} {
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    take_sites $x $y [[$inst getMaster] getWidth]
}

# ------------------------------------------------------------------------------
# Scan swap of one register
# ------------------------------------------------------------------------------

# The register becomes a scan flop under its own name, on its own place if
# the fill beside it leaves room, and goes into the chain ahead of the
# nearest scan flop whose chain neighbour is on the same clock.
proc chain_driver {block net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set scan_lines {}
if {[info exists ::env(SPARE_SCAN_REGISTER)] && $::env(SPARE_SCAN_REGISTER) ne ""} {
    set name $::env(SPARE_SCAN_REGISTER)
    set old [$block findInst $name]
    if {$old eq "NULL"} {
        error "spare_change: no register $name"
    }
    set clocked {}
    foreach cell [all_registers -clock [get_clocks $::env(SPARE_SCAN_CLOCK)] -cells] {
        dict set clocked [get_full_name $cell] 1
    }
    if {![dict exists $clocked $name]} {
        error "spare_change: $name is not clocked by $::env(SPARE_SCAN_CLOCK)"
    }

    lassign [$old getLocation] old_x old_y
    set next ""
    set next_distance 1e30
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {![string match {SDF*} [[$inst getMaster] getName]] || ![dict exists $clocked $inst_name]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
        if {$distance >= $next_distance} {
            continue
        }
        set previous [chain_driver $block [[$inst findITerm SI] getNet]]
        if {$previous eq "" || ![string match {SDF*} [[$previous getMaster] getName]]
            || ![dict exists $clocked [$previous getName]]} {
            continue
        }
        set next $inst
        set next_distance $distance
        set next_previous [$previous getName]
    }
    if {$next eq ""} {
        error "spare_change: no chain segment on $::env(SPARE_SCAN_CLOCK) near $name"
    }

    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$old findITerm $pin] getNet]
    }
    set next_si [$next findITerm SI]
    dict set nets SI [$next_si getNet]
    dict set nets SE [[$next findITerm SE] getNet]
    set old_master [[$old getMaster] getName]
    set old_box [$old getBBox]
    dict lappend gaps [$old_box yMin] [list [$old_box xMin] [$old_box xMax] [$old getOrient]]
    odb::dbInst_destroy $old
    dict set gaps $old_y [lsort -integer -index 0 [dict get $gaps $old_y]]
    set runs {}
    foreach run [dict get $gaps $old_y] {
        if {[llength $runs] > 0 && [lindex $runs end 1] == [lindex $run 0]} {
            lset runs end 1 [lindex $run 1]
        } else {
            lappend runs $run
        }
    }
    dict set gaps $old_y $runs

    set master [$db findMaster $::env(SPARE_SCAN_MASTER)]
    set new [odb::dbInst_create $block $master $name]
    set place [find_place $old_x $old_y [$master getWidth] 0]
    place_cell $new $place
    dict for {pin net} $nets {
        [$new findITerm $pin] connect $net
    }
    $next_si disconnect
    $next_si connect [dict get $nets QN]
    set moved [expr {(abs([lindex $place 0] - $old_x) + abs([lindex $place 1] - $old_y)) / double($dbu)}]
    lappend scan_lines "swapped  $name $old_master $::env(SPARE_SCAN_MASTER) moved [format %.3f $moved] um"
    lappend scan_lines "chain    $next_previous -> $name -> [$next getName]"
    puts "spare_change: [join $scan_lines "; "]"
}

# ------------------------------------------------------------------------------
# Group plan
# ------------------------------------------------------------------------------

# Kinds of a group as {kind master}, with the logic cells (ties aside) that
# count toward the level's spares.
set group {}
set logic_per_group 0
foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] kind master_name
    if {[$db findMaster $master_name] eq "NULL"} {
        error "spare_change: no master $master_name"
    }
    lappend group [list $kind $master_name]
    if {![string match {tie*} $kind]} {
        incr logic_per_group
    }
}

set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Centres are chosen farthest first, from the register nearest the middle
# of all registers, until every register lies within the planning reach of
# one and the groups hold the level's count of spares.
set plan_reach [expr {round($::env(SPARE_PLAN_REACH) * $dbu)}]
set groups_min [expr {int(ceil(double($::env(SPARE_CELLS_MIN)) / $logic_per_group))}]
set middle_x [expr {[tcl::mathop::+ {*}[lmap register $registers {lindex $register 1}]] / [llength $registers]}]
set middle_y [expr {[tcl::mathop::+ {*}[lmap register $registers {lindex $register 2}]] / [llength $registers]}]
set nearest {}
foreach register $registers {
    lappend nearest [expr {abs([lindex $register 1] - $middle_x) + abs([lindex $register 2] - $middle_y)}]
}
set centres {}
while 1 {
    set far_index 0
    set far_distance -1
    for {set i 0} {$i < [llength $nearest]} {incr i} {
        if {[lindex $nearest $i] > $far_distance} {
            set far_distance [lindex $nearest $i]
            set far_index $i
        }
    }
    if {[llength $centres] > 0 && $far_distance <= $plan_reach && [llength $centres] >= $groups_min} {
        break
    }
    lassign [lindex $registers $far_index] - centre_x centre_y
    lappend centres [list $centre_x $centre_y]
    for {set i 0} {$i < [llength $nearest]} {incr i} {
        set distance [expr {abs([lindex $registers $i 1] - $centre_x) + abs([lindex $registers $i 2] - $centre_y)}]
        if {$distance < [lindex $nearest $i]} {
            lset nearest $i $distance
        }
    }
}
puts "spare_change: [llength $centres] groups for [llength $registers] registers"

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# Free width in the rows of a square window, in dbu, counting only runs that
# hold a gate of the group with a site free on each side.
proc free_width {x y half} {
    set width 0
    set row [expr {$::row_origin + (($y - $half - $::row_origin) / $::row_height) * $::row_height}]
    for {} {$row <= $y + $half} {incr row $::row_height} {
        if {![dict exists $::gaps $row]} {
            continue
        }
        foreach run [dict get $::gaps $row] {
            lassign $run left right
            if {$right - $left < 12 * $::site_width} {
                continue
            }
            set width [expr {$width + max(0, min($right, $x + $half) - max($left, $x - $half))}]
        }
    }
    return $width
}

# A group stands where a window round its centre has room for it and a
# quarter more. At the north end of the top's middle strip the nearest free
# sites were 21.6 um away, so such a group moves to the nearest window with
# room, and a register left out of reach gets a group of its own.
proc group_anchor {centre_x centre_y need} {
    set half [expr {12 * $::row_height}]
    set step [expr {8 * $::row_height}]
    set anchors {}
    for {set dx -12} {$dx <= 12} {incr dx} {
        for {set dy -12} {$dy <= 12} {incr dy} {
            lappend anchors [list [expr {abs($dx) + abs($dy)}] [expr {$centre_x + $dx * $step}] [expr {$centre_y + $dy * $step}]]
        }
    }
    foreach anchor [lsort -integer -index 0 $anchors] {
        lassign $anchor - x y
        if {[free_width $x $y $half] >= 1.25 * $need} {
            return [list $x $y]
        }
    }
    error "spare_change: no room for a group near [expr {$centre_x / double($::dbu)}] [expr {$centre_y / double($::dbu)}] um"
}

# Cells go widest first into the free sites nearest the anchor, a site
# apart from their neighbours. All inputs of a group take its TIELO; the
# TIEHI stands by for a change that needs a one.
proc place_group {index centre_x centre_y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set entries [lsort -decreasing -command {apply {{a b} {
        expr {[[[ord::get_db] findMaster [lindex $a 1]] getWidth] - [[[ord::get_db] findMaster [lindex $b 1]] getWidth]}
    }}} $::group]
    set need 0
    foreach entry $entries {
        incr need [expr {[[$db findMaster [lindex $entry 1]] getWidth] + 2 * $::site_width}]
    }
    lassign [group_anchor $centre_x $centre_y $need] anchor_x anchor_y

    set prefix [format "spare_g%02d_" $index]
    set counts [dict create]
    set members {}
    foreach entry $entries {
        lassign $entry kind master_name
        set master [$db findMaster $master_name]
        set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$number + 1}]
        set inst [odb::dbInst_create $block $master $prefix${kind}_$number]
        set place [find_place [expr {$anchor_x - [$master getWidth] / 2}] \
                       [expr {$anchor_y - $::row_height / 2}] [$master getWidth] 1]
        if {$place eq {}} {
            error "spare_change: no free site for [$inst getName]"
        }
        place_cell $inst $place
        lappend members $inst
    }

    set net [odb::dbNet_create $block ${prefix}tielo]
    [[$block findInst ${prefix}tielo_0] findITerm L] connect $net
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
    }
    $net setDoNotTouch 1
    set spread 0
    foreach inst $members {
        $inst setDoNotTouch 1
        set box [$inst getBBox]
        set spread [expr {max($spread, abs(([$box xMin] + [$box xMax]) / 2 - $anchor_x)
                                        + abs(([$box yMin] + [$box yMax]) / 2 - $anchor_y))}]
    }
    puts [format "spare_change: group %02d for %.2f %.2f um at %.2f %.2f um, cells within %.2f um" $index \
              [expr {$centre_x / double($::dbu)}] [expr {$centre_y / double($::dbu)}] \
              [expr {$anchor_x / double($::dbu)}] [expr {$anchor_y / double($::dbu)}] [expr {$spread / double($::dbu)}]]
}

# Distance from each register to its nearest group, as the largest distance
# to one of the group's cells. Returns {worst register}.
proc group_reach {block registers} {
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_g[0-9]+_)} [$inst getName] - prefix]} {
            set box [$inst getBBox]
            dict lappend members $prefix [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set worst 0
    set worst_register {}
    foreach register $registers {
        lassign $register name x y
        set best 1e30
        dict for {prefix centres} $members {
            set far 0
            foreach centre $centres {
                set far [expr {max($far, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
                if {$far >= $best} {
                    break
                }
            }
            set best [expr {min($best, $far)}]
        }
        if {$best > $worst} {
            set worst $best
            set worst_register $register
        }
    }
    return [list $worst $worst_register]
}

set row_origin [[lindex [$block getRows] 0] getOrigin]
set row_origin [lindex $row_origin 1]
set index 0
foreach centre [lsort -integer -index 1 [lsort -integer -index 0 $centres]] {
    place_group $index {*}$centre
    incr index
}

# A register still out of reach gets a group of its own.
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
for {set extra 0} {$extra < 10} {incr extra} {
    lassign [group_reach $block $registers] worst register
    if {$worst <= $reach} {
        break
    }
    puts "spare_change: [lindex $register 0] at [format %.2f [expr {$worst / double($dbu)}]] um, one more group"
    place_group $index [lindex $register 1] [lindex $register 2]
    incr index
}
global_connect

# Fill under the new cells goes, and smaller fill closes what is left.
set fill_removed 0
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        continue
    }
    set box [$inst getBBox]
    set runs [expr {[dict exists $gaps [$box yMin]] ? [dict get $gaps [$box yMin]] : {}}]
    set free 0
    foreach run $runs {
        if {[lindex $run 0] <= [$box xMin] && [lindex $run 1] >= [$box xMax]} {
            set free 1
            break
        }
    }
    if {!$free} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
filler_placement -prefix SPARE_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "spare_change: $fill_removed fill cells taken out"

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------

# A net is routed again where its pins differ from the state before, or one
# of its cells is new, swapped or resized to another footprint.
proc changed_nets {block cells_before nets_before} {
    set nets [dict create]
    dict for {name pins} [net_pins $block] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set nets $name 1
        }
    }
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            continue
        }
        set name [$inst getName]
        set state [list [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells_before $name]} {
            set before [dict get $cells_before $name]
            lset before 0 [regsub {_(R|L|SL)$} [lindex $before 0] {}]
            if {$before eq $state} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}

# The SRAM pin edges are blocked on their pin layer as in the route stage,
# so that the router reaches their pins from outside the macro.
proc route_changed {block nets} {
    puts "spare_change: [llength $nets] nets to route again"
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spare.rpt

    set blockages {}
    if {$::env(MACRO_PIN_MASTERS) ne ""} {
        set layer [[[ord::get_db] getTech] findLayer $::env(MACRO_PIN_LAYER)]
        set depth [expr {round($::env(MACRO_PIN_DEPTH) * [$block getDbUnitsPerMicron])}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $::env(MACRO_PIN_MASTERS)} {
                continue
            }
            set box [$inst getBBox]
            if {[$inst getOrient] eq "MY"} {
                set left [expr {[$box xMax] - $depth}]
                set right [$box xMax]
            } else {
                set left [$box xMin]
                set right [expr {[$box xMin] + $depth}]
            }
            lappend blockages [odb::dbObstruction_create $block $layer $left [$box yMin] $right [$box yMax]]
        }
    }
    eco_route -output_drc $::env(REPORTS_DIR)/5_4_spare_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
    set left [routing_violations]
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    if {$left > 0} {
        orfs_write_db $::env(RESULTS_DIR)/5_4_spare_failed.odb
        error "spare_change: $left routing violations left"
    }
}

route_changed $block [changed_nets $block $cells_start $nets_start]
orfs_write_db $::env(RESULTS_DIR)/5_4_spare_routed.odb

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

extract_corners
set violations [check_violations "after the change"]

# Only the failing side is repaired, by sizing and buffers. Released cells
# are locked while new and resized ones are legalized, with the fill out
# and back after.
proc place_round {block cells_before} {
    set fill {}
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]
            || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set removed 0
    foreach entry $fill {
        lassign $entry name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set top [expr {$y + [$master getHeight]}]
        set overlaps 0
        foreach box $boxes {
            lassign $box box_left box_bottom box_right box_top
            if {$x < $box_right && $right > $box_left && $y < $box_top && $top > $box_bottom} {
                set overlaps 1
                break
            }
        }
        if {$overlaps} {
            incr removed
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    filler_placement -prefix SPARE_FILL_R_ $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    return $removed
}

for {set round 1} {[llength $violations] > 0 && $round <= $::env(SPARE_REPAIR_ROUNDS)} {incr round} {
    set cells_round [cell_states $block]
    set nets_round [net_pins $block]
    global_route -start_incremental
    set_dont_use $::env(DONT_USE_CELLS)
    if {[lsearch -index 0 $violations setup] >= 0} {
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::eco_setup_options
    }
    if {[lsearch -index 0 $violations hold] >= 0} {
        set_dont_use $::env(HOLD_DONT_USE)
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::eco_hold_options
        unset_dont_use $::env(HOLD_DONT_USE)
    }
    if {[lsearch -index 0 $violations slew] >= 0 || [lsearch -index 0 $violations capacitance] >= 0} {
        repair_design
    }
    incr fill_removed [place_round $block $cells_round]
    route_changed $block [changed_nets $block $cells_round $nets_round]
    extract_corners
    set violations [check_violations "after repair round $round"]
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_spare_antennas.log

# ------------------------------------------------------------------------------
# Record of the change
# ------------------------------------------------------------------------------

# Cells by state against the released database, fill aside, then the
# reach of the placed groups.
set out [open $changes w]
foreach line $scan_lines {
    puts $out $line
}
set cells_end [cell_states $block]
dict for {name state} $cells_start {
    if {![dict exists $cells_end $name]} {
        puts $out "removed  $name [lindex $state 0]"
    } elseif {[lindex [dict get $cells_end $name] 0] ne [lindex $state 0]} {
        puts $out "resized  $name [lindex $state 0] [lindex [dict get $cells_end $name] 0]"
    } elseif {[dict get $cells_end $name] ne $state} {
        puts $out "moved    $name [lindex $state 0]"
    }
}
dict for {name state} $cells_end {
    if {![dict exists $cells_start $name]} {
        puts $out "added    $name [lindex $state 0] [lrange $state 1 2]"
    }
}
set fill_end [llength [lsearch -all -inline -not [lmap inst [$block getInsts] {is_fill $inst}] 0]]
puts $out "fill     $fill_start before, $fill_end after, $fill_removed taken out under new cells"
close $out

lassign [group_reach $block $registers] worst register
set worst_name [lindex $register 0]
set reach_line "spare_change: $index groups, farthest register $worst_name at [format %.2f [expr {$worst / double($dbu)}]] um"
puts $reach_line
set out [open $table a]
puts $out $reach_line
close $out

puts "spare_change: [expr {[clock seconds] - $start}] s"
if {$worst > $::env(SPARE_REACH) * $dbu} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_spare_failed.odb
    error "spare_change: a register lies farther than $::env(SPARE_REACH) um from every group"
}
if {[llength $violations] > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_spare_failed.odb
    foreach violation [lrange $violations 0 19] {
        puts "spare_change: left: $violation"
    }
    error "spare_change: [llength $violations] violations left"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
