source flow/config.tcl
source flow/libraries.tcl
read_db $::env(CHECK_DB)
source $rc_file
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Reading the constraints must give no warning, since OpenSTA only warns about a name that matches nothing.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
        lappend failures "constraints: $line"
    }
}

# TIMED ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set messages [string trim [utl::teeStringEnd]]
# The spare registers' clocks are tied low on purpose (specification, "Spare cells and metal ECO"), and
# scripts/check_spares.py holds them to their ties, so their pins leave the unclocked list. Any other unclocked pin
# keeps the warning.
set lines {}
set spare_clocks 0
foreach line [split $messages "\n"] {
    if {[regexp {^\s*spare_\d+_flop_h?clk/CLK$} $line]} {
        incr spare_clocks
    } else {
        lappend lines $line
    }
}
set lines [lmap line $lines {
    if {[regexp {There are (\d+) unclocked register/latch pins} $line - count] && $count == $spare_clocks} continue
    set line
}]
set messages [string trim [join $lines "\n"]]
if {$messages ne ""} {
    foreach line [lrange [split $messages "\n"] 0 19] {
        lappend failures "check_setup: $line"
    }
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: placement status [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name: origin off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name: overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} {
    lappend failures "macros: none in the design"
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 10} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net grid is broken ($message)"
    }
}

foreach failure $failures {
    puts "check_design: $failure"
}
puts "check_design: [expr {[llength $failures] ? "FAIL" : "PASS"}] ($::env(CHECK_SDC) on $::env(CHECK_DB))"
exit [expr {[llength $failures] > 0}]
