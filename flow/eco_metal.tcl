source flow/config.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports
# The session reads no timing libraries (flow/libraries.tcl), because the ECO times nothing and that file would set
# the thread count over the command line's. Sign-off times the result.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal Metal2-$top_signal_layer -clock Metal2-$top_signal_layer

# LOOK-UPS
# The database keeps a bracket that is part of a flattened name escaped, where the netlist writes it plain.
proc find_object {kind name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$::block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "eco_metal: no [string tolower $kind] $name"
}

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco_metal: [$inst getName] has no output"
}

# The port behind a net, through the buffers and inverters of its tree.
proc source_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [set input [[$driver getInst] findITerm A]] eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Each changed pin is listed, and every net that it leaves or joins is routed again. The spares, the ties and their
# nets are kept from repair (dont_touch), which also refuses a change of their pins, so the mark is lifted around
# each change and then set again.
set touched {}
set changes {}
proc change_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set objects [lsearch -all -inline -not [list $inst $old $net] NULL]
    set marks [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set ::touched [$net getName] $net
    }
    foreach object $objects mark $marks {
        $object setDoNotTouch $mark
    }
    lappend ::changes [format "%s/%s %s -> %s" [$inst getName] [[$iterm getMTerm] getName] \
        [expr {$old eq "NULL" ? "-" : [$old getName]}] [expr {$net eq "NULL" ? "-" : [$net getName]}]]
    return $old
}

proc reconnect {inst pin net} {
    change_pin [$inst findITerm $pin] $net
}

proc release {iterm} {
    change_pin $iterm NULL
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco_metal: net $name exists already"
    }
    odb::dbNet_create $::block $name
}

# The incremental route starts before the first change, so that every changed net gets guides.
global_route -start_incremental

# REVISION TIES
# Every bit whose tie differs from the new revision moves its net to the opposite tie beside it.
set revision 2
set used_cells {}
for {set bit 0} {$bit < 8} {incr bit} {
    set tie [find_object Inst u_regs.u_revision.u_bit_$bit]
    set opposite [find_object Inst spare_revision_$bit]
    set value [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi"}]
    if {$value == (($revision >> $bit) & 1)} continue
    if {[[$opposite getMaster] getName] ne [expr {$value ? "sg13g2_tielo" : "sg13g2_tiehi"}]} {
        error "eco_metal: spare_revision_$bit is not the opposite of its tie"
    }
    if {[[output_term $opposite] getNet] ne "NULL"} {
        error "eco_metal: spare_revision_$bit is in use"
    }
    set net [release [output_term $tie]]
    reconnect $opposite [[[output_term $opposite] getMTerm] getName] $net
    lappend used_cells [$opposite getName]
}

# NET SEARCH
# The read logic is flattened, so the source of STATUS bit 10, the synchronized error levels and, for a bit without a
# source of its own, the nets of an accepted read and of the STATUS word are found by their function on random
# vectors (eco/net_search.py), not by name.
write_verilog -remove_cells {sg13g2_fill_*} $build/eco_search.v
set search [exec python3 eco/net_search.py $build/eco_search.v --liberty [lindex $libs(slow) 0]]
set found {}
foreach line [split $search \n] {
    puts "eco_metal: search $line"
    if {[lindex $line 1] eq "none"} continue
    if {[llength $line] == 3} {
        dict lappend found [lindex $line 0] [list [lindex $line 1] [lindex $line 2]]
    } elseif {[llength $line] == 2} {
        dict set found [lindex $line 0] [lindex $line 1]
    }
}
foreach key {pulse_error dwell_error} {
    if {![dict exists $found $key]} {
        error "eco_metal: the search found no net for $key"
    }
}

# REGISTER FILE
set capture_flop [find_object Inst {u_regs.hrdata_q[10]_reg}]
set capture_net [[$capture_flop findITerm D] getNet]
set reset_net [[$capture_flop findITerm RESET_B] getNet]
set pulse_net [find_object Net [lindex [dict get $found pulse_error] 0 0]]
set dwell_net [find_object Net [lindex [dict get $found dwell_error] 0 0]]
if {[source_port $reset_net] ne "hresetn"} {
    error "eco_metal: the register file's reset net [$reset_net getName] does not come from hresetn"
}
foreach {name net} [list capture $capture_net reset $reset_net "PULSE_ERR" $pulse_net "DWELL_ERR" $dwell_net] {
    puts "eco_metal: $name net [$net getName], [llength [$net getITerms]] pins"
}

# STATUS BIT 10 SOURCE
# A reserved STATUS bit is read from a tie cell of its own, so the new register's output takes over that tie's net.
set bit_source NULL
if {[dict exists $found status_bit10]} {
    set source [[find_object Net [lindex [dict get $found status_bit10] 0 0]] getFirstOutput]
    if {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq "sg13g2_tielo"} {
        set bit_source $source
    }
}
if {$bit_source eq "NULL"} {
    error "eco_metal: STATUS bit 10 is not read from a reserved bit's tie"
}
puts "eco_metal: STATUS bit 10 reads [[$bit_source getNet] getName] from [[$bit_source getInst] getName]"
set group_cells {flop_hclk nor2 nand2 inv_0}

# SPARE GROUP
# The nearest group to the captured bit that still has every cell of the change free. A cell is free while its
# inputs sit on the group's low tie and its output drives nothing.
proc free_cell {inst low} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 0
        }
        if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
            return 0
        }
    }
    return 1
}

set group ""
set group_distance 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_flop_hclk$} [$inst getName] -> candidate]} continue
    set low [$block findNet spare_${candidate}_low]
    set free [expr {$low ne "NULL"}]
    foreach cell $group_cells {
        set member [$block findInst spare_${candidate}_$cell]
        if {$member eq "NULL" || ![free_cell $member $low]} {
            set free 0
        }
    }
    if {!$free} continue
    set d [distance $inst $capture_flop]
    if {$group eq "" || $d < $group_distance} {
        set group $candidate
        set group_distance $d
    }
}
if {$group eq ""} {
    error "eco_metal: no spare group with a free hclk register"
}
foreach cell $group_cells {
    set spare($cell) [find_object Inst spare_${group}_$cell]
    lappend used_cells [$spare($cell) getName]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "eco_metal: spare group %s, %.1f um from u_regs.hrdata_q\[10\]_reg" $group [expr {double($group_distance) / $dbu}]]

# CLOCK
# The spare register's clock is tied, so it joins the hclk leaf net nearest to it whose buffer drives fewer than
# eight register clocks, the library's fanout limit.
set clock_net NULL
set clock_distance 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} continue
    set sinks [lsearch -all -inline -not [$net getITerms] $driver]
    if {[llength $sinks] == 0 || [llength $sinks] >= 8} continue
    if {[llength [lsearch -all -inline -not [lmap iterm $sinks {[$iterm getMTerm] getName}] CLK]] > 0} continue
    if {[source_port $net] ne "hclk"} continue
    set d [distance [$driver getInst] $spare(flop_hclk)]
    if {$clock_net eq "NULL" || $d < $clock_distance} {
        set clock_net $net
        set clock_distance $d
    }
}
if {$clock_net eq "NULL"} {
    error "eco_metal: no hclk leaf net with room for another register"
}
puts [format "eco_metal: clock from %s, %d sinks, %.1f um away" [$clock_net getName] \
    [expr {[llength [$clock_net getITerms]] - 1}] [expr {double($clock_distance) / $dbu}]]

# ANY_ERR REGISTER
# any_error_q <= any_error_q | PULSE_ERR | DWELL_ERR, as NAND(NOR(PULSE_ERR, DWELL_ERR), NOT any_error_q).
set any_error [release $bit_source]
set any_error_inverted [new_net eco_any_error_inverted]
set no_status_error [new_net eco_no_status_error]
set any_error_next [new_net eco_any_error_next]
reconnect $spare(flop_hclk) CLK $clock_net
reconnect $spare(flop_hclk) Q $any_error
reconnect $spare(flop_hclk) D $any_error_next
reconnect $spare(flop_hclk) RESET_B $reset_net
reconnect $spare(inv_0) A $any_error
reconnect $spare(inv_0) Y $any_error_inverted
reconnect $spare(nor2) A $pulse_net
reconnect $spare(nor2) B $dwell_net
reconnect $spare(nor2) Y $no_status_error
reconnect $spare(nand2) A $no_status_error
reconnect $spare(nand2) B $any_error_inverted
reconnect $spare(nand2) Y $any_error_next

# REROUTE
# No cell is added, moved or removed, so the fill stays and only the changed nets lose their wires.
foreach net [dict values $touched] {
    if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_metal_congestion.rpt
detailed_route -output_drc $build/reports/eco_metal_violations.rpt -verbose 1
set antenna_violations [check_antennas -report_file $build/reports/eco_metal_antennas.txt]
if {![design_is_routed -verbose]} {
    write_db $build/eco_metal_unrouted.odb
    error "eco_metal: the design has unrouted nets after the ECO (database in eco_metal_unrouted.odb)"
}

# REPORT
set report [open $build/reports/eco_metal.txt w]
puts $report "revision $revision"
puts $report "spare_group $group"
puts $report "cells_used [llength $used_cells] [join $used_cells { }]"
puts $report "nets_rerouted [dict size $touched] [join [lsort [dict keys $touched]] { }]"
puts $report "antenna_violations $antenna_violations"
foreach change $changes {
    puts $report "pin $change"
}
close $report
puts "eco_metal: [llength $used_cells] cells used: [join $used_cells {, }]"
puts "eco_metal: [dict size $touched] nets rerouted: [join [lsort [dict keys $touched]] {, }]"
puts "eco_metal: $antenna_violations antenna violations"

# DATABASE AND VIEWS
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_*} $build/final.v
