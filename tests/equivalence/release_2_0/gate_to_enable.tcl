# ==============================================================================
# gate_to_enable.tcl : clock gates of a source rewritten as load enables
# ==============================================================================

# tclsh gate_to_enable.tcl SOURCE DESTINATION
#
# The integrated clock gate (ICGx1) latches ENA | SE while its clock is low
# and passes the next rising edge exactly when that latched value is 1. A
# register on the gated clock therefore loads at the edges of the free clock
# where enable | test_enable is 1, and holds at every other edge. Each
# clock_gate instance is removed, and every always_ff block on its output
# moves to its input clock under that load condition. Setup of the enable at
# the latch and a glitch-free cell output are assumed here, because timing
# sign-off and the cell library cover them.

lassign $argv source destination
set handle [open $source]
set text [read $handle]
close $handle

# ------------------------------------------------------------------------------
# Gate instances
# ------------------------------------------------------------------------------

set connection {\s*\(\s*([^(),;]+?)\s*\)\s*}
set instance "\\n(\[ \\t\]*)clock_gate\\s+(\\w+)\\s*\\(\\s*\\.clock${connection},\\s*\\.enable${connection},\\s*\\.test_enable${connection},\\s*\\.gated_clock\\s*\\(\\s*(\\w+)\\s*\\)\\s*\\)\\s*;"

set gates {}
while {[regexp -indices $instance $text span]} {
    regexp $instance $text -> indent name clock enable test_enable gated
    lappend gates [list $name $clock $enable $test_enable $gated]
    set note "\n${indent}// $name modelled as a load enable"
    set text [string replace $text [lindex $span 0] [lindex $span 1] $note]
}

if {[llength $gates] == 0} {
    puts stderr "gate_to_enable: no clock_gate instance in $source"
    exit 1
}
if {[regexp {\mclock_gate\M} $text]} {
    puts stderr "gate_to_enable: a clock_gate instance in $source has another form"
    exit 1
}

# ------------------------------------------------------------------------------
# Registers on the gated clocks
# ------------------------------------------------------------------------------

foreach gate $gates {
    lassign $gate name clock enable test_enable gated
    set header "always_ff\\s*@\\(\\s*posedge\\s+$gated\\s*\\)\\s*begin"
    set moved "always_ff @(posedge $clock) if (($enable) | ($test_enable)) begin"
    set count [regsub -all $header $text $moved text]
    if {$count == 0} {
        puts stderr "gate_to_enable: no register on $gated of $name"
        exit 1
    }

    # The gated clock may keep its declaration only.
    set uses [regexp -all "\\m$gated\\M" $text]
    set declarations [regexp -all "logic\\s+$gated\\s*;" $text]
    if {$uses != $declarations} {
        puts stderr "gate_to_enable: $gated of $name has a use that is not a register clock"
        exit 1
    }
    puts "gate_to_enable: [file tail $source]: $name ($enable | $test_enable) loads $count always_ff block(s) on $clock"
}

set handle [open $destination w]
puts -nonewline $handle $text
close $handle
