# TARGETS
# The clock plan's targets at the slow corner in ns (specification, section Timing targets): register skew over the
# whole clock and within a unit, and the latest insertion delay.
set targets(clk,slow,skew) 0.35
set targets(clk,slow,unit_skew) 0.25
set targets(clk,slow,insertion) 2.5
set targets(hclk,slow,skew) 0.35
set targets(hclk,slow,insertion) 2.5
set agreement 0.002                                       ;# largest difference to sign-off's arrivals, ns
set units {u_aligner u_whiten u_lag u_accum u_moment u_config_sync u_prev_buffer u_regs}

source scripts/signoff_view.tcl
set block [ord::get_db_block]
set failures {}
set checks {}

# NOMINAL ARRIVALS
# The derates are removed so that early and late arrivals meet, which is how sign-off lists its sinks.
unset_timing_derate

# The driver of the net on an instance pin, as an iterm, or the port's name.
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    foreach port [$net getBTerms] {
        return "[$port getName] (port)"
    }
    return ""
}

# The last two clock cells in front of a sink, latest first.
proc clock_cells {iterm} {
    set cells {}
    for {set step 0} {$step < 2} {incr step} {
        set driver [clock_driver $iterm]
        if {$driver eq "" || [string match "* (port)" $driver]} {
            lappend cells [expr {$driver eq "" ? "none" : $driver}]
            break
        }
        set inst [$driver getInst]
        lappend cells "[$inst getName] ([[$inst getMaster] getName])"
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
            set iterm [lindex $inputs 0]
        }
    }
    return $cells
}

# SINKS
# The spare registers' clocks are tied low by design (specification, "Spare cells and metal ECO"), and
# scripts/check_spares.py holds them to their ties, so they are left out here.
set sinks {}
set tied_spares 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^spare_(\d+)_flop_h?clk/CLK$} $name - group]
        && [get_full_name [get_nets -of_objects $pin]] eq "spare_${group}_low"} {
        incr tied_spares
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {[llength $clocks] != 1} {
        lappend failures "$name: clocked by [llength $clocks] clocks"
        continue
    }
    set cell [get_cells -of_objects $pin]
    set kind [expr {[string match RM_* [get_property $cell ref_name]] ? "memory" : "register"}]
    set unit [lindex [split $name .] 0]
    if {$unit ni $units} {
        set unit others
    }
    lappend sinks [list $clocks $kind $unit $name [get_property $pin arrival_max_rise] [clock_cells [sta::sta_to_db_pin $pin]]]
}

proc summary {label sinks} {
    set arrivals [lmap sink $sinks {lindex $sink 4}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr ([join $arrivals +]) / [llength $arrivals].0]
    return [format "%-6s %-22s %6d %8.3f %8.3f %8.3f %8.3f" {*}$label [llength $arrivals] $earliest $mean $latest [expr {$latest - $earliest}]]
}

# REPORT
set report [open $::env(CLOCK_TREE_REPORT) w]
puts $report "clock_tree: $::env(VIEW_DB) at $corner on $spef, nominal arrivals without derate"
puts $report "clock_tree: $tied_spares spare registers with tied clocks left out"
puts $report ""
puts $report [format "%-6s %-22s %6s %8s %8s %8s %8s" clock group sinks min_ns mean_ns max_ns skew_ns]
foreach clock {clk hclk} {
    set registers [lsearch -exact -all -inline -index 1 [lsearch -exact -all -inline -index 0 $sinks $clock] register]
    set memories [lsearch -exact -all -inline -index 1 [lsearch -exact -all -inline -index 0 $sinks $clock] memory]
    if {![llength $registers]} {
        lappend failures "$clock: no register sink"
        continue
    }
    puts $report [summary [list $clock "all registers"] $registers]
    foreach unit [concat $units others] {
        set group [lsearch -exact -all -inline -index 2 $registers $unit]
        if {[llength $group]} {
            puts $report [summary [list $clock $unit] $group]
            set unit_arrivals [lmap sink $group {lindex $sink 4}]
            set unit_skew [expr {[tcl::mathfunc::max {*}$unit_arrivals] - [tcl::mathfunc::min {*}$unit_arrivals]}]
            if {$unit ne "others" && [info exists targets($clock,$corner,unit_skew)]} {
                set target $targets($clock,$corner,unit_skew)
                lappend checks [format "clock_tree: %s %s skew %.3f ns, target %.3f ns: %s" $clock $unit $unit_skew $target \
                    [expr {$unit_skew > $target ? "FAIL" : "PASS"}]]
            }
        }
    }
    if {[llength $memories]} {
        puts $report [summary [list $clock "memories (A_CLK)"] $memories]
    }

    set arrivals [lmap sink $registers {lindex $sink 4}]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set insertion [tcl::mathfunc::max {*}$arrivals]
    foreach {figure value} [list skew $skew insertion $insertion] {
        if {[info exists targets($clock,$corner,$figure)]} {
            set target $targets($clock,$corner,$figure)
            set verdict [expr {$value > $target ? "FAIL" : "PASS"}]
            lappend checks [format "clock_tree: %s %s %.3f ns, target %.3f ns: %s" $clock $figure $value $target $verdict]
        }
    }

    # Earliest and latest registers with the cells that clock them
    set ordered [lsort -real -index 4 $registers]
    foreach {title group} [list earliest [lrange $ordered 0 9] latest [lreverse [lrange $ordered end-9 end]]] {
        puts $report ""
        puts $report "$title registers of $clock: arrival, register, last clock cell, the one before"
        foreach sink $group {
            puts $report [format "  %8.3f  %-44s %s" [lindex $sink 4] [lindex $sink 3] [join [lindex $sink 5] "  <  "]]
        }
    }
    puts $report ""
}

# CROSS-CHECK
# Every sink's arrival is compared with the one that sign-off listed for it at this corner.
set timing $signoff_out/timing/func/$extraction($corner)/sta.tsv
if {![file isfile $timing]} {
    lappend failures "no sign-off timing report $timing"
} else {
    set handle [open $timing]
    while {[gets $handle line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "sink"} {
            set signoff_arrival([lindex $fields 1],[lindex $fields 2]) [lindex $fields 3]
        }
    }
    close $handle
    if {![array size signoff_arrival]} {
        lappend failures "no sink lines in $timing"
    } else {
        set compared 0
        set largest 0.0
        set largest_pin ""
        set missing {}
        foreach sink $sinks {
            lassign $sink clock kind unit name arrival
            if {![info exists signoff_arrival($clock,$name)]} {
                lappend missing $name
                continue
            }
            incr compared
            set difference [expr {abs($arrival - $signoff_arrival($clock,$name))}]
            if {$difference >= $largest} {
                set largest $difference
                set largest_pin $name
            }
        }
        puts $report [format "cross-check: %d sinks against %s, largest difference %.6f ns (%s)" \
            $compared $timing $largest $largest_pin]
        puts $report "  not listed by sign-off: [lrange $missing 0 9][expr {[llength $missing] > 10 ? " ..." : ""}]"
        foreach name [list [lindex [lsort -real -index 4 $sinks] 0 3] [lindex [lsort -real -index 4 $sinks] end 3] $largest_pin] {
            set sink [lsearch -exact -inline -index 3 $sinks $name]
            if {[info exists signoff_arrival([lindex $sink 0],$name)]} {
                puts $report [format "  %-44s own %.6f ns, sign-off %.6f ns" $name [lindex $sink 4] $signoff_arrival([lindex $sink 0],$name)]
            }
        }
        if {$compared == 0 || $largest > $agreement} {
            lappend failures [format "arrivals differ from sign-off's by up to %.6f ns at %s (%d compared)" $largest $largest_pin $compared]
        }
    }
}

# VERDICT
puts $report ""
foreach line $checks {
    puts $report $line
}
foreach failure $failures {
    puts $report "clock_tree: $failure"
}
set failed [expr {[llength $failures] || [llength [lsearch -all $checks *FAIL]]}]
puts $report "clock_tree: [expr {$failed ? "FAIL" : "PASS"}] ($corner)"
close $report
puts [exec cat $::env(CLOCK_TREE_REPORT)]
exit $failed
