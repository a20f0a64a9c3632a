# ==============================================================================
# m7_reserve.tcl : keep a third of M7 free for the chip
# ==============================================================================

source $::env(FLOW_SCRIPTS)/floorplan_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer M7]
set core [$block getCoreArea]
set die [$block getDieArea]

# Evenly spaced vertical blockages over the whole die height. They go into
# the top's abstract, so the chip sees which tracks it owns.
set period [expr {round([plan m7_period] * $dbu)}]
set width [expr {round([plan m7_reserved] * $dbu)}]
set count 0
set reserved 0
for {set x [$core xMin]} {$x < [$die xMax]} {incr x $period} {
    set right [expr {min($x + $width, [$die xMax])}]
    odb::dbObstruction_create $block $m7 $x [$die yMin] $right [$die yMax]
    incr count
    incr reserved [expr {$right - $x}]
}
puts [format "M7 reservation: %d blockages, %.1f%% of the die width" \
    $count [expr {100.0 * $reserved / [$die dx]}]]
