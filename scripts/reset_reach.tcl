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
# Environment: REACH_LIBS (Liberty files), REACH_NETLIST, REACH_TOP,
# REACH_SDC (the mode's constraints), REACH_OUT (report file), and
# REACH_MACROS (extra Liberty files, may be empty) with REACH_MACRO_CELLS
# (their cell names, or patterns).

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
proc is_first_stage {inst} {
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
# Each source in its reset state
# ------------------------------------------------------------------------------

set report [open $::env(REACH_OUT) w]
puts $report "# reset_reach: $::env(REACH_TOP), [file tail $::env(REACH_SDC)], [llength $sources] sources"
set failures 0
set judged 0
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
puts $report "# $judged endpoints judged, $failures failed, [expr {[clock seconds] - $start}] s"
puts $report [expr {$failures == 0 ? "PASS" : "FAIL"}]
close $report
