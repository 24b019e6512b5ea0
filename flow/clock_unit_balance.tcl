# UNIT CLOCK BALANCE ON ROUTED WIRES
# The specification holds the registers of a unit within 0.25 ns of each other at the slow corner (section Timing
# targets). The clock tree stage balances the tree on estimated wires (flow/clock_balance.tcl), but a routed clock net
# that crosses a memory runs long over it, since the memory blocks Metal1 to Metal4 and Metal5 runs horizontally, and
# the registers behind it come late (run record "Clock tree balance", section Macro crossings). The clock tree stage
# now feeds the channel between the stacked memories from its open ends (flow/clock_channel.tcl), and this step is
# kept as a guard that changes only buffer sizes.
#
# Here the spread is read on the routed parasitics at the slow corner, without derate, as the clock plan's target is
# stated. A unit whose registers spread over the target less a margin gets the leaf buffers of its earliest registers
# changed, round by round, until its earliest register lies within that spread of its latest. Each such leaf takes
# the cell, among the tree's buffers and the smaller ones of their family, that lifts the
# unit's earliest register on it over that floor by the least, or else as far as it can. A cell may stand only if the
# leaf drives registers and the tree builder's dummy loads alone, if every register on it stays earlier than its own
# unit's latest, and if the slew at its loads stays within the worst register clock slew of the whole clock before the
# change; so the clock's latest arrival, its insertion delay and its worst slew do not grow. A smaller buffer is not
# always slower: with one load, a buf_2 was earlier than a buf_4, since its input loads the branch net less. The setup
# and hold repairs that follow in the ECO see the new arrivals.
#
# Needs memory_clock.tcl (clock_arrival) and the routed parasitics of the slow corner read.

# The cells that a leaf may take: the tree's buffers and smaller ones of their family. No delay cell is used in the tree.
set ::unit_balance_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}

# A cell that the ECO keeps from repair (its displacement guard) is not resized here either.
proc unit_balance_kept {name} {
    set inst [[ord::get_db_block] findInst $name]
    expr {$inst ne "NULL" && [$inst isDoNotTouch]}
}

proc unit_balance_register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_* $ref] || [string match *lgcp* $ref]} continue
        lappend pins $pin
    }
    if {![llength $pins]} {
        error "unit clock balance: no register clock pin on $clock"
    }
    return $pins
}

proc unit_balance_arrival {pin} {
    set arrival [clock_arrival $pin slow]
    if {$arrival eq ""} {
        error "unit clock balance: no slow clock arrival at [get_full_name $pin]"
    }
    sta::time_sta_ui $arrival
}

proc unit_balance_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    sta::time_sta_ui [tcl::mathfunc::max [$vertex slew rise max] [$vertex slew fall max]]
}

# The leaf buffer that drives a register clock pin, or "" where the pin hangs on something else.
proc unit_balance_leaf {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    set cell [get_cells -of_objects $driver]
    if {![string match clkbuf_leaf_* [get_name $cell]] && ![string match clock_leaf_* [get_name $cell]]} {
        return ""
    }
    return [get_name $cell]
}

# The derates of the constraints are taken off while the arrivals are read, and put back from the same lines after.
proc unit_balance_derates {} {
    set handle [open constraints/interfaces.sdc]
    set lines [lmap line [split [read $handle] \n] {expr {[string match set_timing_derate* $line] ? $line : [continue]}}]
    close $handle
    if {![llength $lines]} {
        error "unit clock balance: no set_timing_derate in constraints/interfaces.sdc"
    }
    return $lines
}

proc unit_balance_unit {pin units} {
    set unit [lindex [split [get_full_name $pin] .] 0]
    expr {$unit in $units ? $unit : "others"}
}

# The register clock pins that a leaf drives, or "" if it drives anything but registers and the tree builder's dummy
# loads, which clock nothing.
proc unit_balance_loads {leaf arrival} {
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]] -filter "direction == input"] {
        if {[dict exists $arrival [get_full_name $load]]} {
            lappend loads $load
        } elseif {![string match clkload* [get_full_name $load]]} {
            return ""
        }
    }
    return $loads
}

# The arrival of every register, and the earliest and latest of each unit.
proc unit_balance_read {pins unit_of} {
    sta::worst_slack -max
    set arrival [dict create]
    set earliest [dict create]
    set latest [dict create]
    foreach pin $pins {
        set name [get_full_name $pin]
        set unit [dict get $unit_of $name]
        set time [unit_balance_arrival $pin]
        dict set arrival $name $time
        if {![dict exists $latest $unit] || $time > [dict get $latest $unit]} {
            dict set latest $unit $time
        }
        if {![dict exists $earliest $unit] || $time < [dict get $earliest $unit]} {
            dict set earliest $unit $time
        }
    }
    list $arrival $earliest $latest
}

# The register clock pins under the branch net that drives a leaf, its own included: a new cell on the leaf loads
# that net differently and so moves them all.
proc unit_balance_cousins {leaf arrival} {
    set cousins {}
    set branch [get_nets -of_objects [get_pins $leaf/A]]
    foreach sibling [get_pins -of_objects $branch -filter "direction == input"] {
        set cell [get_cells -of_objects $sibling]
        set output [get_pins -quiet [get_name $cell]/X]
        if {![llength $output]} continue
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            if {[dict exists $arrival [get_full_name $load]]} {
                lappend cousins $load
            }
        }
    }
    return $cousins
}

# Each cell of the list is tried on the leaf. It may stand if every register under the leaf's branch net stays inside
# the clock's span at the start, a register of another unit stays within the spread limit of its unit's earliest and
# latest, a register of the unit stays inside the unit's present span (those under the floor, which are lifted in
# their turn, may come earlier), the unit's registers on the leaf 5 ps clear of the far end, and no load of the leaf
# has a slew over the bound. Returns the cells that may stand, each with the earliest and latest arrival of the
# unit's registers on the leaf; the leaf keeps its cell.
proc unit_balance_trials {leaf loads direction bound unit unit_of arrival earliest latest slew_bound spread_limit} {
    set cell [get_cells $leaf]
    set master [get_property $cell ref_name]
    set own_names [lmap load $loads {get_full_name $load}]
    set cousins [unit_balance_cousins $leaf $arrival]
    set feasible {}
    foreach candidate $::unit_balance_cells {
        if {$candidate eq $master} continue
        replace_cell $cell [lindex [get_lib_cells $candidate] 0]
        sta::worst_slack -max
        set own {}
        set inside 1
        foreach load $cousins {
            set name [get_full_name $load]
            set load_unit [dict get $unit_of $name]
            set time [unit_balance_arrival $load]
            if {$time < $::unit_balance_clock_span(low) - 0.0001 || $time > $::unit_balance_clock_span(high) + 0.0001} {
                set inside 0
            } elseif {$load_unit ne $unit} {
                if {$time < [dict get $latest $load_unit] - $spread_limit || $time > [dict get $earliest $load_unit] + $spread_limit} {
                    set inside 0
                }
            } else {
                # A register of the unit that lies under the floor is to be lifted itself, and may come earlier.
                set lifted [expr {$direction eq "later" && [dict get $arrival $name] < $bound}]
                if {($time < [dict get $earliest $unit] - 0.0001 && !$lifted) || $time > [dict get $latest $unit] + 0.0001} {
                    set inside 0
                }
            }
            if {$name in $own_names} {
                if {$load_unit eq $unit} {
                    lappend own $time
                }
                if {$direction eq "later" && $time > [dict get $latest $load_unit] - 0.005
                    || $direction eq "earlier" && $time < [dict get $earliest $load_unit] + 0.005
                    || [unit_balance_slew $load] > $slew_bound} {
                    set inside 0
                }
            }
        }
        if {$inside} {
            lappend feasible [list $candidate [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
        }
    }
    replace_cell $cell [lindex [get_lib_cells $master] 0]
    sta::worst_slack -max
    return $feasible
}

proc unit_clock_balance {clock units target margin} {
    set spread_limit [expr {$target - $margin}]
    set derates [unit_balance_derates]
    unset_timing_derate
    sta::worst_slack -max
    set pins [unit_balance_register_pins $clock]
    set slew_bound [tcl::mathfunc::max {*}[lmap pin $pins {unit_balance_slew $pin}]]
    puts [format "unit clock balance: %d %s registers, worst clock slew %.3f ns, spread limit %.3f ns" \
        [llength $pins] $clock $slew_bound $spread_limit]
    set unit_of [dict create]
    foreach pin $pins {
        dict set unit_of [get_full_name $pin] [unit_balance_unit $pin $units]
    }
    set changes 0
    set done {}
    set original [dict create]
    lassign [unit_balance_read $pins $unit_of] arrival start_earliest start_latest
    set ::unit_balance_clock_span(low) [tcl::mathfunc::min {*}[dict values $arrival]]
    set ::unit_balance_clock_span(high) [tcl::mathfunc::max {*}[dict values $arrival]]
    for {set round 1} {$round <= 8} {incr round} {
        set changed 0
        foreach unit $units {
            foreach direction {later earlier} {
                lassign [unit_balance_read $pins $unit_of] arrival earliest latest
                if {![dict exists $latest $unit]} break
                set high [dict get $latest $unit]
                set low [dict get $earliest $unit]
                if {$direction eq "later"} {
                    puts [format "unit clock balance: round %d, %-14s %.3f to %.3f ns, spread %.3f ns" $round $unit \
                        $low $high [expr {$high - $low}]]
                }
                if {$high - $low <= $spread_limit} break
                # The early side is lifted to the floor, then the late side lowered to the ceiling.
                set bound [expr {$direction eq "later" ? $high - $spread_limit : $low + $spread_limit}]
                set leaves [dict create]
                foreach pin $pins {
                    set name [get_full_name $pin]
                    set time [dict get $arrival $name]
                    if {[dict get $unit_of $name] ne $unit} continue
                    if {$direction eq "later" ? $time >= $bound : $time <= $bound} continue
                    set leaf [unit_balance_leaf $pin]
                    if {$leaf eq "" || "$leaf $direction" in $done} continue
                    if {![dict exists $leaves $leaf] || ($direction eq "later" ? $time < [dict get $leaves $leaf] : $time > [dict get $leaves $leaf])} {
                        dict set leaves $leaf $time
                    }
                }
                foreach {leaf time} [lsort -stride 2 -index 1 -real {*}[expr {$direction eq "later" ? "" : "-decreasing"}] $leaves] {
                    set master [get_property [get_cells $leaf] ref_name]
                    if {[unit_balance_kept $leaf]} {
                        lappend done "$leaf $direction"
                        continue
                    }
                    set loads [unit_balance_loads $leaf $arrival]
                    if {![llength $loads]} {
                        lappend done "$leaf $direction"
                        puts "unit clock balance: $leaf ($master) kept, since it drives pins other than registers"
                        continue
                    }
                    set feasible [unit_balance_trials $leaf $loads $direction $bound $unit $unit_of $arrival $earliest $latest \
                        $slew_bound $spread_limit]
                    # The cell that brings the leaf's registers past the bound by the least, or else the furthest,
                    # if that moves them by 5 ps or more.
                    if {$direction eq "later"} {
                        set past [lsort -real -index 1 [lmap trial $feasible {expr {[lindex $trial 1] >= $bound ? $trial : [continue]}}]]
                        set furthest [lindex [lsort -real -index 1 -decreasing $feasible] 0]
                        set moved [expr {[llength $furthest] && [lindex $furthest 1] >= $time + 0.005}]
                    } else {
                        set past [lsort -real -index 2 -decreasing [lmap trial $feasible {expr {[lindex $trial 2] <= $bound ? $trial : [continue]}}]]
                        set furthest [lindex [lsort -real -index 2 $feasible] 0]
                        set moved [expr {[llength $furthest] && [lindex $furthest 2] <= $time - 0.005}]
                    }
                    if {[llength $past]} {
                        set choice [lindex $past 0]
                    } elseif {$moved} {
                        set choice $furthest
                    } else {
                        lappend done "$leaf $direction"
                        puts [format "unit clock balance: %s kept as %s at %.3f ns, since no cell moves it %s" $leaf $master \
                            $time $direction]
                        continue
                    }
                    lassign $choice chosen first last
                    if {![dict exists $original $leaf]} {
                        dict set original $leaf [list $unit $master]
                    }
                    replace_cell [get_cells $leaf] [lindex [get_lib_cells $chosen] 0]
                    incr changed
                    incr changes
                    puts [format "unit clock balance: %s %s -> %s, its %s registers %.3f -> %.3f to %.3f ns" \
                        $leaf $master $chosen $unit $time $first $last]
                    lassign [unit_balance_read $pins $unit_of] arrival earliest latest
                }
            }
        }
        if {!$changed} break
    }
    # A unit whose spread did not come down by 5 ps gets its leaves' cells back.
    lassign [unit_balance_read $pins $unit_of] arrival earliest latest
    foreach unit $units {
        if {![dict exists $latest $unit]} continue
        set before [expr {[dict get $start_latest $unit] - [dict get $start_earliest $unit]}]
        set after [expr {[dict get $latest $unit] - [dict get $earliest $unit]}]
        set leaves [dict keys [dict filter $original script {leaf entry} {expr {[lindex $entry 0] eq $unit}}]]
        if {[llength $leaves] && $after > $before - 0.005} {
            foreach leaf $leaves {
                replace_cell [get_cells $leaf] [lindex [get_lib_cells [lindex [dict get $original $leaf] 1]] 0]
            }
            puts [format "unit clock balance: %s back to its cells, spread %.3f ns against %.3f ns before" $unit $after $before]
        }
    }
    # Every unit's span at the end.
    lassign [unit_balance_read $pins $unit_of] arrival earliest latest
    foreach unit [concat $units others] {
        if {[dict exists $latest $unit]} {
            puts [format "unit clock balance: after, %-14s %.3f to %.3f ns, spread %.3f ns" $unit [dict get $earliest $unit] \
                [dict get $latest $unit] [expr {[dict get $latest $unit] - [dict get $earliest $unit]}]]
        }
    }
    foreach line $derates {
        eval $line
    }
    sta::worst_slack -max
    puts "unit clock balance: $changes leaf cells changed"
    return $changes
}

# INSERTION TRIM ON ROUTED WIRES
# The specification allows 2.5 ns of insertion delay from the clock pin to any register at slow. The tree is built on
# estimated wires, and a routed branch can end later than the estimate: the tree builder drove some leaves from
# branch buffers 670 to 820 um away, and their registers came to 2.516 ns. Here, while the latest register lies over
# the limit less a margin, each tree buffer on its clock path, from its leaf up to the clock pin or a clock gate, is
# tried as each of the tree's larger buffer sizes, and the trial that brings that register earliest is kept; the next round
# takes the register that is then latest. Only where no size fits is a delay buffer of a latency chain tried bypassed.
# A trial may stand only if it brings that register 2 ps earlier or more and no register later than the clock's latest,
# the clock's skew stays within 0.30 ns (the specification's 0.35 ns less 0.05 ns) or within its own at the start,
# every unit's spread stays within the limit or within its own spread before the trial, no register clock slew exceeds
# the worst at the start, and no memory's clock pin moves by more than 5 ps (the read registers are held to their
# memory's clock). A larger size is tried only where a free span takes it within 20 um (flow/eco_room.tcl), and the
# buffer is placed there when chosen. The arrivals are read on the routed parasitics without derate, as for the unit balance. (Judged on
# the clock's latest register alone, the trim changed nothing where two registers on separate branches were latest
# within 1 ps: run record "Routing the area-recovered netlist".)
set ::insertion_trim_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}

proc insertion_trim_path {pin} {
    set path {}
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] ni $::insertion_trim_cells && ![string match sg13g2_buf_* [get_property $cell ref_name]]} break
        lappend path [get_name $cell]
        set pin [get_pins -quiet [get_name $cell]/A]
        if {![llength $pin]} break
    }
    return $path
}

# A delay buffer of the tree builder's latency chains (delaybuf_*) that drives one tree buffer alone may also be
# bypassed: its load then hangs on its input net, and the buffer is removed once the bypass is chosen.
proc insertion_trim_chain_load {buffer} {
    if {![string match delaybuf_* $buffer]} {
        return ""
    }
    set inst [[ord::get_db_block] findInst $buffer]
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return ""
    }
    return [lindex $loads 0]
}

# Puts a buffer on the path in a state: one of the tree's sizes, "bypass", or its own master, which also undoes a
# bypass.
proc insertion_trim_apply {buffer state} {
    set inst [[ord::get_db_block] findInst $buffer]
    if {[info exists ::insertion_trim_bypassed($buffer)]} {
        lassign $::insertion_trim_bypassed($buffer) load net
        $load disconnect
        $load connect $net
        unset ::insertion_trim_bypassed($buffer)
    }
    if {$state eq "bypass"} {
        set load [insertion_trim_chain_load $buffer]
        set output [[$inst findITerm X] getNet]
        set ::insertion_trim_bypassed($buffer) [list $load $output]
        $load disconnect
        $load connect [[$inst findITerm A] getNet]
    } elseif {[[$inst getMaster] getName] ne $state} {
        replace_cell [get_cells $buffer] [lindex [get_lib_cells $state] 0]
    }
}

# The routed parasitics, read again from the files that the session read them from (::insertion_trim_spef, corner and
# file in pairs), where a bypass has changed the pins of the chain's nets.
proc insertion_trim_restore_parasitics {} {
    if {![info exists ::insertion_trim_spef] || ![llength $::insertion_trim_spef]} {
        error "insertion trim: a bypass was tried, and no parasitics are named to read again (::insertion_trim_spef)"
    }
    foreach {corner file} $::insertion_trim_spef {
        read_spef -corner $corner $file
    }
}

proc insertion_trim_remove {buffer} {
    set inst [[ord::get_db_block] findInst $buffer]
    set output [lindex $::insertion_trim_bypassed($buffer) 1]
    unset ::insertion_trim_bypassed($buffer)
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    puts "insertion trim: $buffer bypassed and removed"
}

proc insertion_trim_state {pins unit_of units} {
    lassign [unit_balance_read $pins $unit_of] arrival earliest latest
    set times [dict values $arrival]
    set latest_pin ""
    set high ""
    dict for {name time} $arrival {
        if {$high eq "" || $time > $high} {
            set high $time
            set latest_pin $name
        }
    }
    set spreads [dict create]
    foreach unit [dict keys $latest] {
        dict set spreads $unit [expr {[dict get $latest $unit] - [dict get $earliest $unit]}]
    }
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {unit_balance_slew $pin}]]
    set memories [lmap pin $::insertion_trim_memory_pins {unit_balance_arrival $pin}]
    list $high [tcl::mathfunc::min {*}$times] $latest_pin $spreads $slew $memories $arrival
}

proc clock_insertion_trim {clock units limit margin spread_limit} {
    set ceiling [expr {$limit - $margin}]
    set derates [unit_balance_derates]
    unset_timing_derate
    sta::worst_slack -max
    set pins [unit_balance_register_pins $clock]
    set unit_of [dict create]
    foreach pin $pins {
        dict set unit_of [get_full_name $pin] [unit_balance_unit $pin $units]
    }
    set ::insertion_trim_memory_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend ::insertion_trim_memory_pins [get_pins [$inst getName]/A_CLK]
        }
    }
    if {[llength $::insertion_trim_memory_pins] != 5} {
        error "insertion trim: [llength $::insertion_trim_memory_pins] memory clock pins found, 5 expected"
    }
    room_rows
    lassign [insertion_trim_state $pins $unit_of $units] high low latest_pin spreads slew_bound memories arrival
    # The clock's skew may grow up to the specification's 0.35 ns less 0.05 ns, or stay as it is if it is larger.
    set skew_bound [tcl::mathfunc::max 0.30 [expr {$high - $low}]]
    puts [format "insertion trim: %s latest %.3f ns at %s, earliest %.3f ns, ceiling %.3f ns" $clock $high $latest_pin $low $ceiling]
    set changes 0
    for {set round 1} {$round <= 24 && $high > $ceiling} {incr round} {
        set target [dict get $arrival $latest_pin]
        set best ""
        # Resized buffers keep their nets' routed parasitics; a bypass changes the nets' pins, which drops them, so it
        # is tried only where no size fits, and the parasitics are read again after it.
        foreach kind {size bypass} {
            if {$best ne ""} break
            set bypass_tried 0
            foreach buffer [insertion_trim_path [get_pins $latest_pin]] {
                if {[unit_balance_kept $buffer]} continue
                set master [get_property [get_cells $buffer] ref_name]
                if {$kind eq "size"} {
                    # A smaller size only slows its own branch, so only the larger sizes are tried.
                    regexp {_(\d+)$} $master -> own
                    set candidates [lmap cell $::insertion_trim_cells {
                        expr {[regexp {_(\d+)$} $cell -> size] && $size > $own ? $cell : [continue]}
                    }]
                } elseif {[insertion_trim_chain_load $buffer] ne ""} {
                    set candidates bypass
                    set bypass_tried 1
                } else {
                    continue
                }
                foreach candidate $candidates {
                    if {$candidate eq $master} continue
                    if {$candidate ne "bypass" && [room_nearby $buffer $candidate] eq ""} continue
                    insertion_trim_apply $buffer $candidate
                    lassign [insertion_trim_state $pins $unit_of $units] trial_high trial_low trial_pin trial_spreads \
                        trial_slew trial_memories trial_arrival
                    insertion_trim_apply $buffer $master
                    set trial_target [dict get $trial_arrival $latest_pin]
                    set fits [expr {$trial_target <= $target - 0.002 && $trial_high <= $high + 0.0001
                        && $trial_high - $trial_low <= $skew_bound + 0.0001 && $trial_slew <= $slew_bound + 0.0001}]
                    foreach before $memories after $trial_memories {
                        if {abs($after - $before) > 0.005} {
                            set fits 0
                        }
                    }
                    dict for {unit spread} $trial_spreads {
                        if {$spread > $spread_limit + 0.0001 && $spread > [dict get $spreads $unit] + 0.0001} {
                            set fits 0
                        }
                    }
                    if {$fits && ($best eq "" || $trial_target < [lindex $best 2])} {
                        set best [list $buffer $candidate $trial_target $master]
                    }
                }
            }
            if {$bypass_tried} {
                insertion_trim_restore_parasitics
            }
        }
        sta::worst_slack -max
        if {$best eq ""} {
            puts [format "insertion trim: round %d, no buffer on the path of %s brings it earlier within the bounds" $round $latest_pin]
            break
        }
        lassign $best buffer candidate trial_high master
        if {$candidate ne "bypass"} {
            room_place $buffer [room_nearby $buffer $candidate] $candidate
        }
        insertion_trim_apply $buffer $candidate
        if {$candidate eq "bypass"} {
            insertion_trim_remove $buffer
        }
        incr changes
        if {$candidate eq "bypass"} {
            insertion_trim_restore_parasitics
        }
        lassign [insertion_trim_state $pins $unit_of $units] high low next_pin spreads slew memories arrival
        puts [format "insertion trim: round %d, %s %s -> %s, %s %.3f -> %.3f ns, latest %.3f ns at %s, earliest %.3f ns" \
            $round $buffer $master $candidate $latest_pin $target [dict get $arrival $latest_pin] $high $next_pin $low]
        set latest_pin $next_pin
    }
    foreach line $derates {
        eval $line
    }
    sta::worst_slack -max
    puts [format "insertion trim: %d tree buffers changed, latest %.3f ns, %s" $changes $high \
        [expr {$high > $ceiling ? "over the ceiling" : "within the ceiling"}]]
    return $changes
}
