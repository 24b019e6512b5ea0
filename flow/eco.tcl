source flow/config.tcl
source flow/libraries.tcl
source flow/memory_hold.tcl
source flow/memory_clock.tcl
source flow/eco_room.tcl
source flow/clock_unit_balance.tcl
set build $::env(BUILD_DIR)
# ROUNDS
# The ECO runs in rounds (flow/backend.mk): the first from the routed database (eco.odb), the second from the first's
# result on its own extraction (eco2.odb), since a round times the nets that it changes without their new wires.
set eco_tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "eco"}]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/route.odb"}]
set ::clock_tree_built 1
# Setup is repaired with 0.1 ns in hand, and hold, at the memory pins too, with 0.05 ns.
set eco_setup_margin 0.1
set eco_hold_margin 0.05
read_db $eco_input
source $rc_file
set_wire_rc -clock -layer Metal4
set block [ord::get_db_block]
set_routing_layers -signal Metal2-$top_signal_layer -clock Metal2-$top_signal_layer
set_dont_use $dont_use

# ROUTED PARASITICS
# From flow/eco_extract.tcl, each corner at its own capacitance.
set ::insertion_trim_spef {}
foreach corner $corners {
    read_spef -corner $corner $build/eco_$corner.spef
    lappend ::insertion_trim_spef $corner $build/eco_$corner.spef
}
read_sdc constraints/func.sdc
puts [format "eco: before, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max -corner slow] [sta::worst_slack -min]]

# SNAPSHOT
# Each cell's master, place and nets before the ECO, to find what it changed. The nets catch swapped pins and
# removed buffers, which leave a cell's master and place as they were.
proc cell_state {inst} {
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
    list [[$inst getMaster] getName] [$inst getLocation] $nets
}
foreach inst [$block getInsts] {
    set before([$inst getName]) [cell_state $inst]
}

# The incremental global route starts before the first change, so that every net that the ECO touches gets guides.
# Started later, a net whose driver the slew repair had resized was left without guides and unrouted.
global_route -start_incremental

# KEPT CELLS
# From the displacement guard of an earlier pass (below).
set keep_file $build/${eco_tag}_keep.txt
set kept_objects {}
if {[file exists $keep_file]} {
    set handle [open $keep_file]
    foreach line [split [string trim [read $handle]] \n] {
        if {![regexp {^cell (\S+)$} $line -> name]} {
            error "eco: [file tail $keep_file] has an unread line: $line"
        }
        set object [$block findInst $name]
        if {$object eq "NULL"} {
            error "eco: [file tail $keep_file] names cell $name, which the routed database does not hold"
        }
        $object setDoNotTouch 1
        lappend kept_objects $object
    }
    close $handle
}
puts "eco: [llength $kept_objects] cells kept from the repair"

# UNIT CLOCK BALANCE
# Within each unit the registers' clock arrivals are held to the specification's 0.25 ns at slow, here with 0.02 ns in
# hand for the difference between this extraction and sign-off's, before timing is repaired on the new arrivals.
unit_clock_balance clk {u_aligner u_whiten u_lag u_accum u_moment u_config_sync u_prev_buffer} 0.25 0.02
puts [format "eco: after the unit clock balance, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max -corner slow] [sta::worst_slack -min]]

# INSERTION TRIM
# The latest register is held to the specification's 2.5 ns of insertion delay at slow, with 0.03 ns in hand, by
# resizing tree buffers on its clock path; each unit's spread stays within 0.23 ns or its own.
clock_insertion_trim clk {u_aligner u_whiten u_lag u_accum u_moment u_config_sync u_prev_buffer} 2.5 0.03 0.23
puts [format "eco: after the insertion trim, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max -corner slow] [sta::worst_slack -min]]

# MEMORY CLOCK ON ROUTED WIRES
# The tree stage leads each memory's clock ahead of its read registers on estimated wires (flow/memory_clock.tcl).
# Routing can leave every read register before A_CLK: on one database u_acc_long's read registers lay 0.295 to
# 0.127 ns before it, against the 0.3 ns allowed. Where the latest read register lies before A_CLK and the earliest more than 0.2 ns
# before it, the pin moves one buffer up its branch, on the routed parasitics of the rest. (The tree stage's own step,
# advance_memory_clock, estimates every net again from placement, which would drop the routed parasitics here.)
proc eco_advance_memory_clock {memory} {
    set block [ord::get_db_block]
    set pin [[$block findInst $memory] findITerm A_CLK]
    set net [$pin getNet]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        return 0
    }
    set upstream [[[[lindex $drivers 0] getInst] findITerm A] getNet]
    if {$upstream eq "NULL" || [llength [$upstream getITerms]] > 8} {
        return 0
    }
    set buffer [[lindex $drivers 0] getInst]
    $pin disconnect
    $pin connect $upstream
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    return 1
}
foreach memory [memories] {
    set offsets [read_register_offsets $memory slow]
    set earliest [tcl::mathfunc::min {*}$offsets]
    set latest [tcl::mathfunc::max {*}$offsets]
    if {$latest < 0 && $earliest < -0.2 && [eco_advance_memory_clock $memory]} {
        set offsets [read_register_offsets $memory slow]
        puts [format "eco: %s clock moved up one buffer, read registers %.3f to %.3f ns after A_CLK, were %.3f to %.3f ns" \
            $memory [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $earliest $latest]
    }
}

# MEMORY HOLD CELLS
# The hold cells at the memory inputs were sized on estimated wires, one 0.66 ns cell a round, and they delay the
# long write paths as much as the short ones. Where such a pin misses setup, each of its cells, from the pin back,
# takes the smallest delay cell that leaves the pin's hold at both corners at least the margin.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set trimmed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slack_max] eq "" || [get_property $pin slack_max] >= $eco_setup_margin} continue
        set net [$iterm getNet]
        while 1 {
            set drivers [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? $load : [continue]}}]
            if {[llength $drivers] != 1} break
            set cell [[lindex $drivers 0] getInst]
            if {![string match *_memory_hold_* [$cell getName]]} break
            set original [[$cell getMaster] getName]
            foreach candidate $delay_cells {
                if {$candidate eq $original} break
                replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells $candidate] 0]
                if {[get_property $pin slack_min] >= $eco_hold_margin} {
                    incr trimmed
                    break
                }
                replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells $original] 0]
            }
            set net [[$cell findITerm A] getNet]
        }
    }
}
puts "eco: $trimmed memory hold cells made smaller"
puts [format "eco: after trimming, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max -corner slow] [sta::worst_slack -min]]

# MEMORY HOLD AFTER SETUP REPAIR
# The setup repair speeds up paths into the memories, and a memory pin that then misses hold gets the smallest delay
# cell that meets it, since a 0.66 ns cell there turned +0.107 ns of setup into -0.086 ns (run record "Clock tree
# balance"). A pin that the largest cell does not mend gets another cell in the next round.
proc repair_memory_hold_small {margin cells} {
    set inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins [$inst getName]/*] {
            if {[get_property $pin direction] eq "input" && [get_name $pin] ne "A_CLK"} {
                lappend inputs $pin
            }
        }
    }
    for {set round 1} {$round <= 4} {incr round} {
        set late [lmap pin $inputs {expr {[get_property $pin slack_min] ne "" && [get_property $pin slack_min] < $margin ? $pin : [continue]}}]
        puts "eco: memory hold round $round, [llength $late] inputs under $margin ns"
        if {![llength $late]} break
        foreach pin $late {
            incr ::memory_hold_cells
            set name eco_memory_hold_$::memory_hold_cells
            insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -buffer_name $name -net_name ${name}_net
            # The tool appends a number to the names it is given, so the new cell is found as the pin's driver.
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set cell [get_cells -of_objects $driver]
            foreach master $cells {
                replace_cell $cell [lindex [get_lib_cells $master] 0]
                if {[get_property $pin slack_min] >= $margin} break
            }
            puts [format "eco: %s %s, hold %.3f ns, setup %.3f ns" [get_full_name $pin] [get_property $cell ref_name] \
                [get_property $pin slack_min] [get_property $pin slack_max]]
        }
    }
}

# SLEW
# At sign-off's capacitance a long net can break its load's slew limit, which the earlier stages met on estimated and
# nominal wires (u_acc_long's A_DIN[48] read 0.658 ns against 0.595 ns). The repair runs ahead of the incremental
# global route, inside which it stops on nets whose routes do not reach every pin (RSZ-0074).
repair_design -slew_margin 5 -cap_margin 5
# repair_design reads such a net on its own estimate and can leave it, so the drivers of memory inputs still over
# 0.5 ns of slew at the slow corner are sized up, one drive strength at a time.
proc pin_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    sta::time_sta_ui [tcl::mathfunc::max [$vertex slew rise max] [$vertex slew fall max]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins [$inst getName]/*] {
        if {[get_property $pin direction] ne "input" || [get_name $pin] eq "A_CLK"} continue
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} continue
        set cell [get_cells -of_objects $driver]
        if {[[$block findInst [get_name $cell]] isDoNotTouch]} continue
        while {[pin_slew $pin] > 0.5 && [regexp {^(sg13g2_.*_)(\d+)$} [get_property $cell ref_name] -> family size]} {
            set larger [lsort -integer [lmap lib_cell [get_lib_cells -quiet ${family}*] {
                set name [get_name $lib_cell]
                expr {[regexp "^${family}(\\d+)\$" $name -> other] && $other > $size ? $other : [continue]}
            }]]
            if {![llength $larger]} break
            replace_cell $cell [lindex [get_lib_cells ${family}[lindex $larger 0]] 0]
            puts [format "eco: %s driver %s now %s, slew %.3f ns" [get_full_name $pin] [get_full_name $cell] \
                [get_property $cell ref_name] [pin_slew $pin]]
        }
    }
}
puts [format "eco: after the slew repair, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max -corner slow] [sta::worst_slack -min]]

# REPAIR
# The repair can stop where a net's global route does not reach every pin (RSZ-0074), when it builds a buffer tree
# from that route. It then runs again without buffering.
proc eco_repair {args} {
    utl::teeStringBegin
    set failed [catch {repair_timing {*}$args} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        if {![regexp {RSZ-0074[^\n]* net '([^']+)'} $output -> net]} {
            error $message
        }
        puts "eco: the repair stopped on net $net (RSZ-0074), run again without buffering"
        repair_timing {*}$args -skip_buffering
    }
}
eco_repair -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_buffer_percent 2 -skip_buffer_removal
repair_memory_hold_small $eco_hold_margin $delay_cells
eco_repair -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_buffer_percent 2 -skip_buffer_removal
repair_memory_hold_small $eco_hold_margin $delay_cells
eco_repair -hold -hold_margin $eco_hold_margin -allow_setup_violations -max_buffer_percent 2
puts [format "eco: repaired before legalization, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max -corner slow] [sta::worst_slack -min]]
report_checks -path_delay max -corner slow -group_path_count 3 -format end
# ROOM NEARBY
# Each new or resized cell goes to the nearest free span within 20 um that takes it (flow/eco_room.tcl), where there
# is one, so that legalization need not move it far. No neighbour is moved to make room: the floorplan leaves room in
# the channel between the lag banks, where the rows used to be full.
room_rows
set near 0
set placed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isCore]} continue
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} continue
    incr placed_cells
    set place [room_nearby $name [[$inst getMaster] getName]]
    if {$place ne ""} {
        room_place $name $place [[$inst getMaster] getName]
        incr near
    }
}
puts "eco: $near of $placed_cells new or resized cells placed within 20 um, in a free span"
# The cells that keep their master are locked, so that legalization moves only the new and resized ones.
set placed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
        lappend placed $inst
    }
}
foreach inst $placed {
    $inst setPlacementStatus LOCKED
}

# DISPLACEMENT GUARD
# Legalization can move a resized or new cell far from its place where the rows are full: in the channel between the
# stacked lag banks it took a CORDIC input gate and a register 257 and 290 um, past a memory, and the routed paths
# through them read -2.5 ns. A resized cell that legalization moves more than the bound is listed in the round's keep file and
# the ECO stops; make then runs it again from the same input database, with the listed cells kept from the repair, so
# that the repair mends those paths elsewhere. New cells (repair buffers, the memory hold cells at the memory pins)
# that move that far are reported only.
set eco_max_displacement 20.0
proc eco_origin {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin]
}
set dbu [$block getDbUnitsPerMicron]
set movable {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] isCore]} {
        dict set movable [$inst getName] [eco_origin $inst]
    }
}
detailed_placement
foreach inst $placed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set keep_lines {}
dict for {name origin} $movable {
    set inst [$block findInst $name]
    lassign [eco_origin $inst] x y
    set moved [expr {(abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])) / double($dbu)}]
    if {$moved <= $eco_max_displacement} continue
    set master [[$inst getMaster] getName]
    if {[info exists before($name)]} {
        puts [format "eco: %s moved %.1f um as %s (was %s), kept from the repair in the next pass" $name $moved $master \
            [lindex $before($name) 0]]
        lappend keep_lines "cell $name"
    } else {
        puts [format "eco: new cell %s (%s) moved %.1f um" $name $master $moved]
    }
}
if {[llength $keep_lines]} {
    set handle [open $keep_file a]
    puts $handle [join $keep_lines \n]
    close $handle
    puts "eco: [llength $keep_lines] cells listed in [file tail $keep_file], run again"
    exit 3
}
puts [format "eco: after repair, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max -corner slow] [sta::worst_slack -min]]

# The kept cells are free again in the database that is written.
foreach object $kept_objects {
    $object setDoNotTouch 0
}

# REROUTE
# A net whose pins changed or moved loses its wires and is routed again; every other wire stays.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_connect
global_route -end_incremental -congestion_report_file $build/reports/${eco_tag}_congestion.rpt
if {[dict size $touched]} {
    set route_arguments [list -output_drc $build/reports/${eco_tag}_violations.rpt -verbose 1]
    detailed_route {*}$route_arguments
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp
        detailed_route {*}$route_arguments
    }
}
check_antennas -report_file $build/reports/${eco_tag}_antennas.txt
if {![design_is_routed -verbose]} {
    write_db $build/${eco_tag}_unrouted.odb
    error "the design has unrouted nets after the ECO (database in ${eco_tag}_unrouted.odb)"
}
global_connect
write_db $build/$eco_tag.odb
