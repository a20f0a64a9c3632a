# ==============================================================================
# clock_trees.tcl : insertion, skew and clock slew against targets
# ==============================================================================

# Sourced before a mode SDC, so that a clock slew limit in it is recorded,
# then measure_clock_trees runs on the timed design.

set clock_slew_limits {}

# ------------------------------------------------------------------------------
# Clock slew limits of the SDC
# ------------------------------------------------------------------------------

# The timer keeps no readable copy of a -clock_path limit, so each call is
# noted on its way through.
rename set_max_transition set_max_transition_timer
proc set_max_transition {args} {
    global clock_slew_limits
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -glob $args -*]
        set value [lindex $words 0]
        set objects [lindex $words 1]
        set clocks [lmap object $objects {
            if {[catch {get_name $object} name] || [get_clocks -quiet $name] eq ""} continue
            set name
        }]
        if {$clocks eq {}} {
            set clocks *
        }
        foreach clock $clocks {
            lappend clock_slew_limits $clock $value
        }
    }
    set_max_transition_timer {*}$args
}

# ------------------------------------------------------------------------------
# Insertion and skew
# ------------------------------------------------------------------------------

# Late arrival of the rising transition at a pin, from the clock's rising
# edge. Behind an inverting branch it comes from the falling edge.
proc late_rise {pin name period} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($name \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> arrival]} {
        return $arrival
    }
    if {[regexp "\\($name v\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> arrival]} {
        return [expr {$arrival - $period / 2}]
    }
    return ""
}

# targets: {clock source insertion_ps skew_ps skip_pattern}. Latency is the
# late arrival of the rising transition at each register clock pin, less the
# arrival at the source pin. Macros and clock gates are no registers here.
proc measure_clock_trees {mode corner targets stem} {
    global clock_slew_limits
    set rows [open $stem.clocks.txt w]

    foreach target $targets {
        lassign $target name source insertion_limit skew_limit skip
        set clock [get_clocks -quiet $name]
        if {$clock eq ""} {
            puts $rows [format "%-9s %-3s %-12s %6d %9s %9s %9.1f %9.1f FAIL no such clock" \
                $mode $corner $name 0 - - $insertion_limit $skew_limit]
            continue
        }
        set period [get_property $clock period]
        set start [late_rise $source $name $period]
        if {$start eq ""} {
            puts $rows [format "%-9s %-3s %-12s %6d %9s %9s %9.1f %9.1f FAIL no arrival at %s" \
                $mode $corner $name 0 - - $insertion_limit $skew_limit $source]
            continue
        }

        set latencies {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {$name ni [lmap seen [get_property $pin clocks] { get_name $seen }]} continue
            set cell [$pin instance]
            set master [get_lib_cells -of_objects $cell]
            if {[get_property $master is_memory] || [string match ICG* [get_name $master]]} continue
            if {$skip ne "" && [string match $skip [get_full_name $cell]]} continue
            set arrival [late_rise $pin $name $period]
            if {$arrival eq ""} continue
            set latency [expr {$arrival - $start}]
            lappend latencies $latency [get_full_name $pin]
        }

        set count [expr {[llength $latencies] / 2}]
        if {$count == 0} {
            puts $rows [format "%-9s %-3s %-12s %6d %9s %9s %9.1f %9.1f FAIL no registers" \
                $mode $corner $name 0 - - $insertion_limit $skew_limit]
            continue
        }
        set sorted [lsort -real -stride 2 -index 0 $latencies]
        lassign [lrange $sorted 0 1] early early_pin
        lassign [lrange $sorted end-1 end] late late_pin
        set skew [expr {$late - $early}]
        set verdict [expr {$late <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
        puts $rows [format "%-9s %-3s %-12s %6d %9.1f %9.1f %9.1f %9.1f %s %s" \
            $mode $corner $name $count $late $skew $insertion_limit $skew_limit $verdict $late_pin]
    }
    puts $rows "# complete"
    close $rows

    # Clock slew at every pin of each tree that an SDC limits.
    set slews [open $stem.slews.txt w]
    if {[llength $clock_slew_limits] > 0} {
        set worst {}
        foreach pin [get_pins -hierarchical *] {
            if {![sta::is_clock $pin]} continue
            set slew [get_property $pin slew_max]
            if {$slew eq ""} continue
            foreach seen [get_property $pin clocks] {
                set name [get_name $seen]
                foreach {limited limit} $clock_slew_limits {
                    if {![string match $limited $name]} continue
                    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
                        dict set worst $name [list $slew $limit [get_full_name $pin]]
                    }
                }
            }
        }
        dict for {name found} $worst {
            lassign $found slew limit pin
            set verdict [expr {$slew <= $limit ? "PASS" : "FAIL"}]
            puts $slews [format "%-9s %-3s %-12s slew %9.1f %9.1f %s %s" $mode $corner $name $slew $limit $verdict $pin]
        }
        foreach {limited limit} $clock_slew_limits {
            if {$limited ne "*" && ![dict exists $worst $limited] && [get_clocks -quiet $limited] ne ""} {
                puts $slews [format "%-9s %-3s %-12s slew %9s %9.1f FAIL no clock pins seen" $mode $corner $limited - $limit]
            }
        }
    }
    puts $slews "# complete"
    close $slews
}
