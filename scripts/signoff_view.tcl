source flow/config.tcl

# SIGN-OFF EXTRACTION
# Sign-off extracts each corner itself and scales the capacitance in the SPEF's units (1.12 at slow, 0.88 at fast).
set corner $::env(VIEW_CORNER)
set extraction(slow) slow_1p08V_125C
set extraction(fast) fast_1p32V_m40C
set signoff_out $::env(VIEW_SIGNOFF_OUT)
if {![info exists extraction($corner)]} {
    puts "signoff_view: unknown corner $corner"
    exit 1
}
set spef $signoff_out/parasitics/$extraction($corner).spef
if {![file isfile $spef]} {
    puts "signoff_view: no sign-off extraction $spef"
    exit 1
}

# ONE CORNER
# Only this corner's libraries are loaded, so every figure of the session belongs to it.
set corners [list $corner]
define_corners $corner
foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1

# PARASITICS
# A SPEF of another database shows as warnings when it is read, or as driven nets left without parasitics.
utl::teeStringBegin
read_spef -corner $corner $spef
set messages [utl::teeStringEnd]
set view_failures {}
foreach line [split $messages "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
        lappend view_failures $line
    }
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {![llength $net] || $net eq "NULL"} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend view_failures "driver $name has loads but no parasitics"
    }
}
if {[llength $view_failures]} {
    foreach line [lrange $view_failures 0 9] {
        puts "signoff_view: $line"
    }
    puts "signoff_view: $spef does not fit $::env(VIEW_DB) ([llength $view_failures] faults)"
    exit 1
}

# CONSTRAINTS
# The SDC comes after the parasitics: the sign-off helpers that it sources pick the register nearest the mean clock
# arrival as the ports' reference when the SDC is read, and on unannotated wires they picked one 0.1 ns late at slow,
# which moved every port row of the stage table by 0.1 ns against sign-off's own port slack.
read_sdc constraints/func.sdc
puts "signoff_view: $::env(VIEW_DB) at $corner with $spef"
