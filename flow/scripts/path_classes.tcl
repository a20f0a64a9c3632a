# ==============================================================================
# path_classes.tcl : worst setup paths of a stage, by unit
# ==============================================================================

# Run in the flow's setting on a stage's database (CLASS_STAGE, 3_place,
# 5_1_grt or 6_final with its extracted parasitics, say). Each endpoint's worst path goes into a class named by the
# unit of its start and of its end, where a unit is an instance's first two
# levels of hierarchy with loop indices folded, or a port's bus. The table
# gives each class's endpoints under CLASS_SLACK ps and its worst path's
# slack, logic depth, cell and wire delay and clock skew at the slow corner.
# The skew is the capture clock's arrival less the launch clock's, with the
# derates and after the common path's pessimism is taken back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLASS_STAGE).odb $::env(CLASS_STAGE).sdc

set tree_built [expr {[regexp {^[456]_} $::env(CLASS_STAGE)]}]
if {$tree_built} {
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock [all_inputs]
        unset_output_delay -clock $clock [all_outputs]
    }
    set ::clock_tree_built 1
    source $::env(FLOW_SDC)
}
if {$::env(CLASS_STAGE) eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $::env(CLASS_STAGE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set ::corner_option {}
if {[llength [sta::scenes]] > 1} {
    set ::corner_option [list -corner slow]
}

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

proc path_unit {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]] == 1} {
        regsub {\[[0-9]+\]$} $name {} bus
        return "port $bus"
    }
    set instance [get_full_name [$pin instance]]
    regsub -all {\[[0-9]+\]} $instance {[*]} instance
    set levels [split $instance .]
    if {[llength $levels] == 1} {
        regsub {/.*$} $instance {} instance
        return $instance
    }
    return [join [lrange $levels 0 [expr {min(1, [llength $levels] - 2)}]] .]
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
               -slack_max $::env(CLASS_SLACK) {*}$::corner_option]
set classes {}
foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set from_clock [expr {[$path source_clk] eq "NULL" ? "-" : [get_name [$path source_clk]]}]
    set to_clock   [expr {[$path target_clk] eq "NULL" ? "-" : [get_name [$path target_clk]]}]
    set key [list [path_unit $start] [path_unit $end] $from_clock $to_clock]

    set depth 0
    set wire 0.0
    set cell 0.0
    set previous {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne {}} {
            if {[$pin is_driver]} {
                incr depth
                set cell [expr {$cell + $arrival - $previous}]
            } else {
                set wire [expr {$wire + $arrival - $previous}]
            }
        }
        set previous $arrival
    }
    set slack [get_property $path slack]
    if {![dict exists $classes $key]} {
        dict set classes $key [list 0 $slack $depth $cell $wire - [get_full_name $start] [get_full_name $end]]
    }
    dict set classes $key [lreplace [dict get $classes $key] 0 0 [expr {[lindex [dict get $classes $key] 0] + 1}]]
}

# ------------------------------------------------------------------------------
# Clock skew of each class's worst path
# ------------------------------------------------------------------------------

# The last points of the launch and capture clock paths in the report are
# the two registers' clock pins. Skew is given for paths within one clock
# from a register.
proc last_arrival {text from to} {
    set first [string first "\"$from\"" $text]
    set last  [string first "\"$to\"" $text $first]
    if {$first < 0 || $last < 0} {
        return {}
    }
    set arrivals [regexp -all -inline {"arrival": ([-+0-9.e]+)} [string range $text $first $last]]
    return [lindex $arrivals end]
}

proc path_skew {start end} {
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [[get_pins $start] instance]}]
    set to   [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    with_output_to_variable text {
        report_checks -path_delay max -from $from -to $to -format json {*}$::corner_option
    }
    set launch  [last_arrival $text source_clock_path source_path]
    set capture [last_arrival $text target_clock_path data_arrival_time]
    if {$launch eq {} || $capture eq {} || ![regexp {"crpr": ([-+0-9.e]+)} $text -> crpr]} {
        return -
    }
    return [format %.1f [expr {($capture - $launch + $crpr) * 1e12}]]
}

set rows {}
dict for {key value} $classes {
    lassign $value count slack depth cell wire skew start end
    set skew -
    if {[lindex $key 2] eq [lindex $key 3] && [llength [get_ports -quiet $start]] == 0} {
        set skew [path_skew $start $end]
    }
    lappend rows [concat $key [lreplace $value 5 5 $skew]]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set table [open $::env(CLASS_OUT) w]
puts $table "# $::env(CLASS_STAGE): setup paths under $::env(CLASS_SLACK) ps at the slow corner, by class"
puts $table [format "%-34s %-34s %-13s %-13s %6s %8s %5s %7s %7s %7s" \
    start_unit end_unit launch capture paths slack depth cell wire skew]
foreach row [lsort -real -index 5 $rows] {
    lassign $row from to launch capture count slack depth cell wire skew start end
    puts $table [format "%-34s %-34s %-13s %-13s %6d %8.1f %5d %7.1f %7.1f %7s" \
        $from $to $launch $capture $count $slack $depth $cell $wire $skew]
}
puts $table "\n# worst path of each class"
foreach row [lsort -real -index 5 $rows] {
    lassign $row from to launch capture count slack depth cell wire skew start end
    puts $table [format "%8.1f  %s -> %s" $slack $start $end]
}
close $table
