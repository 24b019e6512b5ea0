# Writes the [power] sources of the sign-off configuration: one feed point wherever an assumed chip TopMetal2 strap
# of the same net crosses one of the block's TopMetal1 supply straps. The chip's straps run east to west, VDD and VSS
# alternating, each net at the pitch given.
read_db $::env(SOURCES_DB)
set pitch $::env(SOURCES_PITCH)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

set output [open $::env(SOURCES_OUTPUT) w]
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
        set points {}
        for {set y [expr {$bottom + $offset}]} {$y < $top} {set y [expr {$y + $pitch}]} {
            lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
        }
        lappend lines [join $points ", "]
        incr count [llength $points]
    }
    if {!$count} {
        error "power_sources: $net has no TopMetal1 strap"
    }
    puts $output "sources.$net = \[\n    [join $lines ",\n    "],\n\]"
    puts "power_sources: $net [llength $lines] straps, $count points"
}
close $output
