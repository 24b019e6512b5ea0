# Writes the [power] sources of the sign-off configuration: one feed point wherever an assumed chip TopMetal2 strap
# of the same net crosses one of the block's TopMetal1 supply straps. The chip's straps run east to west, VDD and VSS
# alternating, each net at the pitch given.
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set west [expr {double([$core xMin]) / $dbu}]
set east [expr {double([$core xMax]) / $dbu}]

# CHIP GRID
# The pitch of each net's chip straps, how many of them cross the block counted from its south edge, and how far in
# from the block's west and east edges they reach. The defaults are the grid that sign-off assumes.
set pitch 150
if {[info exists ::env(SOURCES_PITCH)]} {
    set pitch $::env(SOURCES_PITCH)
}
set strap_limit 0
if {[info exists ::env(SOURCES_STRAPS)]} {
    set strap_limit $::env(SOURCES_STRAPS)
}
set reach [expr {$east - $west}]
if {[info exists ::env(SOURCES_REACH)]} {
    set reach $::env(SOURCES_REACH)
}

set output [open $::env(SOURCES_OUTPUT) w]
# A file that a configuration includes needs its own table.
if {[info exists ::env(SOURCES_TABLE)] && $::env(SOURCES_TABLE)} {
    puts $output "# Written by scripts/power_sources.tcl from $::env(SOURCES_DB): chip straps at $pitch um per net"
    puts $output "\[power\]"
}
# An integer pitch divides as an integer, so the 150 um grid lies at 37 and 112 um above the core. This is kept, so
# that the signed-off list stays as it is.
foreach net {VDD VSS} offset [list [expr {$pitch / 4}] [expr {3 * $pitch / 4}]] {
    set centres {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set lines {}
    set count 0
    foreach x [lsort -real -unique $centres] {
        if {$x - $west > $reach && $east - $x > $reach} {
            continue
        }
        set points {}
        for {set y [expr {$bottom + $offset}]} {$y < $top} {set y [expr {$y + $pitch}]} {
            if {$strap_limit && [llength $points] == $strap_limit} {
                break
            }
            lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
        }
        if {[llength $points]} {
            lappend lines [join $points ", "]
            incr count [llength $points]
        }
    }
    if {!$count} {
        error "power_sources: $net has no TopMetal1 strap under the chip grid"
    }
    puts $output "sources.$net = \[\n    [join $lines ",\n    "],\n\]"
    puts "power_sources: $net [llength $lines] straps, $count points"
}
close $output
