# ==============================================================================
# top_abstract.tcl : LEF abstract of the routed top
# ==============================================================================

read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# ------------------------------------------------------------------------------
# M7 reservation
# ------------------------------------------------------------------------------

# The reservation stands in the database as full-height M7 blockages, which
# the top's router kept out of.
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend reserved [list [$box xMin] [$box xMax]]
    }
}
if {![llength $reserved]} {
    error "top_abstract.tcl: no M7 blockage in [file tail $::env(ABSTRACT_DB)]"
}

# M7 is covered only between the reserved columns.
set covered {}
set x [$die xMin]
foreach column [lsort -integer -index 0 $reserved] {
    lassign $column left right
    if {$left > $x} {
        lappend covered [list $x $left]
    }
    set x [expr {max($x, $right)}]
}
if {$x < [$die xMax]} {
    lappend covered [list $x [$die xMax]]
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Each layer in use is covered over the whole die, M7 too. That one cover is
# then cut back to the columns outside the reservation, which the chip owns.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

set handle [open $::env(ABSTRACT_LEF)]
set text [read $handle]
close $handle

proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set bottom [microns [$die yMin]]
set top [microns [$die yMax]]
set cover "    LAYER M7 ;\n"
foreach strip $covered {
    lassign $strip left right
    append cover [format "     RECT  %s %s %s %s ;\n" [microns $left] $bottom [microns $right] $top]
}
set found [regsub -all -line {^    LAYER M7 ;\n     RECT  [0-9. ]+ ;\n} $text $cover text]
if {$found != 1} {
    error "top_abstract.tcl: expected one M7 cover in the abstract, found $found"
}

set handle [open $::env(ABSTRACT_LEF) w]
puts -nonewline $handle $text
close $handle
puts [format "abstract: M7 covered in %d strips, open in %d reserved columns" [llength $covered] [llength $reserved]]
