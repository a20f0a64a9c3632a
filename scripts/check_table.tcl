# ==============================================================================
# check_table.tcl : result table of the timer sessions
# ==============================================================================

# tclsh scripts/check_table.tcl timing|clocks DIR RUN... prints one table and
# exits 1 on a miss, or on a session that left no complete result.

lassign $argv kind folder
set runs [lrange $argv 2 end]
set failures 0

proc result_rows {path} {
    global failures
    if {![file exists $path]} {
        puts "FAIL  [file tail $path] missing, the session did not finish"
        incr failures
        return {}
    }
    set lines [split [string trim [read [set handle [open $path]]]] \n]
    close $handle
    if {[lindex $lines end] ne "# complete"} {
        puts "FAIL  [file tail $path] incomplete, the session stopped"
        incr failures
        return {}
    }
    return [lrange $lines 0 end-1]
}

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

if {$kind eq "timing"} {
    puts [format "%-9s %-6s %-6s %10s %12s %10s  %s" mode corner check "WNS ps" "TNS ps" endpoints verdict]
    foreach run $runs {
        set seen {}
        foreach row [result_rows $folder/$run.txt] {
            lassign $row mode corner check worst total count
            lappend seen $check
            set verdict [expr {$worst ne "none" && $worst >= 0.0 ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                incr failures
            }
            puts [format "%-9s %-6s %-6s %10s %12s %10s  %s" $mode $corner $check $worst $total $count $verdict]
        }
        foreach check {setup hold} {
            if {$check ni $seen && [file exists $folder/$run.txt]} {
                puts "FAIL  $run has no $check result"
                incr failures
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Insertion, skew and clock slew
# ------------------------------------------------------------------------------

if {$kind eq "clocks"} {
    puts [format "%-9s %-3s %-12s %6s %9s %9s %9s %9s %s" mode corner clock sinks \
        latency skew "max lat" "max skew" "verdict and latest pin"]
    foreach run $runs {
        foreach row [concat [result_rows $folder/$run.clocks.txt] [result_rows $folder/$run.slews.txt]] {
            puts $row
            if {[lsearch -exact $row FAIL] >= 0} {
                incr failures
            }
        }
    }
}

if {$kind ni {timing clocks}} {
    puts "check_table: kind timing or clocks, not '$kind'"
    exit 2
}
puts "$failures failed"
exit [expr {$failures > 0}]
