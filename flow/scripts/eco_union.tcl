# ==============================================================================
# eco_union.tcl : routed netlist with the changed logic beside it
# ==============================================================================

# The released database keeps its scan chains, clock trees and repair
# buffers, which the new synthesis lacks. So the reference for the ECO is
# the released netlist in which every register, clock gate and macro input
# takes its signal from a copy of the new synthesis's logic. The copy reads
# the released registers, macros and ports. Where a copied signal equals the
# released one the ECO keeps the released cells, so only the change comes
# in. Clock, scan and test pins keep their released nets.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set leaf_masters {^(DFF|SDF|DLL|DHL|ICG|fakeregfile|redshank_lane)}
set kept_pins    {^(CLK|clk|rclk|wclk|core_clk|axi_clk|rxclk_.*|scan_clk|SE|SI|scan_in.*|scan_en|test_mode)$}

# ------------------------------------------------------------------------------
# New netlist
# ------------------------------------------------------------------------------

set masters [dict create]
set pins {}
set drivers [dict create]
set stream [open $::env(ECO_DUMP)]
while {[gets $stream line] >= 0} {
    switch -- [lindex $line 0] {
        I {
            dict set masters [lindex $line 1] [lindex $line 2]
        }
        P {
            lassign $line kind inst pin net direction
            lappend pins [list $inst $pin $net $direction]
            if {$direction eq "out"} {
                dict set drivers $net [list inst $inst $pin]
            }
        }
        B {
            lassign $line kind port net direction
            if {$direction eq "input"} {
                dict set drivers $net [list port $port]
            }
        }
    }
}
close $stream

proc is_leaf {name} {
    global masters leaf_masters block
    return [expr {[regexp $leaf_masters [dict get $masters $name]] && [$block findInst $name] ne "NULL"}]
}

# ------------------------------------------------------------------------------
# Nets of the copy
# ------------------------------------------------------------------------------

# A net driven by a register, macro, clock gate or port maps to the released
# net on that pin. Every other net is new.
set net_map [dict create]
proc mapped_net {name} {
    global net_map drivers block
    if {[dict exists $net_map $name]} {
        return [dict get $net_map $name]
    }
    if {![dict exists $drivers $name]} {
        error "eco_union: net $name of the new netlist has no driver"
    }
    set driver [dict get $drivers $name]
    set net "NULL"
    if {[lindex $driver 0] eq "port"} {
        set net [[$block findBTerm [lindex $driver 1]] getNet]
    } elseif {[is_leaf [lindex $driver 1]]} {
        set iterm [[$block findInst [lindex $driver 1]] findITerm [lindex $driver 2]]
        if {$iterm eq "NULL"} {
            error "eco_union: pin [lindex $driver 1]/[lindex $driver 2] is missing in the released database"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "eco_open_[dict size $net_map]"]
            $iterm connect $net
        }
    } else {
        set net [odb::dbNet_create $block "eco_net_[dict size $net_map]"]
    }
    dict set net_map $name $net
    return $net
}

# ------------------------------------------------------------------------------
# Cells of the copy
# ------------------------------------------------------------------------------

# Registers of the new netlist that the released database lacks come first,
# so that their outputs map like those of the released registers.
set added {}
dict for {name master_name} $masters {
    if {[regexp $leaf_masters $master_name] && [$block findInst $name] eq "NULL"} {
        odb::dbInst_create $block [$db findMaster $master_name] $name
        lappend added $name
    }
}

set copied 0
dict for {name master_name} $masters {
    if {[is_leaf $name]} {
        continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_union: master $master_name of $name is unknown"
    }
    odb::dbInst_create $block $master "eco_copy_$copied"
    dict set copies $name "eco_copy_$copied"
    incr copied
}

set connected 0
set rewired 0
foreach pin $pins {
    lassign $pin inst pin_name net direction
    if {[is_leaf $inst]} {
        if {$direction eq "out" || ([regexp $kept_pins $pin_name] && $inst ni $added)} {
            continue
        }
        set iterm [[$block findInst $inst] findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "eco_union: pin $inst/$pin_name is missing in the released database"
        }
        set wanted [mapped_net $net]
        if {[$iterm getNet] ne $wanted} {
            $iterm disconnect
            $iterm connect $wanted
            incr rewired
        }
        continue
    }
    set iterm [[$block findInst [dict get $copies $inst]] findITerm $pin_name]
    $iterm connect [mapped_net $net]
    incr connected
}

puts "eco_union: $copied cells copied, $connected pins joined, $rewired inputs of registers, clock gates and macros rewired, [llength $added] registers added ([join $added {, }])"
write_verilog $::env(ECO_UNION)
