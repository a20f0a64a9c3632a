# ==============================================================================
# synth.tcl : gatesyn script for the lane and the top
# ==============================================================================
#
# gatesyn tools/synth.tcl top=NAME files=LIST.f sdc=FILE sdc_dir=DIR out=DIR threads=N
#         'dont_use=PATTERNS'
#         [blackbox=MODULE] [macro_lib=FILE] [box_lib=FILE]

foreach word $argv {
    set key [lindex [split $word =] 0]
    set value [string range $word [expr {[string length $key] + 1}] end]
    set arg($key) $value
}
foreach key {top files sdc sdc_dir dont_use out threads} {
    if {![info exists arg($key)]} {
        error "synth.tcl: $key=... is missing"
    }
}
file mkdir $arg(out)
set_thread_count $arg(threads)

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------

# RVT comes first, so that its units (ps, fF) rule the run. The macro and
# lane views are read last because they are in ns and pF.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
    foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                   OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   SEQ_${vt}VT_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
foreach key {macro_lib box_lib} {
    if {[info exists arg($key)] && $arg($key) ne ""} {
        read_liberty $arg($key)
    }
}

# ------------------------------------------------------------------------------
# Cells kept out
# ------------------------------------------------------------------------------

# The flow's list (FLOW_DONT_USE): scan flops come only from the swap after
# the floorplan, and flops without a scan twin are barred.
set_dont_use $arg(dont_use)

# ------------------------------------------------------------------------------
# Sources from the file list
# ------------------------------------------------------------------------------

proc read_file_list {path} {
    set words {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        regsub {//.*$} $line {} line
        regsub {^\s*#.*$} $line {} line
        foreach word $line {
            lappend words $word
        }
    }
    close $handle

    set sources {}
    set options {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -glob -- $word {
            -f {
                incr i
                lassign [read_file_list [lindex $words $i]] more_sources more_options
                lappend sources {*}$more_sources
                lappend options {*}$more_options
            }
            +incdir+* {
                foreach dir [lrange [split $word +] 2 end] {
                    if {$dir ne ""} {
                        lappend options -include $dir
                    }
                }
            }
            +define+* {
                foreach define [lrange [split $word +] 2 end] {
                    if {$define ne ""} {
                        lappend options -define $define
                    }
                }
            }
            -I* {
                lappend options -include [string range $word 2 end]
            }
            default {
                lappend sources $word
            }
        }
    }
    return [list $sources $options]
}

lassign [read_file_list $arg(files)] sources options
set read_options [list -top $arg(top) {*}$options]
if {[info exists arg(blackbox)] && $arg(blackbox) ne ""} {
    foreach module [split $arg(blackbox) ,] {
        lappend read_options -blackbox $module
    }
}
read_rtl {*}$read_options {*}$sources

# ------------------------------------------------------------------------------
# Registers and names
# ------------------------------------------------------------------------------

# Registers keep their RTL names and stored polarity, so that the sign-off
# register check and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

# SLVT only where the path needs it. The default price let SLVT take more
# than the quarter of the cells that the specification allows.
# Synthesis aims at 92% of each period. At the full period it recovered area
# down to zero slack by its own estimate, and the lane's statistics paths then
# read 30 ps short in the timing report; at 92% they read 48 ps over.
set_layout_estimate -figures {leak_price 0.3 aim 0.92}

# ------------------------------------------------------------------------------
# Constraints and synthesis
# ------------------------------------------------------------------------------

read_sdc -read_dir $arg(sdc_dir) $arg(sdc)
synthesize -effort medium -stages $arg(out)/stages

write_netlist -flat $arg(out)/$arg(top).v
write_register_record -flat $arg(out)/$arg(top).registers.tsv
report_results > $arg(out)/results.txt
report_estimate > $arg(out)/estimate.txt
report_cell_usage -flat > $arg(out)/cells.txt
report_design_area > $arg(out)/area.txt
report_checks -path_count 20 > $arg(out)/paths.txt

# ------------------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------------------

set counts [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
    incr total
}
set handle [open $arg(out)/vt_mix.txt w]
puts $handle [format "%-8s %8s %7s" flavor cells share]
dict for {vt count} $counts {
    puts $handle [format "%-8s %8d %6.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $handle [format "%-8s %8d" total $total]
close $handle

set slvt_share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
if {$slvt_share > 25.0} {
    error "SLVT share [format %.1f $slvt_share]% is over the 25% limit"
}
