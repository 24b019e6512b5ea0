# The westmost spare group is moved 400 um east, away from the west edge registers that it reaches.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        lappend members($group) $inst
    }
}
set west ""
foreach group [array names members] {
    set sum 0
    foreach inst $members($group) {
        set box [$inst getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2}]
    }
    set x [expr {$sum / [llength $members($group)]}]
    if {$west eq "" || $x < $west_x} {
        set west $group
        set west_x $x
    }
}
set shift [expr {400 * [$block getDbUnitsPerMicron]}]
foreach inst $members($west) {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
}
write_db $::env(CASE_OUTPUT)
