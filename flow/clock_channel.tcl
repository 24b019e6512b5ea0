# CHANNEL CLOCK
# The channels between two stacked memories, as {x0 y0 x1 y1} in um.
proc stacked_channels {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
        }
    }
    set channels {}
    foreach lower $boxes {
        foreach upper $boxes {
            lassign $lower lower_x0 lower_y0 lower_x1 lower_y1
            lassign $upper upper_x0 upper_y0 upper_x1 upper_y1
            set overlap [expr {min($lower_x1, $upper_x1) - max($lower_x0, $upper_x0)}]
            if {$upper_y0 > $lower_y1 && $upper_y0 - $lower_y1 < $lower_y1 - $lower_y0 && $overlap > ($lower_x1 - $lower_x0) / 2} {
                lappend channels [list [expr {max($lower_x0, $upper_x0)}] $lower_y1 [expr {min($lower_x1, $upper_x1)}] $upper_y0]
            }
        }
    }
    return $channels
}

# Registers on a gated clock are moved out of a channel before the tree is built, since only the free clock gets a
# branch there. The moment unit's long lag hold registers, which the placer puts next to the long lag bank's pins,
# hung on gated branch nets that crossed that bank on Metal5 and came 0.3 ns after the rest of their unit. Their
# stage has over 6 ns of setup slack, so the longer data wires cost nothing.
proc move_gated_registers_out_of_channels {clock} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach channel [stacked_channels] {
        lassign $channel x0 y0 x1 y1
        set moved 0
        foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
            set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
            if {![[$inst getMaster] isCore] || [get_full_name [get_nets -of_objects $pin]] eq $clock} continue
            lassign [$inst getLocation] x y
            set x [expr {double($x) / $dbu}]
            set y [expr {double($y) / $dbu}]
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            set outside [expr {$x < ($x0 + $x1) / 2 ? $x0 - 20.0 : $x1 + 20.0}]
            $inst setLocation [expr {round($outside * $dbu)}] [expr {round($y * $dbu)}]
            incr moved
        }
        puts [format "clock channel: %d registers on gated clocks moved out of the channel between y %.1f and %.1f um" $moved $y0 $y1]
    }
}

# Each half of a channel gets a clock buffer at its open end, and the tree builder grows that half's branch from
# there. Left to the tree builder, the channel's registers hung on branch nets that crossed the upper memory on Metal5
# and came up to 0.2 ns after the rest of their unit. The buffer is a size that the tree builder does not use, since
# it takes a net that already holds one of its own buffer sizes for a finished tree.
proc feed_channels_from_ends {clock buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    foreach channel [stacked_channels] {
        lassign $channel x0 y0 x1 y1
        set middle [expr {($x0 + $x1) / 2}]
        set west {}
        set east {}
        foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
            set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
            if {![[$inst getMaster] isCore]} continue
            lassign [$inst getLocation] x y
            set x [expr {double($x) / $dbu}]
            set y [expr {double($y) / $dbu}]
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            if {$x < $middle} {
                lappend west $pin
            } else {
                lappend east $pin
            }
        }
        foreach {side pins x} [list west $west [expr {$x0 - 8.0}] east $east [expr {$x1 + 8.0}]] {
            if {![llength $pins]} continue
            incr index
            insert_buffer -buffer_cell $buffer_cell -net [get_nets $clock] -load_pins $pins \
                -location [list $x [expr {($y0 + $y1) / 2}]] -buffer_name clock_channel_$index -net_name clock_channel_net_$index
            puts [format "clock channel: %d registers between y %.1f and %.1f um fed from the %s end" [llength $pins] $y0 $y1 $side]
        }
    }
}
