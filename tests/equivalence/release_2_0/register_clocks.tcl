# ==============================================================================
# register_clocks.tcl : registers and their clocks of two flat designs
# ==============================================================================

# tclsh register_clocks.tcl GOLD.il GATE.il MATCHED.ids
#
# The equivalence partitions step every register on one global clock, so
# they prove next-state functions but never which clock a register takes.
# This compares, by register name, the cell type, clock polarity and clock
# net of every clocked cell in the two RTLIL files, checks that the job
# matched each of them by name, and exits 1 on any difference.

proc clocked_cells {path} {
    set handle [open $path]
    set table [dict create]
    set cell {}
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {[regexp {^cell (\S+) (\S+)$} $line -> type name]} {
            set cell [dict create type $type name $name polarity 1 width 1]
        } elseif {$cell eq {}} {
            continue
        } elseif {[regexp {^parameter \\CLK_POLARITY (\S+)$} $line -> value]} {
            dict set cell polarity $value
        } elseif {[regexp {^parameter \\WIDTH (\d+)$} $line -> value]} {
            dict set cell width $value
        } elseif {[regexp {^connect \\(CLK|Q) (.+)$} $line -> port signal]} {
            dict set cell $port $signal
        } elseif {$line eq "end"} {
            if {[dict exists $cell CLK]} {
                set key [expr {[dict exists $cell Q] ? [dict get $cell Q] : [dict get $cell name]}]
                set width [expr {[dict exists $cell Q] ? [dict get $cell width] : 0}]
                dict set table $key [list [dict get $cell type] [dict get $cell polarity] [dict get $cell CLK] $width]
            }
            set cell {}
        }
    }
    close $handle
    return $table
}

lassign $argv gold_path gate_path matched_path
set gold [clocked_cells $gold_path]
set gate [clocked_cells $gate_path]

set matched [dict create]
set handle [open $matched_path]
while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "redshank_lane"} {
        dict set matched [lindex $line 1] 1
    }
}
close $handle

# ------------------------------------------------------------------------------
# Comparison by name
# ------------------------------------------------------------------------------

set differences 0
foreach key [lsort -unique [concat [dict keys $gold] [dict keys $gate]]] {
    set old [expr {[dict exists $gold $key] ? [dict get $gold $key] : "missing"}]
    set new [expr {[dict exists $gate $key] ? [dict get $gate $key] : "missing"}]
    if {$old ne $new} {
        puts "register_clocks: $key\n    gold: $old\n    gate: $new"
        incr differences
    }
    regexp {^\\?([^ ]+)} $key -> name
    if {![dict exists $matched $name]} {
        puts "register_clocks: $key is not matched by name"
        incr differences
    }
}

set bits 0
set clocks {}
dict for {key entry} $gold {
    incr bits [lindex $entry 3]
    lappend clocks [lindex $entry 2]
}
set cells [dict size $gold]
set nets [llength [lsort -unique $clocks]]
puts "register_clocks: $cells clocked cells ($bits register bits) on $nets clock nets, $differences difference(s)"
exit [expr {$differences > 0}]
