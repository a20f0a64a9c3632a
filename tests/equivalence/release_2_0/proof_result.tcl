# ==============================================================================
# proof_result.tcl : verdict of an equivalence job from its partitions
# ==============================================================================

# tclsh proof_result.tcl proof JOB_DIR EXIT_CODE
# tclsh proof_result.tcl case JOB_DIR EXIT_CODE REGEXP
#
# The verdict is read from the status of every partition, not from the
# job's summary, which calls an undecided partition a failure too. A proof
# passes only when every partition is proved and the job exited 0. A case
# passes only when at least one partition is not equivalent, each such
# partition's name matches REGEXP, and none is undecided.

lassign $argv mode folder code pattern

proc read_lines {path} {
    if {![file exists $path]} {
        puts "proof_result: $path missing, the job did not reach its proofs"
        exit 1
    }
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return $lines
}

# ------------------------------------------------------------------------------
# Matched names and partitions
# ------------------------------------------------------------------------------

set matched 0
foreach line [read_lines $folder/matched.ids] {
    if {[string match "redshank_lane *" $line]} {
        incr matched
    }
}

set counts [dict create PASS 0 FAIL 0 other 0]
set failing {}
set undecided {}
foreach target [read_lines $folder/summary_targets.list] {
    set partition [lindex [file split $target] 1]
    set status other
    if {[file exists $folder/$target]} {
        set status [lindex [read_lines $folder/$target] 0 0]
    }
    switch -- $status {
        PASS {dict incr counts PASS}
        FAIL {dict incr counts FAIL; lappend failing $partition}
        default {dict incr counts other; lappend undecided "$partition ($status)"}
    }
}

set total [expr {[dict get $counts PASS] + [dict get $counts FAIL] + [dict get $counts other]}]
puts "proof_result: $matched matched names in redshank_lane"
puts "proof_result: $total partitions, [dict get $counts PASS] proved,\
      [dict get $counts FAIL] not equivalent, [dict get $counts other] undecided or in error"
foreach partition [lrange $undecided 0 19] {
    puts "proof_result: undecided $partition"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$mode eq "proof"} {
    foreach partition [lrange $failing 0 19] {
        puts "proof_result: not equivalent $partition"
    }
    set passed [expr {$total > 0 && [dict get $counts PASS] == $total && $code == 0}]
    puts "proof_result: verdict [expr {$passed ? "PASS, designs equivalent" : "FAIL"}] (job exit $code)"
    exit [expr {!$passed}]
}

set unexpected [lsearch -all -inline -not -regexp $failing $pattern]
foreach partition [lrange $failing 0 9] {
    puts "proof_result: not equivalent $partition"
}
foreach partition $unexpected {
    puts "proof_result: not equivalent outside the changed registers: $partition"
}
set found [expr {[llength $failing] > 0 && [llength $unexpected] == 0 && [llength $undecided] == 0}]
puts "proof_result: case [expr {$found ? "PASS, difference found" : "FAIL, no clean difference"}] (job exit $code)"
exit [expr {!$found}]
