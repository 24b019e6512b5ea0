source flow/views_corner.tcl
set mode $::env(VIEWS_MODE)
set model $::env(VIEWS_MODEL)
set library [file rootname [file tail $model]]

# CONSTRAINTS
# The views' constraints of this mode and corner without their driving cells and output load, each input at the slew
# that its driver gave it. write_timing_model would count a driver's delay into every arc from its port, and the chip
# times its own.
read_sdc $views/work/model_${mode}_$corner.sdc
read_sdc $views/work/port_slews_$corner.sdc
puts [format "views: %s %s setup %.3f ns, hold %.3f ns" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# INPUT SLACK
# The worst slack from each input edge, with the derates and with none. The budgets hold the reference register's
# early and late arrival as numbers, which no derate changes, so the two differ only by the derates inside the block.
proc input_slack {port edge side} {
    set worst ""
    foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set inputs [lsort -dictionary [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
foreach derate {committed none} {
    if {$derate eq "none"} {
        foreach side {-early -late} {
            set_timing_derate $side -cell_delay 1.0
            set_timing_derate $side -net_delay 1.0
        }
    }
    foreach port $inputs {
        foreach edge {rise fall} {
            foreach {check side} {setup max hold min} {
                set slack($derate,$port,$edge,$check) [input_slack [get_ports $port] $edge $side]
            }
        }
    }
}

# DERATE MARGINS
# write_timing_model sets the derates aside, and a derate on cell delays leaves a constraint arc as it is, so a model
# alone reads each input as the block would without on-chip variation. Each setup and hold arc therefore takes what
# the derates cost its port and edge inside the block, never less than zero. Output arcs are delays, which the chip
# derates as it does its own cells.
set margins {}
foreach port $inputs {
    foreach edge {rise fall} {
        foreach check {setup hold} {
            set derated $slack(committed,$port,$edge,$check)
            set undelayed $slack(none,$port,$edge,$check)
            if {$derated eq "" && $undelayed eq ""} continue
            if {$derated eq "" || $undelayed eq ""} {
                error "$port $edge $check is timed under one set of derates only"
            }
            dict set margins [list $port $edge $check] [expr {max(0.0, $undelayed - $derated)}]
        }
    }
}

# MODEL
set raw $views/work/$library.lib
write_timing_model -library_name $library -cell_name $design $raw

set input [open $raw]
set output [open $model w]
puts $output "/* Written by flow/views_timing.tcl from the final database, mode $mode at the $corner corner */"
set pin ""
set type ""
set edge ""
set used {}
while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
        set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
        if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
            error "$raw: pin $pin has a $type arc, which the margins do not cover"
        }
    } elseif {[regexp {^\s*(rise|fall)_constraint\(\w+\) \{$} $line -> edge]} {
    } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values end]} {
        set key [list $pin $edge [lindex [split $type _] 0]]
        if {![dict exists $margins $key]} {
            error "$raw: the $type arc of $pin ($edge) has no path in the block"
        }
        set margin [dict get $margins $key]
        set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $margin}]}] ,]
        set line "$head$values$end"
        dict set used $key $margin
    } elseif {$type in {setup_rising hold_rising} && [string match *values(* $line]} {
        error "$raw: unparsed constraint values at $pin: $line"
    }
    puts $output $line
}
close $input
close $output

# An input edge that the block times but the model leaves out is named, since the chip can't time it from the model.
foreach key [dict keys $margins] {
    if {![dict exists $used $key]} {
        lassign $key port edge check
        puts [format "views: %s %s, no %s arc for %s %s in the model (block slack %.3f ns)" $mode $corner $check $port \
            $edge $slack(committed,$port,$edge,$check)]
    }
}
foreach check {setup hold} {
    set largest 0.0
    set where none
    set count 0
    dict for {key margin} $used {
        if {[lindex $key 2] ne $check} continue
        incr count
        if {$margin > $largest} {
            set largest $margin
            set where "[lindex $key 0] [lindex $key 1]"
        }
    }
    puts [format "views: %s %s %s margin on %d arcs, largest %.3f ns (%s)" $mode $corner $check $count $largest $where]
}
