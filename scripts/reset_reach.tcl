# ==============================================================================
# reset_reach.tcl : registers that read an asynchronously asserted reset
# ==============================================================================

# Run in the timer from the project's root, on one level's final netlist in
# one mode. A register with an asynchronous clear or set (a reset
# synchronizer's stage, the rate mux's reset chain) changes its output at
# once when its reset pin acts, at no clock edge. Every register that its
# output reaches through logic, with no register between, must then be one
# of:
#
#   cleared  clocked by the source's clock, with its data pin held at a
#            constant while the source is in its reset state: the reset
#            clears or sets it;
#   masked   clocked by the source's clock, and read, while the source is
#            in its reset state, only by registers with a constant data pin
#            or by synchronizer first stages (a flag that the reset itself
#            sets and that only the reset logic reads);
#   first    the first stage of a synchronizer: its output goes to one
#            register and nothing else, through buffers and inverters.
#
# An output port, a macro pin or any other register so reached fails the
# check: it would take the assertion at one edge in some bits and at the
# next in others, or go metastable. Scan inputs are not judged, since the
# mode holds scan_en at 0.
#
# Each reset (the sources that one input, or one register, drives) is then
# held in its reset state. Clock by clock, the registers that it changes at
# its assertion are those whose D input becomes constant with no
# synchronizer between, bit by bit at the first or second edge after it,
# less those whose clock gate it closes and those that hold a constant
# anyway. A register of the same clock that reads a changed register and is
# not changed itself has taken a value that the reset was changing, and is
# followed in turn. Every register of another clock and every output port
# that reads a changed or taken register, other than a synchronizer's first
# flop, takes such a value whole. The level's reset reader list must name
# each of them with the reason why that value is never used; an unlisted
# reader fails, and so does a list entry that matches nothing. The list also
# names the synchronizers' first flops. Macro pins are not followed.
#
# Environment: REACH_LIBS (Liberty files), REACH_NETLIST, REACH_TOP,
# REACH_SDC (the mode's constraints), REACH_OUT (report file), REACH_READERS
# (the reset reader list), and REACH_MACROS (extra Liberty files, may be
# empty) with REACH_MACRO_CELLS (their cell names, or patterns).

set start [clock seconds]
foreach lib [concat $::env(REACH_LIBS) $::env(REACH_MACROS)] {
    read_liberty $lib
}
read_verilog $::env(REACH_NETLIST)
link_design $::env(REACH_TOP)
set ::clock_tree_built 1
source $::env(REACH_SDC)

# ASAP7's registers: data, scan and clock pins by name, and the pins of the
# asynchronous clear and set.
set data_pins  {D ENA}
set scan_pins  {SI SE}
set clock_pins {CLK}
set async_pins {RESETN SETN}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc pin_name {pin} { return [get_full_name $pin] }
proc lib_pin {pin} { return [get_property $pin lib_pin_name] }

proc register_of {pin} {
    return [get_cells -of_objects $pin]
}

# The clocks that reach a register's clock pin, as a sorted list of names.
proc find_clocks {inst} {
    set names {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[lib_pin $pin] in $::clock_pins} {
            foreach clock [get_property $pin clocks] {
                lappend names [get_name $clock]
            }
        }
    }
    return [lsort -unique $names]
}

set ::registers [dict create]
foreach inst [all_registers -cells] {
    dict set ::registers [get_full_name $inst] 1
}
# Clock gates hold their enable in a latch.
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    dict set ::registers [get_full_name $inst] 1
}
proc is_register {inst} {
    return [dict exists $::registers [get_full_name $inst]]
}

proc is_passing {inst} {
    set cell [get_property $inst liberty_cell]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# Each register once: its data pin, its outputs (with whether they invert)
# and its clocks, and the registers by clocks.
set ::clock_cache [dict create]
proc register_clocks {inst} {
    set key [get_full_name $inst]
    if {![dict exists $::clock_cache $key]} {
        dict set ::clock_cache $key [find_clocks $inst]
    }
    return [dict get $::clock_cache $key]
}

# Load pins of a net, followed through buffers and inverters.
proc loads_through {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [register_of $pin]
        if {![is_register $inst] && [is_passing $inst]} {
            foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                lappend loads {*}[loads_through [get_nets -of_objects $out]]
            }
        } else {
            lappend loads [list pin $pin]
        }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend loads [list port $port]
    }
    return $loads
}

# Endpoints reached from a pin through logic: data pins of registers and
# macros, and output ports.
proc fanout_endpoints {from} {
    set endpoints {}
    set seen [dict create]
    set work [list $from]
    while {[llength $work] > 0} {
        set pin [lindex $work end]
        set work [lrange $work 0 end-1]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            lappend endpoints [list port $port]
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set key [get_full_name $load]
            if {[dict exists $seen $key]} continue
            dict set seen $key 1
            set inst [register_of $load]
            if {[is_register $inst] || [is_macro $inst]} {
                lappend endpoints [list pin $load]
            } else {
                lappend work {*}[output_pins $inst]
            }
        }
    }
    return $endpoints
}

proc is_macro {inst} {
    set cell [get_name [get_property $inst liberty_cell]]
    return [expr {[lsearch -glob $::env(REACH_MACRO_CELLS) $cell] >= 0}]
}

proc output_pins {inst} {
    return [get_pins -of_objects $inst -filter "direction == output"]
}

# A first stage feeds one register's data pin and nothing else (scan inputs
# of the chain aside).
set ::first_cache [dict create]
proc is_first_stage {inst} {
    set key [get_full_name $inst]
    if {![dict exists $::first_cache $key]} {
        dict set ::first_cache $key [find_first_stage $inst]
    }
    return [dict get $::first_cache $key]
}

proc find_first_stage {inst} {
    set data 0
    foreach out [output_pins $inst] {
        foreach item [loads_through [get_nets -of_objects $out]] {
            lassign $item kind load
            if {$kind eq "port"} {
                return 0
            }
            set name [lib_pin $load]
            if {$name in $::scan_pins} {
                continue
            }
            if {![is_register [register_of $load]] || $name ni $::data_pins} {
                return 0
            }
            incr data
        }
    }
    return [expr {$data == 1}]
}

# The registers of the source's clock that the reset clears take their
# reset values, pass by pass, as they do over the reset's cycles: a register
# whose data pin is constant is held at that value, which may make the data
# pins of the next registers constant. MAX_PASSES stays below the shortest
# reset's length in cycles of the slowest clock that it clears (14 axi_clk
# cycles in 24 ns). Returns the output pins that were held.
set max_passes 12
proc hold_cleared {source clocks} {
    set held {}
    set domain {}
    if {![dict exists $::by_clocks $clocks]} { return {} }
    foreach register [dict get $::by_clocks $clocks] {
        if {[lindex $register 0] ne [get_full_name $source]} {
            lappend domain $register
        }
    }
    for {set pass 0} {$pass < $::max_passes} {incr pass} {
        set fixed {}
        set left {}
        foreach register $domain {
            set value [sta::pin_sim_logic_value [lindex $register 1]]
            if {$value in {0 1}} {
                lappend fixed [list $register $value]
            } else {
                lappend left $register
            }
        }
        foreach item $fixed {
            lassign $item register value
            foreach {out inverted} [lindex $register 2] {
                set_case_analysis [expr {$inverted ? 1 - $value : $value}] $out
                lappend held $out
            }
        }
        set domain $left
        if {[llength $fixed] == 0} break
    }
    return $held
}

# A reset in its reset state: in each clock of its sources, with that
# clock's sources held, the registers of that clock that it clears take
# their reset values, pass by pass, as in hold_cleared. Registers that clear
# only through a synchronizer's input stage, and registers whose clock the
# reset stops, keep their values, and a register of another clock is never
# held from this one. Returns the registers that the reset changes, and
# sets ::stopped to the registers whose clocks it stops.
proc hold_changed {group} {
    set changed_registers {}
    set ::stopped [dict create]
    set by_source_clocks [dict create]
    foreach source $group {
        dict lappend by_source_clocks [register_clocks [lindex $source 0]] $source
    }
    dict for {clocks sources} $by_source_clocks {
        if {![dict exists $::by_clocks $clocks]} continue
        set names [dict create]
        foreach source $sources {
            lassign $source inst value
            dict set names [get_full_name $inst] 1
            set_case_analysis $value [lindex [output_pins $inst] 0]
        }
        set domain {}
        foreach register [dict get $::by_clocks $clocks] {
            if {![dict exists $names [lindex $register 0]] && ![dict exists $::steady [lindex $register 0]]} {
                lappend domain $register
            }
        }
        set held {}
        for {set pass 0} {$pass < $::max_passes} {incr pass} {
            set fixed {}
            set left {}
            foreach register $domain {
                set value [sta::pin_sim_logic_value [lindex $register 1]]
                if {$value in {0 1}} {
                    lappend fixed [list $register $value]
                } else {
                    lappend left $register
                }
            }
            # Every reading of the pass before any register is held, so the
            # timer settles the constants once a pass.
            set taking {}
            foreach item $fixed {
                set inst [get_cells [lindex $item 0 0]]
                if {![is_sync_input $inst] && ![is_stopped $inst]} {
                    lappend taking $item
                }
            }
            set changed [llength $taking]
            foreach item $taking {
                lassign $item register value
                lappend changed_registers [lindex $register 0]
                foreach {out inverted} [lindex $register 2] {
                    set_case_analysis [expr {$inverted ? 1 - $value : $value}] $out
                    lappend held $out
                }
            }
            set domain $left
            if {$changed == 0} break
        }
        foreach register [dict get $::by_clocks $clocks] {
            set inst [get_cells [lindex $register 0]]
            if {[is_stopped $inst]} {
                dict set ::stopped [lindex $register 0] 1
            }
        }
        foreach pin $held {
            unset_case_analysis $pin
        }
        foreach source $sources {
            unset_case_analysis [lindex [output_pins [lindex $source 0]] 0]
        }
    }
    set result {}
    foreach name $changed_registers {
        if {![dict exists $::stopped $name]} {
            lappend result $name
        }
    }
    return $result
}

# A synchronizer's input stage, as the reset reader list names them. The
# design's synchronizers clear or enable their first flop, which puts logic
# between the stages, and a flop that feeds one clock gate's enable looks
# like a first stage too, so the list names them.
set ::sync_cache [dict create]
proc is_sync_input {inst} {
    set key [get_full_name $inst]
    if {![dict exists $::sync_cache $key]} {
        set found 0
        foreach pattern $::sync_patterns {
            if {[string match $pattern $key]} {
                set found 1
            }
        }
        dict set ::sync_cache $key $found
    }
    return [dict get $::sync_cache $key]
}

# The clock gate ahead of a register's clock pin, through buffers and
# inverters, or "" for none.
set ::gate_cache [dict create]
proc clock_gate_of {inst} {
    set key [get_full_name $inst]
    if {[dict exists $::gate_cache $key]} {
        return [dict get $::gate_cache $key]
    }
    set gate ""
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[lib_pin $pin] ni $::clock_pins} continue
        set net [get_nets -quiet -of_objects $pin]
        while {$net ne ""} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            set cell [register_of $driver]
            if {[string match "ICG*" [get_property $cell ref_name]]} {
                set gate $cell
                break
            }
            if {![is_passing $cell]} break
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set net [get_nets -quiet -of_objects $input]
        }
    }
    dict set ::gate_cache $key $gate
    return $gate
}

# A register is stopped while its clock gate's enable is held at 0.
proc is_stopped {inst} {
    set gate [clock_gate_of $inst]
    if {$gate eq ""} { return 0 }
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set test [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    return [expr {[sta::pin_sim_logic_value $enable] eq "0" && [sta::pin_sim_logic_value $test] eq "0"}]
}

proc is_constant {pin} {
    return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# Clocks are read before any reset state is held: a held enable would stop
# a clock at its gate.
set ::by_clocks [dict create]
foreach name [dict keys $::registers] {
    set inst [get_cells $name]
    set clocks [register_clocks $inst]
    set data {}
    set outputs {}
    foreach pin [get_pins -of_objects $inst] {
        set pin_lib [lib_pin $pin]
        if {$pin_lib in $data_pins} { set data $pin }
        if {$pin_lib in {Q QN}} { lappend outputs $pin [expr {$pin_lib eq "QN"}] }
    }
    if {$data ne "" && [llength $outputs] > 0} {
        dict lappend ::by_clocks $clocks [list $name $data $outputs]
    }
}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# A source is a register whose clear or set pin is driven by a net that the
# mode does not hold constant. Its reset state is a cleared output (QN 1)
# for a clear and a set one (QN 0) for a set.
set sources {}
foreach inst [get_cells -hierarchical *] {
    if {![is_register $inst]} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set name [lib_pin $pin]
        if {$name ni $async_pins || [is_constant $pin]} continue
        lappend sources [list $inst [expr {$name eq "RESETN" ? 1 : 0}]]
    }
}
if {[llength $sources] == 0} {
    error "reset_reach: no register with an asynchronous clear or set"
}

# ------------------------------------------------------------------------------
# Reset readers
# ------------------------------------------------------------------------------

# Each reader line of the list: how the register came by the value
# (changed or taken), the reset, the register and its reader (a register,
# or port:NAME), as patterns, then the reason. A sync line names the first
# flops of the design's synchronizers by a pattern, with the reason.
set ::reader_entries {}
set ::sync_patterns {}
set handle [open $::env(REACH_READERS)]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^sync\s+(\S+)\s+(\S.*)$} $line -> pattern reason]} {
        lappend ::sync_patterns $pattern
    } elseif {[regexp {^(changed|taken)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S.*)$} $line -> kind source register reader reason]} {
        lappend ::reader_entries [list $kind $source $register $reader $reason]
    } else {
        error "reset_reach: unreadable reader entry: $line"
    }
}
close $handle
set ::entry_uses [lrepeat [llength $::reader_entries] 0]

proc listed_reader {kind source register reader} {
    set index 0
    foreach entry $::reader_entries {
        lassign $entry entry_kind source_pattern register_pattern reader_pattern
        if {$entry_kind eq $kind && [string match $source_pattern $source]
            && [string match $register_pattern $register] && [string match $reader_pattern $reader]} {
            lset ::entry_uses $index [expr {[lindex $::entry_uses $index] + 1}]
            return 1
        }
        incr index
    }
    return 0
}

# The registers that a reset changes are those held by hold_changed. A
# register that reads one of them in its own clock and is not itself changed
# has taken a value that the reset was changing, and is followed in turn.
# Readers of another clock and output ports are judged. Returns the number
# of failures.
proc judge_readers {reset changed report} {
    set failures 0
    set kinds [dict create]
    set via [dict create]
    set work {}
    foreach name $changed {
        dict set kinds $name changed
        lappend work $name
    }
    set judged [dict create]
    while {[llength $work] > 0} {
        set name [lindex $work end]
        set work [lreplace $work end end]
        set kind [dict get $kinds $name]
        set inst [get_cells $name]
        set clocks [register_clocks $inst]
        foreach out [output_pins $inst] {
            foreach endpoint [get_fanout -from $out -flat -endpoints_only -trace_arcs all] {
                if {[$endpoint is_top_level_port]} {
                    set reader "port:[get_full_name $endpoint]"
                } else {
                    set pin_name [lib_pin $endpoint]
                    if {$pin_name in $::scan_pins || $pin_name in $::async_pins || $pin_name in $::clock_pins} continue
                    set target [register_of $endpoint]
                    if {$target eq $inst || [is_macro $target] || ![is_register $target]
                        || [string match "ICG*" [get_property $target ref_name]]} continue
                    set reader [get_full_name $target]
                    if {[is_sync_input $target] || [dict exists $::stopped $reader]} continue
                    set same [expr {[register_clocks $target] eq $clocks}]
                    if {$same && [dict exists $kinds $reader]} continue
                    if {$same} {
                        dict set kinds $reader taken
                        dict set via $reader $name
                        lappend work $reader
                        continue
                    }
                }
                if {[dict exists $judged "$name $reader"]} continue
                dict set judged "$name $reader" 1
                incr ::readers_judged
                if {![listed_reader $kind $reset $name $reader]} {
                    set path {}
                    set step $name
                    while {[dict exists $via $step] && [llength $path] < 3} {
                        set step [dict get $via $step]
                        lappend path $step
                    }
                    set from [expr {[llength $path] > 0 ? " (from [join $path { <- }])" : ""}]
                    puts $report "FAIL reader $kind $reset: $name -> $reader$from"
                    incr failures
                }
            }
        }
    }
    return $failures
}

# Sources by the reset that drives their clear or set pins: the input
# ports, or else the registers, from which it comes.
proc reset_name {source} {
    set names {}
    foreach pin [get_pins -of_objects [lindex $source 0] -filter "direction == input"] {
        if {[lib_pin $pin] ni $::async_pins} continue
        foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
            if {[is_constant $start]} continue
            if {[get_ports -quiet [get_full_name $start]] ne ""} {
                lappend names [get_full_name $start]
            } else {
                lappend names [get_full_name [register_of $start]]
            }
        }
    }
    return [join [lsort -unique $names] +]
}

# ------------------------------------------------------------------------------
# Each source in its reset state
# ------------------------------------------------------------------------------

set report [open $::env(REACH_OUT) w]
puts $report "# reset_reach: $::env(REACH_TOP), [file tail $::env(REACH_SDC)], [llength $sources] sources"
set failures 0
set judged 0
set ::readers_judged 0
foreach source $sources {
    lassign $source inst value
    set out [lindex [output_pins $inst] 0]
    set clocks [register_clocks $inst]
    set endpoints [fanout_endpoints $out]
    set_case_analysis $value $out
    set held [hold_cleared $inst $clocks]
    foreach item $endpoints {
        lassign $item kind endpoint
        if {$kind eq "port"} {
            puts $report "FAIL [get_full_name $inst] -> port [get_full_name $endpoint]"
            incr failures
            continue
        }
        set name [lib_pin $endpoint]
        if {$name in $scan_pins || $name in $async_pins || $name in $clock_pins} continue
        set target [register_of $endpoint]
        if {$target eq $inst} continue
        incr judged
        set same [expr {[register_clocks $target] eq $clocks}]
        if {![is_register $target]} {
            set verdict [expr {$same && [is_constant $endpoint] ? "cleared" : ""}]
        } elseif {$same && [is_constant $endpoint]} {
            set verdict cleared
        } elseif {[is_first_stage $target]} {
            set verdict first
        } elseif {$same} {
            set verdict masked
            foreach reader_item [fanout_endpoints [lindex [output_pins $target] 0]] {
                lassign $reader_item reader_kind reader
                if {$reader_kind eq "port"} {
                    set verdict ""
                    break
                }
                set reader_name [lib_pin $reader]
                if {$reader_name in $scan_pins || $reader_name in $clock_pins} continue
                set reader_cell [register_of $reader]
                if {$reader_cell eq $target} continue
                if {![is_constant $reader] && !([is_register $reader_cell] && [is_first_stage $reader_cell])} {
                    set verdict ""
                    break
                }
            }
        } else {
            set verdict ""
        }
        if {$verdict eq ""} {
            puts $report "FAIL [get_full_name $inst] -> [get_full_name $endpoint] ([join [register_clocks $target] ,])"
            incr failures
        } else {
            puts $report "ok   [get_full_name $inst] -> [get_full_name $endpoint] $verdict"
        }
    }
    foreach pin $held {
        unset_case_analysis $pin
    }
    unset_case_analysis $out
}
# ------------------------------------------------------------------------------
# Each reset with all of its sources held
# ------------------------------------------------------------------------------

set groups [dict create]
foreach source $sources {
    dict lappend groups [reset_name $source] $source
}

# Registers whose D input is constant with no reset held (a tied bit, say)
# hold their value whatever a reset does. They are held for the rest of the
# check and are never counted as changed. The sources themselves are not,
# since a reset changes them.
set steady [dict create]
foreach source $sources {
    dict set steady [get_full_name [lindex $source 0]] source
}
for {set pass 0} {$pass < $::max_passes} {incr pass} {
    set fixed {}
    dict for {clock_names members} $::by_clocks {
        foreach register $members {
            if {[dict exists $steady [lindex $register 0]]} continue
            set value [sta::pin_sim_logic_value [lindex $register 1]]
            if {$value in {0 1}} {
                lappend fixed [list $register $value]
            }
        }
    }
    foreach item $fixed {
        lassign $item register value
        dict set steady [lindex $register 0] 1
        foreach {out inverted} [lindex $register 2] {
            set_case_analysis [expr {$inverted ? 1 - $value : $value}] $out
        }
    }
    if {[llength $fixed] == 0} break
}
set ::steady $steady
puts $report "# [expr {[dict size $steady] - [llength $sources]}] registers hold a constant with no reset held"
dict for {reset group} $groups {
    set changed [hold_changed $group]
    puts $report "# reset $reset: [llength $group] sources, [llength $changed] registers changed"
    incr failures [judge_readers $reset $changed $report]
}

set index 0
foreach entry $::reader_entries {
    lassign $entry kind source_pattern register_pattern reader_pattern reason
    set uses [lindex $::entry_uses $index]
    incr index
    if {$uses == 0} {
        puts $report "FAIL reader entry $index matches no reader: $kind $source_pattern $register_pattern $reader_pattern"
        incr failures
    } else {
        puts $report "ok   reader entry $index, $uses readers: $kind $source_pattern $register_pattern $reader_pattern"
    }
}
foreach pattern $::sync_patterns {
    set matches 0
    foreach name [dict keys $::registers] {
        if {[string match $pattern $name]} {
            incr matches
        }
    }
    if {$matches == 0} {
        puts $report "FAIL sync entry matches no register: $pattern"
        incr failures
    } else {
        puts $report "ok   sync entry, $matches registers: $pattern"
    }
}
puts $report "# $judged endpoints and $::readers_judged readers judged, $failures failed, [expr {[clock seconds] - $start}] s"
puts $report [expr {$failures == 0 ? "PASS" : "FAIL"}]
close $report
