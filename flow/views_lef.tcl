source flow/config.tcl
set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# NETLIST WITH SUPPLIES
# Fill cells hold no device, so the chip's LVS netlist leaves them out as the flow's own netlist does.
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $views/${design}_pg.v

# KIT ANTENNA AREAS
# The largest gate and diffusion area that the kit's LEF gives each cell pin, over its layers.
foreach lef [list $cell_lef $sram_lef] {
    set input [open $lef]
    while {[gets $input line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro] || [regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
        if {![regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} continue
        set key [list $macro $pin $kind]
        if {![info exists antenna($key)] || $area > $antenna($key)} {
            set antenna($key) $area
        }
    }
    close $input
}

proc microns {value} {
    set text [format %.3f [expr {double($value) / $::units}]]
    return [regsub {\.?0+$} $text {}]
}

proc rect {box} {
    return "[microns [lindex $box 0]] [microns [lindex $box 1]] [microns [lindex $box 2]] [microns [lindex $box 3]]"
}

# PINS
# Each pin keeps its shapes from the database. A signal pin carries the summed antenna areas of the cell pins on its
# net, so the chip's router can judge the wires that it adds.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set pins {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    set use [$bterm getSigType]
    set direction [$bterm getIoType]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $shapes]} {
        error "pin $name has no shape"
    }
    set areas {GATE 0.0 DIFF 0.0}
    if {$use ni {POWER GROUND}} {
        foreach iterm [[$bterm getNet] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            set port [[$iterm getMTerm] getName]
            foreach kind {GATE DIFF} {
                if {[info exists antenna([list $master $port $kind])]} {
                    dict set areas $kind [expr {[dict get $areas $kind] + $antenna([list $master $port $kind])}]
                }
            }
        }
    }
    lappend pins [list $name $use $direction $shapes $areas]
}

# OBSTRUCTIONS
# Metal1 to Metal5 are blocked over the whole die but for each signal pin and its spacing on the pin's layer, so the
# chip routes over the block only on TopMetal1 between the supply straps and on TopMetal2.
proc uncovered {box holes} {
    lassign $box left bottom right top
    set edges [list $bottom $top]
    foreach hole $holes {
        lappend edges [lindex $hole 1] [lindex $hole 3]
    }
    set edges [lsort -integer -unique $edges]
    set open {}
    set rects {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set cuts {}
        foreach hole $holes {
            if {[lindex $hole 1] < $high && [lindex $hole 3] > $low} {
                lappend cuts [list [lindex $hole 0] [lindex $hole 2]]
            }
        }
        set spans {}
        set x $left
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut start end
            if {$start > $x} {
                lappend spans [list $x $start]
            }
            set x [expr {max($x, $end)}]
        }
        if {$x < $right} {
            lappend spans [list $x $right]
        }
        # Spans that continue from the slab below grow upwards, the others close.
        set next {}
        foreach span $spans {
            dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $low}]
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $top]
    }
    return [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
}

set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer $obstruction_layers {
    set spacing [[$tech findLayer $layer] getSpacing]
    set holes {}
    foreach pin $pins {
        foreach {pin_layer box} [lindex $pin 3] {
            if {$pin_layer ne $layer} continue
            lassign $box left bottom right top
            lappend holes [list [expr {max($left - $spacing, [lindex $die_box 0])}] \
                [expr {max($bottom - $spacing, [lindex $die_box 1])}] \
                [expr {min($right + $spacing, [lindex $die_box 2])}] \
                [expr {min($top + $spacing, [lindex $die_box 3])}]]
        }
    }
    set obstructions($layer) [uncovered $die_box $holes]
}

# LEF
set output [open $views/$design.lef w]
puts $output "# Written by flow/views_lef.tcl from the final database"
puts $output "VERSION 5.8 ;"
puts $output "BUSBITCHARS \"\[\]\" ;"
puts $output "DIVIDERCHAR \"/\" ;"
puts $output ""
puts $output "MACRO $design"
puts $output "  CLASS BLOCK ;"
puts $output "  ORIGIN 0 0 ;"
puts $output "  FOREIGN $design 0 0 ;"
puts $output "  SIZE [microns [expr {[lindex $die_box 2] - [lindex $die_box 0]}]] BY [microns [expr {[lindex $die_box 3] - [lindex $die_box 1]}]] ;"
foreach pin $pins {
    lassign $pin name use direction shapes areas
    puts $output "  PIN $name"
    puts $output "    DIRECTION $direction ;"
    puts $output "    USE $use ;"
    if {[dict get $areas DIFF] > 0} {
        puts $output "    ANTENNADIFFAREA [format %.4f [dict get $areas DIFF]] ;"
    }
    if {[dict get $areas GATE] > 0} {
        puts $output "    ANTENNAMODEL OXIDE1 ;"
        puts $output "    ANTENNAGATEAREA [format %.4f [dict get $areas GATE]] ;"
    }
    puts $output "    PORT"
    set current ""
    foreach {layer box} $shapes {
        if {$layer ne $current} {
            puts $output "      LAYER $layer ;"
            set current $layer
        }
        puts $output "        RECT [rect $box] ;"
    }
    puts $output "    END"
    puts $output "  END $name"
}
puts $output "  OBS"
foreach layer $obstruction_layers {
    puts $output "    LAYER $layer ;"
    foreach box $obstructions($layer) {
        puts $output "      RECT [rect $box] ;"
    }
}
puts $output "  END"
puts $output "END $design"
puts $output ""
puts $output "END LIBRARY"
close $output
puts "views: [llength $pins] pins, [join [lmap layer $obstruction_layers {format "%s %d" $layer [llength $obstructions($layer)]}] {, }] obstruction rectangles"
