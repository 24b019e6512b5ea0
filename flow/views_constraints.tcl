source flow/views_corner.tcl
set mode $::env(VIEWS_MODE)
read_sdc constraints/$mode.sdc

# REFERENCE ARRIVALS
# The committed port budgets count from the register whose clock arrival is nearest to the mean at the registers,
# which the sign-off command's SDC procedures find on the loaded layout. The chip's timing tool has no such procedure,
# so the views carry that register's arrival at this corner as a number in each budget. Under the derates the timer
# takes the register's late arrival for every -max budget and its early arrival for every -min budget, inputs and
# outputs alike, and each number is the one that it would take.
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [lindex [at_mean_arrival $name] 3]
    if {$pin eq ""} {
        error "$name has no reference register"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set arrivals $name [list [get_full_name $pin] $early $late]
}

# PLAIN CONSTRAINTS
set input [open $views/work/merged_$mode.sdc]
set sources "constraints/$mode.sdc and constraints/interfaces.sdc"
set lines [list "# Written by flow/views_constraints.tcl from $sources for the $corner corner"]
set references {}
set budgets 0
set tree 0
while {[gets $input line] >= 0} {
    if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
        set tree 1
        continue
    }
    if {$tree} {
        if {$line eq "\}"} {
            set tree 0
        } else {
            lappend lines [string trim $line]
        }
        continue
    }
    if {[regexp {^source \S+/sdc\.tcl$} $line]} {
        lappend lines "# Clock arrival at the reference registers at the $corner corner, early and late, with derates:"
        dict for {clock arrival} $arrivals {
            lassign $arrival pin early late
            lappend lines [format "# %s %.3f and %.3f ns (%s)" $clock $early $late $pin]
        }
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        dict set references $name $clock
        continue
    }
    set budget {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$}
    if {[regexp $budget $line -> command name side delay ports]} {
        set clock [dict get $references $name]
        lassign [dict get $arrivals $clock] pin early late
        switch $command,$side {
            set_input_delay,max { set delay [expr {$delay + $late}] }
            set_input_delay,min { set delay [expr {$delay + $early}] }
            set_output_delay,max { set delay [expr {$delay - $late}] }
            set_output_delay,min { set delay [expr {$delay - $early}] }
        }
        set line [format "%s -clock %s -%s %.3f %s" $command $clock $side $delay $ports]
        incr budgets
    }
    lappend lines $line
}
close $input

set signoff_words {\{\*\}|at_mean_arrival|mean_clock_arrival|clock_tree_built|^\s*source\s|/opt/}
set left [lsearch -all -inline -regexp $lines $signoff_words]
if {[llength $left]} {
    error "the plain constraints still need the sign-off command: [lindex $left 0]"
}
set output [open $views/${design}_${mode}_$corner.sdc w]
puts $output [join $lines \n]
close $output
dict for {clock arrival} $arrivals {
    lassign $arrival pin early late
    puts [format "views: %s %s, %s arrives at %.3f to %.3f ns at %s" $mode $corner $clock $early $late $pin]
}
puts "views: $mode $corner, $budgets port budgets written"
