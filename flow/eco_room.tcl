# ROOM NEARBY
# A cell that the ECO makes larger or adds is placed, where it can be, in a free span of its row or a row nearby
# within 20 um of its place (the ECO's displacement bound), before legalization. Left to the ECO's legalization with
# every other cell locked, larger cells in full rows moved 20 to 290 um: tree buffers that the insertion trim had
# chosen (then kept from the next pass, so that the trim found nothing to change), and gates and registers in the
# channel between the stacked lag banks (run record "Routing the area-recovered netlist"). ::room_row holds each
# row's cells as {x0 x1 name}, sorted, in database units; room_rows reads them from the database.
proc room_rows {} {
    set block [ord::get_db_block]
    array unset ::room_row
    array unset ::room_row_span
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::room_row_span([$box yMin]) [list [$box xMin] [$box xMax]]
        set ::room_site [[$row getSite] getWidth]
        set ::room_row_height [[$row getSite] getHeight]
        set ::room_reach [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        if {[info exists ::room_row_span([$box yMin])] && [$box getDY] <= $::room_row_height} {
            lappend ::room_row([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
            continue
        }
        # A macro or any cell taller than a row blocks every row that it covers.
        foreach y [array names ::room_row_span] {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                lappend ::room_row($y) [list [$box xMin] [$box xMax] [$inst getName]]
            }
        }
    }
    foreach y [array names ::room_row] {
        set ::room_row($y) [lsort -integer -index 0 $::room_row($y)]
    }
}

# Where the cell fits as master: {x y} of a free span in its row or a row nearby, the one nearest its place within
# the reach (database units, x and y added; ::room_reach unless given), or "" where none is.
proc room_nearby {cell master {reach ""}} {
    set inst [[ord::get_db_block] findInst $cell]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [[[ord::get_db] findMaster $master] getWidth]
    if {$reach eq ""} {
        set reach $::room_reach
    }
    set best ""
    foreach y [array names ::room_row_span] {
        set dy [expr {abs($y - $y0)}]
        if {$dy > $reach} continue
        set low [expr {$x0 - $reach}]
        set high [expr {$x0 + $width + $reach}]
        # The row's free spans inside the reach: the row's own extent less its cells, the cell itself left out.
        set edges {}
        foreach span $::room_row_span($y) {
            lassign $span start end
            if {$end <= $low || $start >= $high} continue
            set cursor $start
            foreach entry [expr {[info exists ::room_row($y)] ? $::room_row($y) : {}}] {
                lassign $entry a b name
                if {$name eq $cell || $b <= $cursor || $a >= $end} continue
                if {$a > $cursor} {
                    lappend edges [list $cursor $a]
                }
                set cursor [expr {max($cursor, $b)}]
            }
            if {$cursor < $end} {
                lappend edges [list $cursor $end]
            }
        }
        foreach gap $edges {
            lassign $gap start end
            if {$end - $start < $width} continue
            # The nearest x to the cell's own within the gap, on the site grid counted from the gap's start.
            set x [expr {min(max($x0, $start), $end - $width)}]
            set x [expr {$start + (($x - $start) / $::room_site) * $::room_site}]
            set moved [expr {abs($x - $x0) + $dy}]
            if {$moved <= $reach && ($best eq "" || $moved < [lindex $best 2])} {
                set best [list $x $y $moved]
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    return [lrange $best 0 1]
}

proc room_place {cell place master} {
    lassign $place x y
    set inst [[ord::get_db_block] findInst $cell]
    set box [$inst getBBox]
    set old_y [$box yMin]
    set index [lsearch -exact $::room_row($old_y) [list [$box xMin] [$box xMax] $cell]]
    if {$index < 0} {
        error "room: $cell is not in its row's list"
    }
    set ::room_row($old_y) [lreplace $::room_row($old_y) $index $index]
    # The location is the lower left of the cell's box, which a swap of master keeps. A cell moved to another row
    # takes that row's orientation.
    if {$y != $old_y} {
        foreach row [[ord::get_db_block] getRows] {
            if {[[$row getBBox] yMin] == $y} {
                $inst setOrient [$row getOrient]
                break
            }
        }
    }
    $inst setLocation $x $y
    set width [[[ord::get_db] findMaster $master] getWidth]
    lappend ::room_row($y) [list $x [expr {$x + $width}] $cell]
    set ::room_row($y) [lsort -integer -index 0 $::room_row($y)]
}
